// Control block unit testbench

`timescale 1ns/1ps

module ctrl_tb;

  import pfe_pkg::*;

  localparam int STATUS_BITS = 4 + MACROS * 7;
  localparam int RULE_LATENCY = 3;
  localparam int SPINE_LATENCY = 3;
  localparam int LIST_SIZE = 16;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TMPL_SEL = 12'h00C;
  localparam logic [11:0] ADDR_DISPATCH_COUNT = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h028;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h02C;
  localparam logic [11:0] ADDR_BIST_ADDR = 12'h100;
  localparam logic [11:0] ADDR_THREAD_EN = 12'h200;
  localparam logic [11:0] ADDR_RULE = 12'h400;
  localparam logic [11:0] ADDR_TEMPLATE = 12'h800;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_sync_n = 1'b0;
  wire  rst_n = rst_sync_n;
  logic hresetn = 1'b0;
  logic trst_n = 1'b1;

  always #0.333 clk = ~clk;
  always #1.0 hclk = ~hclk;
  always #10.0 tck = ~tck;

  // Ports
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = HTRANS_IDLE;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   tap_tms = 1'b1;
  logic                   tap_tdi = 1'b0;
  logic                   tap_tdo;
  logic                   test_mode;
  logic                   dispatch_enable;
  logic [CORES*8-1:0]     thread_enable;
  logic                   rule_write;
  logic                   rule_read;
  logic [7:0]             rule_addr;
  logic [31:0]            rule_wdata;
  logic                   rule_rvalid;
  logic [31:0]            rule_rdata;
  logic                   tmpl_valid;
  logic                   tmpl_write;
  logic [PART_W-1:0]      tmpl_part;
  logic [CFG_ADDR_W-1:0]  tmpl_addr;
  logic [31:0]            tmpl_wdata;
  logic                   tmpl_done;
  logic [31:0]            tmpl_rdata;
  logic                   bist_start;
  logic                   bist_running;
  logic [PARTS-1:0]       bist_done;
  logic [MACROS-1:0]      bist_fail;
  logic [MACROS*6-1:0]    bist_fail_addr;
  logic                   engine_idle = 1'b1;
  logic                   quiet = 1'b0;
  logic                   hdr_accepted = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  pfe_ctrl dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Classifier model
  logic [31:0]             rule_table [256];
  logic [RULE_LATENCY-1:0] rule_pipe_valid;
  logic [31:0]             rule_pipe_data [RULE_LATENCY];
  int                      rule_writes = 0;
  int                      rule_reads = 0;
  int                      rule_outstanding = 0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      rule_pipe_valid <= '0;
      rule_outstanding <= 0;
      for (int index = 0; index < 256; index++) begin
        rule_table[index] <= '0;
      end
    end else begin
      rule_pipe_valid <= {rule_pipe_valid[RULE_LATENCY-2:0], rule_read};
      rule_pipe_data[0] <= rule_table[rule_addr];
      for (int index = 1; index < RULE_LATENCY; index++) begin
        rule_pipe_data[index] <= rule_pipe_data[index-1];
      end
      if (rule_write) begin
        rule_table[rule_addr] <= rule_wdata;
        rule_writes <= rule_writes + 1;
      end
      if (rule_read) begin
        rule_reads <= rule_reads + 1;
      end
      if ((rule_read || rule_write) && rule_outstanding != 0) begin
        check(0, "rule access while a rule read is outstanding");
      end
      rule_outstanding <= rule_outstanding + int'(rule_read) - int'(rule_rvalid);
    end
  end

  assign rule_rvalid = rule_pipe_valid[RULE_LATENCY-1];
  assign rule_rdata = rule_pipe_data[RULE_LATENCY-1];

  // Template model: writes land when the access finishes
  logic [31:0]       template_memory [512];
  int                template_latency = 6;
  int                template_count = 0;
  logic              template_busy = 1'b0;
  logic              template_is_write;
  logic [PART_W-1:0] template_part;
  logic [8:0]        template_addr;
  logic [31:0]       template_data;
  int                template_writes = 0;
  int                template_reads = 0;

  function automatic logic [31:0] part_pattern(input logic [PART_W-1:0] part);
    return 32'h0101_0101 * 32'(part);
  endfunction

  always @(posedge clk) begin
    tmpl_done <= 1'b0;
    if (!rst_sync_n) begin
      template_busy <= 1'b0;
      for (int index = 0; index < 512; index++) begin
        template_memory[index] <= '0;
      end
    end else if (tmpl_valid) begin
      check(!template_busy, "template access while one is outstanding");
      check(tmpl_write || int'(tmpl_part) < PARTS, "template read of an absent partition");
      template_busy <= 1'b1;
      template_count <= template_latency;
      template_is_write <= tmpl_write;
      template_part <= tmpl_part;
      template_addr <= tmpl_addr;
      template_data <= tmpl_wdata;
    end else if (template_busy) begin
      if (template_count == 0) begin
        template_busy <= 1'b0;
        tmpl_done <= 1'b1;
        tmpl_rdata <= template_memory[template_addr] ^ part_pattern(template_part);
        if (template_is_write) begin
          template_memory[template_addr] <= template_data;
          template_writes <= template_writes + 1;
        end else begin
          template_reads <= template_reads + 1;
        end
      end else begin
        template_count <= template_count - 1;
      end
    end
  end

  // Partition BIST model behind the spine registers
  int                  bist_cycles = 120;
  logic [MACROS-1:0]   inject_fail = '0;
  logic [MACROS*6-1:0] inject_addr = '0;
  int                  bist_starts = 0;
  int                  partition_count [PARTS];
  logic [PARTS-1:0]    partition_done;
  logic [SPINE_LATENCY-1:0] start_pipe;
  logic [PARTS-1:0]    done_pipe [SPINE_LATENCY];
  logic [MACROS-1:0]   fail_model;
  logic [MACROS*6-1:0] addr_model;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      start_pipe <= '0;
      partition_done <= '0;
      fail_model <= '0;
      addr_model <= '0;
      for (int part = 0; part < PARTS; part++) begin
        partition_count[part] <= 0;
      end
      for (int stage = 0; stage < SPINE_LATENCY; stage++) begin
        done_pipe[stage] <= '0;
      end
    end else begin
      start_pipe <= {start_pipe[SPINE_LATENCY-2:0], bist_start};
      if (bist_start) begin
        bist_starts <= bist_starts + 1;
      end
      done_pipe[0] <= partition_done;
      for (int stage = 1; stage < SPINE_LATENCY; stage++) begin
        done_pipe[stage] <= done_pipe[stage-1];
      end
      for (int part = 0; part < PARTS; part++) begin
        if (start_pipe[SPINE_LATENCY-1]) begin
          partition_done[part] <= 1'b0;
          partition_count[part] <= bist_cycles + 5 * part;
          fail_model[7*part +: 7] <= '0;
          addr_model[42*part +: 42] <= '0;
        end else if (partition_count[part] > 1) begin
          partition_count[part] <= partition_count[part] - 1;
        end else if (partition_count[part] == 1) begin
          partition_count[part] <= 0;
          partition_done[part] <= 1'b1;
          fail_model[7*part +: 7] <= inject_fail[7*part +: 7];
          addr_model[42*part +: 42] <= inject_addr[42*part +: 42];
        end
      end
    end
  end

  assign bist_done = done_pipe[SPINE_LATENCY-1];
  assign bist_fail = fail_model;
  assign bist_fail_addr = addr_model;

  // Outputs must be known once the resets have been released
  bit outputs_checked = 0;
  bit unknown_seen = 0;

  always @(negedge clk) begin
    if (outputs_checked && !unknown_seen
        && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, tap_tdo, test_mode, dispatch_enable,
                       thread_enable, rule_write, rule_read, rule_addr, rule_wdata, tmpl_valid,
                       tmpl_write, tmpl_part, tmpl_addr, tmpl_wdata, bist_start, bist_running})) begin
      unknown_seen = 1;
      check(0, "an output is unknown after reset");
    end
  end

  // AHB master
  logic        list_write [LIST_SIZE];
  logic [11:0] list_addr [LIST_SIZE];
  logic [31:0] list_wdata [LIST_SIZE];
  logic [2:0]  list_size [LIST_SIZE];
  logic [31:0] list_rdata [LIST_SIZE];
  logic        list_error [LIST_SIZE];
  logic        list_error_first [LIST_SIZE];
  int          list_waits [LIST_SIZE];
  bit          aborted;
  int          max_waits = 0;

  // Inputs are driven a little after the rising edge, because the simulator
  // runs a non-blocking assignment in an initial block as a blocking one
  localparam realtime DRIVE_DELAY = 0.2;

  task automatic drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = list_addr[index];
    ahb_hwrite = list_write[index];
    ahb_hsize = list_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // Run list entries 0 to count-1, each address phase in the data phase of
  // the one count_before; stop with aborted set when hresetn falls
  task automatic ahb_run(input int count);
    int address_index;
    int in_data;
    int waits;
    logic ready;
    logic resp;
    logic previous_resp;
    logic in_reset;
    logic [31:0] rdata;
    aborted = 0;
    @(posedge hclk);
    #DRIVE_DELAY;
    drive_address(0);
    address_index = 0;
    in_data = -1;
    waits = 0;
    previous_resp = 1'b0;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      in_reset = !hresetn;
      #DRIVE_DELAY;
      if (in_reset) begin
        drive_idle();
        aborted = 1;
        return;
      end
      if (ready) begin
        if (in_data >= 0) begin
          list_rdata[in_data] = rdata;
          list_error[in_data] = resp;
          list_error_first[in_data] = previous_resp;
          list_waits[in_data] = waits;
          if (waits > max_waits) begin
            max_waits = waits;
          end
          if (in_data == count - 1) begin
            return;
          end
        end
        in_data = address_index;
        ahb_hwdata = list_wdata[in_data];
        address_index++;
        if (address_index < count) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
        waits = 0;
        previous_resp = 1'b0;
      end else begin
        waits++;
        previous_resp = resp;
        if (waits > 4000) begin
          check(0, $sformatf("AHB transfer at 0x%03h has no response", list_addr[in_data]));
          drive_idle();
          aborted = 1;
          return;
        end
      end
    end
  endtask

  task automatic ahb_set(input int index, input logic write, input logic [11:0] addr,
                         input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    list_write[index] = write;
    list_addr[index] = addr;
    list_wdata[index] = wdata;
    list_size[index] = size;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_set(0, 1'b1, addr, data);
    ahb_run(1);
    check(!aborted && !list_error[0], $sformatf("write 0x%03h completes with OKAY", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_set(0, 1'b0, addr, '0);
    ahb_run(1);
    check(!aborted && !list_error[0], $sformatf("read 0x%03h completes with OKAY", addr));
    data = list_rdata[0];
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    check(data == expected, $sformatf("%s: read 0x%03h gives 0x%08h, expected 0x%08h",
                                      what, addr, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    ahb_set(0, write, addr, 32'hFFFF_FFFF, size);
    ahb_run(1);
    check(!aborted && list_error[0] && list_error_first[0] && list_waits[0] == 1,
          $sformatf("size %0d at 0x%03h gets the two-cycle ERROR response", size, addr));
  endtask

  // TAP driver: inputs change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    for (int index = 0; index < 5; index++) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("IR captures 0001 (got %b)", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [511:0] data_in, output logic [511:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [511:0] data_out;
    tap_shift_dr(32, '0, data_out);
    check(data_out[31:0] == 32'h1B1E_0001,
          $sformatf("IDCODE %s reads 0x%08h", when, data_out[31:0]));
  endtask

  // Clock helpers
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_headers(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.05 hdr_accepted = 1'b1;
      @(posedge clk);
      #0.05 hdr_accepted = 1'b0;
    end
  endtask

  task automatic clk_reset(input int cycles);
    @(posedge clk);
    #0.05 rst_sync_n = 1'b0;
    clk_cycles(cycles);
    #0.05 rst_sync_n = 1'b1;
  endtask

  task automatic wait_bist_idle();
    int guard = 0;
    while (bist_running && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    check(!bist_running, "BIST run ends");
  endtask

  // Expected value of THREAD_EN word k after reset
  function automatic logic [31:0] thread_reset_word();
    logic [7:0] core_threads;
    core_threads = 8'((1 << THREADS) - 1);
    return {4{core_threads}};
  endfunction

  // Register access
  task automatic test_ahb();
    logic [31:0] value;
    int          count_before;

    $display("ahb: identification and control registers");
    ahb_expect(ADDR_ID, 32'h5046_4501, "ID");
    $display("ahb: a register read takes %0d wait states", list_waits[0]);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL reset");
    check(dispatch_enable, "dispatch_enable resets to 1");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after writing 0");
    check(!dispatch_enable, "dispatch_enable follows CTRL[0]");
    ahb_write(ADDR_CTRL, 32'h1);
    check(dispatch_enable, "dispatch_enable set again");
    ahb_expect(ADDR_TMPL_SEL, 32'h0, "TMPL_SEL reset");
    ahb_write(ADDR_TMPL_SEL, 32'hFFFF_FFFD);
    ahb_expect(ADDR_TMPL_SEL, 32'h5, "TMPL_SEL keeps three bits");
    ahb_write(ADDR_BIST_CTRL, 32'h0);
    ahb_expect(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL reads 0");

    $display("ahb: status and counter");
    engine_idle = 1'b1;
    quiet = 1'b0;
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS idle");
    quiet = 1'b1;
    engine_idle = 1'b0;
    ahb_expect(ADDR_STATUS, 32'h2, "STATUS quiet");
    quiet = 1'b0;
    engine_idle = 1'b1;
    ahb_expect(ADDR_DISPATCH_COUNT, 32'h0, "DISPATCH_COUNT reset");
    pulse_headers(37);
    ahb_expect(ADDR_DISPATCH_COUNT, 32'd37, "DISPATCH_COUNT after 37 headers");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS reset");
    ahb_expect(ADDR_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO reset");
    ahb_expect(ADDR_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI reset");
    ahb_expect(ADDR_BIST_ADDR + 12'd4 * 12'd41, 32'h0, "BIST_ADDR[41] reset");

    $display("ahb: thread enables");
    for (int word = 0; word < CORES * 8 / 32; word++) begin
      ahb_expect(ADDR_THREAD_EN + 12'(4 * word), thread_reset_word(), $sformatf("THREAD_EN[%0d] reset", word));
    end
    check(thread_enable == {CORES{8'((1 << THREADS) - 1)}}, "thread_enable resets to every thread");
    for (int word = 0; word < CORES * 8 / 32; word++) begin
      value = 32'h9E37_79B9 * 32'(word + 1);
      ahb_write(ADDR_THREAD_EN + 12'(4 * word), value);
    end
    for (int word = 0; word < CORES * 8 / 32; word++) begin
      value = (32'h9E37_79B9 * 32'(word + 1)) & thread_reset_word();
      ahb_expect(ADDR_THREAD_EN + 12'(4 * word), value, $sformatf("THREAD_EN[%0d] written", word));
      check(thread_enable[32*word +: 32] == value, $sformatf("thread_enable word %0d drives the port", word));
    end

    $display("ahb: unmapped addresses");
    ahb_write(12'h014, 32'hFFFF_FFFF);
    ahb_write(12'h1A8, 32'hFFFF_FFFF);
    ahb_write(12'h224, 32'hFFFF_FFFF);
    ahb_write(12'h3FC, 32'hFFFF_FFFF);
    ahb_expect(12'h014, 32'h0, "unmapped 0x014");
    ahb_expect(12'h030, 32'h0, "unmapped 0x030");
    ahb_expect(12'h0FC, 32'h0, "unmapped 0x0FC");
    ahb_expect(12'h1A8, 32'h0, "unmapped 0x1A8");
    ahb_expect(12'h224, 32'h0, "unmapped 0x224");
    ahb_expect(12'h3FC, 32'h0, "unmapped 0x3FC");
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL unchanged by unmapped writes");
    ahb_expect(ADDR_TMPL_SEL, 32'h5, "TMPL_SEL unchanged by unmapped writes");

    $display("ahb: rule table");
    count_before = rule_writes;
    for (int rule = 0; rule < 64; rule += 21) begin
      for (int field = 0; field < 4; field++) begin
        ahb_write(ADDR_RULE + 12'(16 * rule + 4 * field), 32'hA500_0000 + 32'(rule * 4 + field));
      end
    end
    check(rule_writes == count_before + 16, "one rule_write strobe per write");
    check(rule_table[255] == 32'hA500_0000 + 32'(63 * 4 + 3), "rule_addr and rule_wdata of RULE[63].CTRL");
    count_before = rule_reads;
    for (int rule = 0; rule < 64; rule += 21) begin
      for (int field = 0; field < 4; field++) begin
        ahb_expect(ADDR_RULE + 12'(16 * rule + 4 * field), 32'hA500_0000 + 32'(rule * 4 + field),
                   $sformatf("RULE[%0d] field %0d", rule, field));
      end
    end
    check(rule_reads == count_before + 16, "one rule_read strobe per read");

    $display("ahb: templates");
    count_before = template_writes;
    ahb_write(ADDR_TEMPLATE, 32'h8000_0400);
    ahb_write(ADDR_TEMPLATE + 12'(32 * 63 + 4 * 7), 32'hC123_4400);
    ahb_write(ADDR_TEMPLATE + 12'(32 * 17 + 4 * 3), 32'h1357_9BDF);
    check(template_writes == count_before + 3, "one template access per write");
    check(template_memory[511] == 32'hC123_4400, "tmpl_addr and tmpl_wdata of TEMPLATE[63][7]");
    for (int part = 0; part < PARTS; part++) begin
      ahb_write(ADDR_TMPL_SEL, 32'(part));
      ahb_expect(ADDR_TEMPLATE + 12'(32 * 17 + 4 * 3), 32'h1357_9BDF ^ part_pattern(PART_W'(part)),
                 $sformatf("TEMPLATE[17][3] from partition %0d", part));
    end
    count_before = template_reads;
    ahb_write(ADDR_TMPL_SEL, 32'd6);
    ahb_expect(ADDR_TEMPLATE + 12'(32 * 17 + 4 * 3), 32'h0, "template read of partition 6");
    check(template_reads == count_before, "no template access for an absent partition");
    ahb_write(ADDR_TMPL_SEL, 32'd0);

    $display("ahb: ERROR responses");
    count_before = rule_writes;
    expect_error(1'b1, ADDR_CTRL, 3'd0);
    expect_error(1'b1, ADDR_CTRL, 3'd1);
    expect_error(1'b0, ADDR_CTRL, 3'd3);
    expect_error(1'b1, ADDR_RULE + 12'h001, 3'd2);
    expect_error(1'b0, ADDR_ID + 12'h002, 3'd2);
    expect_error(1'b1, ADDR_TMPL_SEL + 12'h003, 3'd2);
    check(rule_writes == count_before, "an ERROR write leaves the rule table alone");
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL unchanged by ERROR writes");
    ahb_expect(ADDR_TMPL_SEL, 32'h0, "TMPL_SEL unchanged by ERROR write");

    $display("ahb: pipelined transfers");
    ahb_set(0, 1'b1, ADDR_TMPL_SEL, 32'd3);
    ahb_set(1, 1'b0, ADDR_TMPL_SEL, '0);
    ahb_set(2, 1'b1, ADDR_CTRL, 32'd0, 3'd0);
    ahb_set(3, 1'b0, ADDR_ID, '0);
    ahb_set(4, 1'b1, ADDR_RULE + 12'h010, 32'hDEAD_BEEF);
    ahb_set(5, 1'b0, ADDR_RULE + 12'h010, '0);
    ahb_set(6, 1'b1, ADDR_TEMPLATE + 12'h024, 32'h0BAD_F00D);
    ahb_set(7, 1'b0, ADDR_TEMPLATE + 12'h024, '0);
    ahb_set(8, 1'b0, ADDR_CTRL, '0);
    ahb_run(9);
    check(!aborted, "pipelined list completes");
    check(!list_error[0] && !list_error[1] && list_error[2] && !list_error[3], "pipelined responses");
    check(list_rdata[1] == 32'd3, "pipelined read after write");
    check(list_rdata[3] == 32'h5046_4501, "pipelined ID after ERROR");
    check(list_rdata[5] == 32'hDEAD_BEEF, "pipelined rule read-back");
    check(list_rdata[7] == (32'h0BAD_F00D ^ part_pattern(3'd3)), "pipelined template read-back");
    check(list_rdata[8] == 32'h1, "CTRL unchanged by ERROR in a pipeline");
    $display("ahb: longest transfer took %0d wait states", max_waits);

    $display("ahb: IDLE and BUSY transfers");
    count_before = rule_writes;
    @(posedge hclk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_RULE;
    ahb_hwrite = 1'b1;
    ahb_htrans = HTRANS_BUSY;
    @(posedge hclk);
    #DRIVE_DELAY;
    ahb_htrans = HTRANS_IDLE;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge hclk);
      check(ahb_hreadyout && !ahb_hresp, "IDLE and BUSY get a zero-wait OKAY");
    end
    drive_idle();
    clk_cycles(20);
    check(rule_writes == count_before, "IDLE and BUSY transfers do nothing");
  endtask

  // Resets of one domain
  task automatic test_reset();
    logic [31:0] data;
    int          count_before;
    int          reset_at;
    int          late;
    int          hits;
    bit          waiting;
    bit          ended_first;
    realtime     up_at;
    realtime     ready_at;

    $display("reset: AHB transfer waits while clk is in reset");
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_TMPL_SEL, 32'h2);
    @(posedge clk);
    #0.05 rst_sync_n = 1'b0;
    fork
      begin
        ahb_set(0, 1'b1, ADDR_TMPL_SEL, 32'h6);
        ahb_set(1, 1'b0, ADDR_CTRL, '0);
        ahb_run(2);
      end
      begin
        repeat (3) @(negedge hclk);
        repeat (40) begin
          @(negedge hclk);
          check(!ahb_hreadyout, "hreadyout stays low while clk is in reset");
        end
        @(posedge clk);
        #0.05 rst_sync_n = 1'b1;
      end
    join
    check(!aborted && !list_error[0] && !list_error[1], "transfers complete after the clk reset");
    check(list_rdata[1] == 32'h1, "read waiting on a clk reset returns the reset value of CTRL");
    ahb_expect(ADDR_TMPL_SEL, 32'h6, "write waiting on a clk reset is performed");

    $display("reset: clk reset during a template write");
    template_latency = 30;
    count_before = template_writes;
    fork
      ahb_write(ADDR_TEMPLATE + 12'h040, 32'h1234_5678);
      begin
        wait (tmpl_valid);
        clk_cycles(5);
        clk_reset(4);
      end
    join
    check(template_writes == count_before + 1, "template write performed once, after the reset");
    check(template_memory[9'h010] == 32'h1234_5678, "template write lands after the clk reset");
    template_latency = 6;

    $display("reset: access in the first cycle after the clk reset");
    @(posedge clk);
    #0.05 rst_sync_n = 1'b0;
    clk_cycles(3);
    @(posedge hclk);
    #0.05 rst_sync_n = 1'b1;
    ahb_expect(ADDR_TMPL_SEL, 32'h0, "first access after a clk reset");

    $display("reset: clk reset at random points of a transfer");
    for (int trial = 0; trial < 40; trial++) begin
      reset_at = 1 + (trial * 7) % 23;
      fork
        begin
          ahb_write(ADDR_TMPL_SEL, 32'(trial % 6));
        end
        begin
          clk_cycles(reset_at);
          clk_reset(2 + trial % 5);
        end
      join
      // A write acknowledged before the reset may be cleared by it
      ahb_read(ADDR_TMPL_SEL, data);
      check(data == 32'(trial % 6) || data == 32'h0,
            $sformatf("trial %0d: TMPL_SEL is the written or the reset value (0x%0h)", trial, data));
      ahb_write(ADDR_TMPL_SEL, 32'(trial % 6));
      ahb_expect(ADDR_TMPL_SEL, 32'(trial % 6), $sformatf("trial %0d: access after a clk reset", trial));
    end

    $display("reset: clk reset between the acknowledge and the end of a write");
    hits = 0;
    ended_first = 0;
    for (late = 0; late < 20 && !ended_first; late++) begin
      fork
        ahb_write(ADDR_CTRL, 32'h0);
        begin
          @(posedge dut.u_cfg_regs.acknowledge);
          clk_cycles(late);
          #0.05;
          waiting = !ahb_hreadyout;
          rst_sync_n = 1'b0;
          fork
            begin
              clk_cycles(2);
              #0.05 rst_sync_n = 1'b1;
              up_at = $realtime;
            end
            begin
              wait (ahb_hreadyout);
              ready_at = $realtime;
            end
          join
        end
      join
      if (waiting) begin
        hits++;
        check(ready_at > up_at,
              $sformatf("write waiting %0d cycles after its acknowledge ends after the clk reset", late));
        ahb_expect(ADDR_CTRL, 32'h0, $sformatf("write waiting %0d cycles after its acknowledge is performed", late));
        check(!dispatch_enable, "dispatch_enable follows the write performed after the reset");
      end else begin
        ended_first = 1;
        ahb_expect(ADDR_CTRL, 32'h1, "write that ended before the clk reset is cleared by it");
      end
    end
    check(hits > 0 && ended_first, "clk reset placed between the acknowledge and the end of a write");
    $display("reset: clk reset at %0d cycles from the acknowledge on, %0d of them before the write ended", late, hits);

    $display("reset: hresetn during a template write");
    template_latency = 60;
    count_before = template_writes;
    fork
      begin
        ahb_set(0, 1'b1, ADDR_TEMPLATE + 12'h080, 32'hCAFE_0001);
        ahb_run(1);
        check(aborted, "master sees the hclk reset");
      end
      begin
        wait (tmpl_valid);
        @(negedge hclk);
        hresetn = 1'b0;
        @(negedge hclk);
        check(ahb_hreadyout && !ahb_hresp, "hreadyout high and OKAY in hclk reset");
        count_before = dut.u_cfg_regs.dispatch_count;
        pulse_headers(3);
        check(dut.u_cfg_regs.dispatch_count == count_before + 3, "clk domain keeps counting in hclk reset");
        count_before = template_writes;
        // Release just after an edge, as the bus does, and start at once
        @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
    join
    ahb_expect(ADDR_ID, 32'h5046_4501, "first access after hresetn");
    wait (!template_busy);
    clk_cycles(4);
    check(template_memory[9'h020] == 32'hCAFE_0001, "template write handed over is completed");
    template_latency = 6;

    $display("reset: hresetn during a rule read");
    rule_table[8'h40] = 32'h7777_0000;
    fork
      begin
        ahb_set(0, 1'b0, ADDR_RULE + 12'h100, '0);
        ahb_run(1);
      end
      begin
        wait (rule_read);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
    join
    ahb_expect(ADDR_RULE + 12'h100, 32'h7777_0000, "rule read after hresetn");
    check(rule_outstanding == 0, "every rule read answered");

    $display("reset: hresetn at random points of a transfer");
    for (int trial = 0; trial < 40; trial++) begin
      late = (trial * 5) % 17;
      ahb_write(ADDR_TMPL_SEL, 32'h1);
      fork
        begin
          ahb_set(0, 1'b1, ADDR_TMPL_SEL, 32'h4);
          ahb_run(1);
        end
        begin
          repeat (1 + late) @(negedge hclk);
          hresetn = 1'b0;
          repeat (1 + trial % 3) @(posedge hclk);
          #0.1 hresetn = 1'b1;
        end
      join
      ahb_read(ADDR_TMPL_SEL, data);
      check(data == 32'h1 || data == 32'h4,
            $sformatf("trial %0d: a write cut by hresetn is whole or absent (0x%0h)", trial, data));
    end
  endtask

  // TAP
  task automatic test_tap();
    logic [511:0] data_out;
    logic [511:0] pattern;
    logic [511:0] expected;
    int           count_before;

    $display("tap: IDCODE after reset");
    tap_move(1'b0);
    tap_expect_idcode("after trst_n");
    check(!test_mode, "test_mode low after reset");

    $display("tap: BYPASS");
    pattern = 512'h5A3C_F00F_1234;
    tap_load_ir(IR_BYPASS);
    tap_shift_dr(49, pattern, data_out);
    check(data_out[0] == 1'b0 && data_out[48:1] == pattern[47:0], "BYPASS is one bit and captures 0");
    tap_load_ir(4'b0110);
    tap_shift_dr(49, pattern, data_out);
    check(data_out[48:1] == pattern[47:0], "an unused code selects BYPASS");

    $display("tap: SCAN_MODE");
    tap_load_ir(IR_SCAN_MODE);
    check(test_mode, "test_mode high under SCAN_MODE");
    tap_shift_dr(9, 512'h1A5, data_out);
    check(data_out[8:1] == 8'hA5 && test_mode, "SCAN_MODE has a one-bit register");
    tap_load_ir(IR_IDCODE);
    check(!test_mode, "test_mode low after IDCODE is loaded");
    tap_load_ir(IR_SCAN_MODE);
    tap_reset_by_tms();
    check(!test_mode, "Test-Logic-Reset ends test mode");
    tap_expect_idcode("after Test-Logic-Reset");

    $display("tap: MBIST_CTRL");
    ahb_write(ADDR_CTRL, 32'h0);
    engine_idle = 1'b1;
    count_before = bist_starts;
    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr(1, 512'h0, data_out);
    clk_cycles(50);
    check(bist_starts == count_before, "MBIST_CTRL update with 0 starts nothing");
    inject_fail = '0;
    inject_fail[9] = 1'b1;
    inject_fail[40] = 1'b1;
    inject_addr = '0;
    inject_addr[6*9 +: 6] = 6'd33;
    inject_addr[6*40 +: 6] = 6'd62;
    tap_shift_dr(1, 512'h1, data_out);
    clk_cycles(20);
    check(bist_starts == count_before + 1 && bist_running, "MBIST_CTRL update with 1 starts one run");
    wait_bist_idle();

    $display("tap: MBIST_STATUS");
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(STATUS_BITS, '0, data_out);
    expected = '0;
    expected[0] = 1'b1;
    expected[4 + 9] = 1'b1;
    expected[4 + 40] = 1'b1;
    expected[46 + 6 * 9 +: 6] = 6'd33;
    expected[46 + 6 * 40 +: 6] = 6'd62;
    check(data_out[STATUS_BITS-1:0] == expected[STATUS_BITS-1:0], "MBIST_STATUS after a failing run");
    ahb_expect(ADDR_BIST_STATUS, 32'h1, "BIST_STATUS on AHB after the TAP run");
    ahb_expect(ADDR_BIST_ADDR + 12'd4 * 12'd40, 32'd62, "BIST_ADDR[40] on AHB after the TAP run");

    $display("tap: refused start seen on MBIST_STATUS");
    ahb_write(ADDR_CTRL, 32'h1);
    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr(1, 512'h1, data_out);
    clk_cycles(20);
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(STATUS_BITS, '0, data_out);
    check(data_out[3:0] == 4'b0101, $sformatf("MBIST_STATUS shows done and refused (%b)", data_out[3:0]));
    ahb_write(ADDR_BIST_STATUS, 32'h4);
    ahb_write(ADDR_CTRL, 32'h0);

    $display("tap: trst_n in mid-shift, run goes on");
    inject_fail = '0;
    bist_cycles = 6000;
    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr(1, 512'h1, data_out);
    clk_cycles(20);
    check(bist_running, "TAP run in progress");
    tap_load_ir(IR_SCAN_MODE);
    tap_load_ir(IR_IDCODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 10; index++) begin
      tap_move(1'b0);
    end
    @(negedge tck);
    #3 trst_n = 1'b0;
    #7 trst_n = 1'b1;
    check(!test_mode, "test mode ends with trst_n");
    tap_move(1'b0);
    tap_expect_idcode("in the first cycle after trst_n");
    check(bist_running, "the TAP run goes on after trst_n");
    wait_bist_idle();
    ahb_expect(ADDR_BIST_STATUS, 32'h9, "TAP run result readable on AHB after trst_n");
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(STATUS_BITS, '0, data_out);
    check(data_out[3:0] == 4'b1001, "MBIST_STATUS shows done and pass");
    bist_cycles = 120;

    $display("tap: pause states");
    tap_load_ir(IR_IDCODE);

    // Shift IDCODE in two halves with a stay in Pause-DR between them
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 15 || index == 31, 1'b0, data_out[index]);
      if (index == 15) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    check(data_out[31:0] == 32'h1B1E_0001,
          $sformatf("IDCODE shifted across Pause-DR reads 0x%08h", data_out[31:0]));

    // Leave Capture-DR at once and pass Pause-DR and Exit2-DR to Update-DR
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_expect_idcode("after an unshifted Update-DR");

    // Shift SCAN_MODE into IR in two halves with a stay in Pause-IR
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 1 || index == 3, IR_SCAN_MODE[index], data_out[index]);
      if (index == 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    check(data_out[3:0] == 4'b0001, $sformatf("IR shifted across Pause-IR captures 0001 (got %b)", data_out[3:0]));
    check(test_mode, "SCAN_MODE loaded across Pause-IR");

    // Update IR without a shift, which loads the captured IDCODE
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    check(!test_mode, "an unshifted Update-IR loads IDCODE");
    tap_expect_idcode("after an unshifted Update-IR");
  endtask

  // BIST over AHB
  task automatic test_bist();
    int          count_before;

    $display("bist: refused while dispatch is enabled");
    count_before = bist_starts;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_expect(ADDR_BIST_STATUS, 32'h4, "refused with dispatch enabled");
    ahb_write(ADDR_BIST_STATUS, 32'h3);
    ahb_expect(ADDR_BIST_STATUS, 32'h4, "refused stays without bit 2");
    ahb_write(ADDR_BIST_STATUS, 32'h4);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "refused cleared by writing 1");

    $display("bist: refused while the engine is busy");
    ahb_write(ADDR_CTRL, 32'h0);
    engine_idle = 1'b0;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_expect(ADDR_BIST_STATUS, 32'h4, "refused while not idle");
    ahb_write(ADDR_BIST_STATUS, 32'h4);
    check(bist_starts == count_before, "refused starts send no bist_start");

    $display("bist: accepted start and a second start while running");
    engine_idle = 1'b1;
    bist_cycles = 300;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    check(bist_starts == count_before + 1, "one bist_start pulse");
    check(bist_running, "bist_running high");
    ahb_expect(ADDR_STATUS, 32'h5, "STATUS shows BIST running");
    ahb_expect(ADDR_BIST_STATUS, 32'h2, "BIST_STATUS running");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_expect(ADDR_BIST_STATUS, 32'h6, "second start refused");
    check(bist_starts == count_before + 1, "no second bist_start");
    wait_bist_idle();
    ahb_expect(ADDR_BIST_STATUS, 32'hD, "done, refused and pass");
    ahb_write(ADDR_BIST_STATUS, 32'h4);
    ahb_expect(ADDR_BIST_FAIL_LO, 32'h0, "no fail flags");

    $display("bist: failing macros");
    inject_fail = '0;
    inject_addr = '0;
    for (int macro = 0; macro < MACROS; macro += 5) begin
      inject_fail[macro] = 1'b1;
      inject_addr[6*macro +: 6] = 6'(macro + 7);
    end
    bist_cycles = 150;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    check(bist_running, "second run started");
    wait_bist_idle();
    ahb_expect(ADDR_BIST_STATUS, 32'h1, "done without pass");
    ahb_expect(ADDR_BIST_FAIL_LO, inject_fail[31:0], "BIST_FAIL_LO");
    ahb_expect(ADDR_BIST_FAIL_HI, 32'(inject_fail[MACROS-1:32]), "BIST_FAIL_HI");
    for (int macro = 0; macro < MACROS; macro++) begin
      ahb_expect(ADDR_BIST_ADDR + 12'(4 * macro), 32'(inject_addr[6*macro +: 6]),
                 $sformatf("BIST_ADDR[%0d]", macro));
    end

    $display("bist: start clears the previous result");
    inject_fail = '0;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_expect(ADDR_BIST_STATUS, 32'h2, "running, done cleared");
    ahb_expect(ADDR_BIST_FAIL_LO, 32'h0, "fail flags cleared at the start");
    wait_bist_idle();
    ahb_expect(ADDR_BIST_STATUS, 32'h9, "done and pass");

    $display("bist: clk reset during a run");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    clk_reset(3);
    check(!bist_running, "clk reset ends the run");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS reset by clk reset");
  endtask

  // Test mode from the TAP blocks configuration writes and BIST starts
  task automatic test_testmode();
    int rule_before;
    int template_before;
    int starts_before;

    $display("testmode: registers set before test mode, one start refused");
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_TMPL_SEL, 32'h3);
    ahb_write(ADDR_THREAD_EN, 32'h0505_0505 & thread_reset_word());
    engine_idle = 1'b0;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_expect(ADDR_BIST_STATUS, 32'h4, "start refused while the engine is busy");
    engine_idle = 1'b1;

    $display("testmode: SCAN_MODE loaded");
    tap_move(1'b0);
    tap_load_ir(IR_SCAN_MODE);
    check(test_mode, "test_mode high under SCAN_MODE");
    clk_cycles(4);

    $display("testmode: every write completes and changes nothing");
    rule_before = rule_writes;
    template_before = template_writes;
    starts_before = bist_starts;
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_write(ADDR_TMPL_SEL, 32'h5);
    ahb_write(ADDR_THREAD_EN, 32'hFFFF_FFFF);
    ahb_write(ADDR_RULE + 12'h010, 32'h1234_5678);
    ahb_write(ADDR_TEMPLATE + 12'h044, 32'h8765_4321);
    ahb_write(ADDR_BIST_STATUS, 32'h4);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    clk_cycles(40);
    check(rule_writes == rule_before, "no rule write in test mode");
    check(template_writes == template_before, "no template write in test mode");
    check(bist_starts == starts_before && !bist_running, "no BIST start from AHB in test mode");
    check(!dispatch_enable, "dispatch_enable kept");
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL kept in test mode");
    ahb_expect(ADDR_TMPL_SEL, 32'h3, "TMPL_SEL kept in test mode");
    ahb_expect(ADDR_THREAD_EN, 32'h0505_0505 & thread_reset_word(), "THREAD_EN[0] kept in test mode");
    ahb_expect(ADDR_BIST_STATUS, 32'h4, "start ignored, not refused, and refused not cleared");

    $display("testmode: reads still answer");
    ahb_expect(ADDR_ID, 32'h5046_4501, "ID in test mode");
    ahb_expect(ADDR_RULE + 12'h010, 32'h0, "rule table unchanged");
    ahb_expect(ADDR_TEMPLATE + 12'h044, 32'h0, "template read gives 0 in test mode");

    $display("testmode: writes and starts work again after test mode");
    tap_load_ir(IR_IDCODE);
    check(!test_mode, "test_mode low after IDCODE is loaded");
    clk_cycles(4);
    ahb_expect(ADDR_TEMPLATE + 12'h044, part_pattern(3'd3), "template unchanged after test mode");
    ahb_write(ADDR_TMPL_SEL, 32'h5);
    ahb_expect(ADDR_TMPL_SEL, 32'h5, "TMPL_SEL written after test mode");
    ahb_write(ADDR_BIST_STATUS, 32'h4);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "refused cleared after test mode");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    check(bist_starts == starts_before + 1, "BIST starts after test mode");
    wait_bist_idle();
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ahb";
    end
    $display("ctrl_tb: test %s", test_name);

    // Pulse trst_n, whose flops reset on its falling edge, and release the resets
    #1 trst_n = 1'b0;
    #4 trst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(posedge clk);
    #0.05 rst_sync_n = 1'b1;
    clk_cycles(10);
    outputs_checked = 1;

    case (test_name)
      "ahb":   test_ahb();
      "reset": test_reset();
      "tap":   test_tap();
      "bist":  test_bist();
      "testmode": test_testmode();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d passed, %0d failed", test_name, passed, failed);
    if (failed != 0) begin
      $fatal(1, "ctrl_tb %s failed", test_name);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "ctrl_tb: time limit reached");
  end

endmodule
