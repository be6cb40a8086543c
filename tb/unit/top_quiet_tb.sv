// Quiet window and dispatch path test at pfe_top

`timescale 1ns/1ps

module top_quiet_tb;
  import pfe_pkg::*;

  localparam int COLUMN_RESET_LAG = 4;

  // Window bounds from the fall of rst_n. Bank requests and partition lines
  // stop as the reset reaches the east column, three registers from the
  // synchronizer. The partitions take the reset one register later and
  // close their core ports a register after that.
  localparam int BANK_STOP = 3;
  localparam int LINE_STOP = 3;
  localparam int CORE_STOP = 6;
  localparam int WINDOW_MAX = 24;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic                        hdr_valid = 1'b0;
  logic                        hdr_ready;
  logic [HDR_W-1:0]            hdr_data = '0;
  logic [ADDR_W-1:0]           hdr_handle = '0;
  logic [LEN_W-1:0]            hdr_length = 14'd64;

  logic [CORES-1:0]            core_rd_valid = '0;
  logic [CORES-1:0]            core_rd_ready;
  logic [CORES*THREAD_W-1:0]   core_rd_thread = '0;
  logic [CORES*RD_ADDR_W-1:0]  core_rd_addr = '0;
  logic [CORES-1:0]            core_rd_rvalid;
  logic [CORES-1:0]            core_ed_ready;

  logic [BANKS-1:0]            bank_req_valid;
  logic [BANKS*ADDR_W-1:0]     bank_req_addr;
  logic [BANKS*BANK_TAG_W-1:0] bank_req_tag;
  logic [BANKS-1:0]            bank_ret_valid = '0;
  logic [BANKS*BANK_TAG_W-1:0] bank_ret_tag = '0;
  logic [BANKS*LINE_W-1:0]     bank_ret_data = '0;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tap_tdo;
  logic [27:0] scan_out;

  pfe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .hdr_handle     (hdr_handle),
    .hdr_length     (hdr_length),
    .core_rd_valid  (core_rd_valid),
    .core_rd_ready  (core_rd_ready),
    .core_rd_thread (core_rd_thread),
    .core_rd_addr   (core_rd_addr),
    .core_rd_tag    ('0),
    .core_rd_rvalid (core_rd_rvalid),
    .core_rd_rdata  (),
    .core_rd_rtag   (),
    .core_ed_valid  ('0),
    .core_ed_ready  (core_ed_ready),
    .core_ed_thread ('0),
    .core_ed_offset ('0),
    .core_ed_delta  ('0),
    .core_ds_valid  (),
    .core_ds_thread (),
    .core_ds_handle (),
    .core_ds_length (),
    .core_ds_class  (),
    .core_ds_l2     (),
    .core_ds_l3     (),
    .core_ds_l4     (),
    .core_rl_valid  ('0),
    .core_rl_thread ('0),
    .bank_req_valid (bank_req_valid),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_tag   (bank_ret_tag),
    .bank_ret_data  (bank_ret_data),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clk 666 ps, hclk 2 ns, tck 20 ns
  always #0.333 clk = !clk;
  always #1 hclk = !hclk;
  always #10 tck = !tck;

  // Cycle n runs from rising edge n to n + 1. Monitors sample at edge n + 1
  // the values of cycle n, and drivers change inputs in the middle of it.
  int errors = 0;
  int cycle = 0;
  int assert_cycle = -1000;
  int release_cycle = -1000;
  bit in_window = 1'b0;
  bit flood = 1'b0;

  // Header handles are serial numbers
  int                accepted = 0;
  int                delivered = 0;
  bit                header_taken = 1'b0;
  logic [ADDR_W-1:0] sent [$];

  always @(posedge clk) begin
    header_taken = hdr_valid && hdr_ready;
    if (header_taken) begin
      sent.push_back(hdr_handle);
      accepted++;
    end
  end

  // Every accepted header reaches exactly one partition, in order
  logic [PARTS-1:0] line_in;

  for (genvar part = 0; part < PARTS; part++) begin : g_watch
    assign line_in[part] = dut.g_part[part].ret_valid_in;

    always @(posedge clk) begin
      if (dut.g_part[part].dsp_valid_in) begin
        int position;
        position = -1;
        foreach (sent[index]) begin
          if (sent[index] == dut.g_part[part].dsp_handle_in && position < 0) begin
            position = index;
          end
        end
        // A dispatch already on the spine when rst_n falls can land before the
        // column registers bring the reset to its partition.
        if (position < 0 && cycle - assert_cycle > COLUMN_RESET_LAG) begin
          $display("ERROR partition %0d got handle %h that was never accepted", part, dut.g_part[part].dsp_handle_in);
          errors++;
        end else if (position >= 0) begin
          sent.delete(position);
          delivered++;
        end
      end
    end
  end

  // Bank model: every request comes back with its tag 2 to 8 cycles later,
  // reset or not, at most one line per cycle and bank
  localparam int SLOTS = 16;

  bit                    slot_used [BANKS][SLOTS];
  logic [BANK_TAG_W-1:0] slot_tag [BANKS][SLOTS];
  int                    bank_requests = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_req_valid[bank]) begin
        int latency;
        int slot;
        bank_requests++;
        latency = $urandom_range(2, BANK_LATENCY_MAX);
        slot = -1;
        for (int step = latency; step <= BANK_LATENCY_MAX && slot < 0; step++) begin
          if (!slot_used[bank][(cycle + step) % SLOTS]) slot = (cycle + step) % SLOTS;
        end
        for (int step = 2; step < latency && slot < 0; step++) begin
          if (!slot_used[bank][(cycle + step) % SLOTS]) slot = (cycle + step) % SLOTS;
        end
        if (slot < 0) begin
          $display("ERROR cycle %0d: bank %0d model out of return slots", cycle, bank);
          errors++;
        end else begin
          slot_used[bank][slot] = 1'b1;
          slot_tag[bank][slot] = bank_req_tag[bank*BANK_TAG_W +: BANK_TAG_W];
        end
      end
    end
  end

  // Drive returns, and in the window fill the idle cycles with made-up lines
  always @(negedge clk) begin
    bank_ret_valid = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int slot;
      slot = cycle % SLOTS;
      if (slot_used[bank][slot]) begin
        bank_ret_valid[bank] = 1'b1;
        bank_ret_tag[bank*BANK_TAG_W +: BANK_TAG_W] = slot_tag[bank][slot];
        bank_ret_data[bank*LINE_W +: LINE_W] = {8{$urandom}};
        slot_used[bank][slot] = 1'b0;
      end else if (flood && $urandom_range(0, 1) == 1) begin
        bank_ret_valid[bank] = 1'b1;
        bank_ret_tag[bank*BANK_TAG_W +: BANK_TAG_W] = {PART_W'($urandom_range(0, PARTS - 1)), TAG_W'($urandom)};
        bank_ret_data[bank*LINE_W +: LINE_W] = {8{$urandom}};
      end
    end
  end

  // Cores read all the time, a new address after each accepted read
  bit               reading = 1'b0;
  logic [CORES-1:0] core_read_taken = '0;

  always @(posedge clk) begin
    core_read_taken = core_rd_valid & core_rd_ready;
  end

  always @(negedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      if (!core_rd_valid[core] || core_read_taken[core]) begin
        core_rd_valid[core] = reading;
        core_rd_thread[core*THREAD_W +: THREAD_W] = THREAD_W'($urandom_range(0, THREADS - 1));
        core_rd_addr[core*RD_ADDR_W +: RD_ADDR_W] = RD_ADDR_W'($urandom);
      end
    end
  end

  // Headers wait at the input all the time, a new handle after each one taken
  bit offering = 1'b0;

  always @(negedge clk) begin
    if (header_taken) begin
      hdr_handle = hdr_handle + ADDR_W'(1);
    end
    hdr_valid = offering;
  end

  // Watch the window: from the fall of rst_n until hdr_ready rises
  int  last_request;
  int  first_request;
  int  last_core_accept;
  int  first_core_accept;
  int  core_open [CORES];
  int  window_end;

  always @(posedge clk) begin
    int now;
    now = cycle;
    cycle++;

    if (in_window && now >= release_cycle && hdr_ready && window_end < 0) begin
      window_end = now;
    end

    if (bank_req_valid != '0 && now >= assert_cycle) begin
      if (window_end < 0) begin
        last_request = now;
      end else if (first_request < 0) begin
        first_request = now;
      end
    end

    for (int core = 0; core < CORES; core++) begin
      if (core_rd_valid[core] && core_rd_ready[core] && now >= assert_cycle) begin
        if (now <= assert_cycle + CORE_STOP) begin
          last_core_accept = now;
        end else if (core_open[core] < 0) begin
          core_open[core] = now;
          if (now > first_core_accept) begin
            first_core_accept = now;
          end
        end
      end
    end

    if (in_window && window_end < 0) begin
      if (hdr_ready) begin
        $display("ERROR cycle %0d: hdr_ready high in the window", now);
        errors++;
      end
      if (now >= assert_cycle + BANK_STOP + 1 && bank_req_valid != '0) begin
        $display("ERROR cycle %0d: bank request %0d cycles after rst_n fell", now, now - assert_cycle);
        errors++;
      end
      if (now >= assert_cycle + LINE_STOP + 1 && line_in != '0) begin
        $display("ERROR cycle %0d: partitions %b got a line in the window", now, line_in);
        errors++;
      end
    end

    // Core ports stay closed for at least QUIET_CYCLES after the release
    if (in_window && now >= assert_cycle + CORE_STOP + 1 && now < release_cycle + QUIET_CYCLES
        && ((core_rd_valid & core_rd_ready) != '0 || core_ed_ready != '0)) begin
      $display("ERROR cycle %0d: a core port is open in the window", now);
      errors++;
    end
  end

  // Assert rst_n in the middle of a cycle, hold it, release it and check the window
  task automatic clk_reset(input string name, input int held);
    @(negedge clk);
    rst_n = 1'b0;
    assert_cycle = cycle;
    release_cycle = cycle + 1000;
    in_window = 1'b1;
    window_end = -1;
    last_request = -1000;
    first_request = -1;
    last_core_accept = -1000;
    first_core_accept = -1;
    for (int core = 0; core < CORES; core++) begin
      core_open[core] = -1;
    end
    flood = 1'b1;
    #0.01;
    if (hdr_ready) begin
      $display("ERROR %s: hdr_ready still high as rst_n falls", name);
      errors++;
    end
    sent.delete();
    repeat (held) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    while ((window_end < 0 || cycle < release_cycle + QUIET_CYCLES) && cycle - release_cycle < 100) begin
      @(negedge clk);
    end
    flood = 1'b0;
    in_window = 1'b0;

    $display("quiet: %s: hdr_ready rises %0d cycles after rst_n rises", name, window_end - release_cycle);
    if (window_end < 0 || window_end - release_cycle < QUIET_CYCLES || window_end - release_cycle > WINDOW_MAX) begin
      $display("ERROR %s: window of %0d cycles, not %0d to %0d", name, window_end - release_cycle, QUIET_CYCLES,
               WINDOW_MAX);
      errors++;
    end
    if (last_request >= 0) begin
      $display("quiet: %s: last bank request %0d cycles after rst_n falls", name, last_request - assert_cycle);
    end

    // Let traffic run again and find the first request and core access
    repeat (60) @(negedge clk);
    $display("quiet: %s: first bank request %0d cycles after rst_n rises, every core port open after %0d",
             name, first_request - release_cycle, first_core_accept - release_cycle);
    if (last_core_accept >= assert_cycle) begin
      $display("quiet: %s: last core read accepted %0d cycles after rst_n falls", name,
               last_core_accept - assert_cycle);
    end
    for (int core = 0; core < CORES; core++) begin
      if (reading && (core_open[core] < 0 || core_open[core] - release_cycle > WINDOW_MAX)) begin
        $display("ERROR %s: core %0d accepts no read within %0d cycles of the release", name, core, WINDOW_MAX);
        errors++;
      end
    end
    if (reading && first_request < 0) begin
      $display("ERROR %s: no bank request after the window", name);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    hresetn = 1'b1;
    trst_n = 1'b1;

    $display("quiet: power-up reset with returns flooding, headers waiting and cores reading");
    offering = 1'b1;
    reading = 1'b1;
    clk_reset("power-up", 8);
    if (bank_requests == 0) begin
      $display("ERROR reads made no bank request");
      errors++;
    end

    $display("quiet: one header per cycle");
    offering = 1'b0;
    repeat (40) @(negedge clk);
    accepted = 0;
    delivered = 0;
    sent.delete();
    offering = 1'b1;
    repeat (20) @(negedge clk);
    offering = 1'b0;
    repeat (40) @(negedge clk);
    if (accepted != 20 || delivered != 20) begin
      $display("ERROR %0d headers accepted and %0d delivered in 20 cycles", accepted, delivered);
      errors++;
    end

    $display("quiet: clk reset in mid-traffic, held for 5 cycles");
    offering = 1'b1;
    repeat (30) @(negedge clk);
    clk_reset("mid-traffic", 5);

    $display("quiet: clk reset in mid-traffic, held for 1 cycle");
    repeat (30) @(negedge clk);
    clk_reset("short", 1);

    offering = 1'b0;
    repeat (60) @(negedge clk);
    if (sent.size() != 0) begin
      $display("ERROR %0d headers accepted after the last reset were not delivered", sent.size());
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "quiet: FAIL, %0d errors", errors);
    end
    $display("quiet: PASS, %0d headers delivered, %0d bank requests", delivered, bank_requests);
    $finish;
  end

endmodule
