// Quiet window and dispatch path test at pfe_top

`timescale 1ns/1ps

module top_quiet_tb;
  import pfe_pkg::*;

  localparam int COLUMN_RESET_LAG = 4;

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
    .core_rd_valid  ('0),
    .core_rd_ready  (),
    .core_rd_thread ('0),
    .core_rd_addr   ('0),
    .core_rd_tag    ('0),
    .core_rd_rvalid (),
    .core_rd_rdata  (),
    .core_rd_rtag   (),
    .core_ed_valid  ('0),
    .core_ed_ready  (),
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

  int errors = 0;
  int reset_cycle = -1000;
  bit last_ready = 1'b0;
  int cycles = 0;
  int accepted = 0;
  int delivered = 0;
  logic [ADDR_W-1:0] sent [$];

  // Headers carry their handle as a serial number
  always @(posedge clk) begin
    cycles++;
    if (rst_n && hdr_valid && hdr_ready) begin
      sent.push_back(hdr_handle);
      accepted++;
    end
  end

  // Every accepted header reaches exactly one partition, in order
  for (genvar part = 0; part < PARTS; part++) begin : g_watch
    always @(posedge clk) begin
      if (dut.g_part[part].dsp_valid_in) begin
        int position;
        position = -1;
        foreach (sent[index]) begin
          if (sent[index] == dut.g_part[part].dsp_handle_in && position < 0) begin
            position = index;
          end
        end
        // Column resets assert one cycle per column after rst_n, so a
        // dispatch already on the spine can land before the partition's own
        // reset clears it.
        if (position < 0 && cycles - reset_cycle > COLUMN_RESET_LAG) begin
          $display("ERROR partition %0d got handle %h that was never accepted", part, dut.g_part[part].dsp_handle_in);
          errors++;
        end else if (position >= 0) begin
          sent.delete(position);
          delivered++;
        end
      end
      if (dut.g_part[part].ret_valid_in && dut.u_quiet.quiet) begin
        $display("ERROR partition %0d got a line in the quiet window", part);
        errors++;
      end
    end
  end

  // Banks push returns with made-up tags whenever they like
  bit flood = 1'b0;

  always @(negedge clk) begin
    bank_ret_valid = '0;
    if (flood) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ret_valid[bank] = $urandom_range(0, 1);
        bank_ret_tag[bank*BANK_TAG_W +: BANK_TAG_W] = {PART_W'($urandom_range(0, PARTS - 1)), TAG_W'($urandom)};
        bank_ret_data[bank*LINE_W +: LINE_W] = {8{$urandom}};
      end
    end
  end

  // Present headers on the falling edge. hdr_ready does not depend on
  // hdr_valid, so its value here decides the next rising edge.
  task automatic offer_headers(input int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge clk);
      if (hdr_valid && rst_n && last_ready) begin
        hdr_handle = hdr_handle + ADDR_W'(1);
      end
      hdr_valid = 1'b1;
      last_ready = hdr_ready;
      if (rst_n && hdr_ready) begin
        taken++;
      end
    end
    @(negedge clk);
    hdr_handle = hdr_handle + ADDR_W'(1);
    hdr_valid = 1'b0;
  endtask

  // Count cycles from the rst_n release at the pin to the first hdr_ready
  task automatic release_and_measure(input string name);
    int waited;
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!hdr_ready) begin
      @(negedge clk);
      waited++;
      if (bank_req_valid != '0) begin
        $display("ERROR %s: bank request %0d cycles after the reset", name, waited);
        errors++;
      end
      if (waited > 100) break;
    end
    $display("quiet: %s: hdr_ready rises %0d cycles after rst_n", name, waited);
    if (waited < QUIET_CYCLES) begin
      $display("ERROR %s: quiet window shorter than %0d cycles", name, QUIET_CYCLES);
      errors++;
    end
    if (waited > 100) begin
      $display("ERROR %s: hdr_ready never rose", name);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    hresetn = 1'b1;
    trst_n = 1'b1;

    $display("quiet: power-up reset with returns flooding and headers waiting");
    flood = 1'b1;
    hdr_valid = 1'b1;
    repeat (8) @(negedge clk);
    release_and_measure("power-up");
    flood = 1'b0;

    $display("quiet: one header per cycle");
    hdr_valid = 1'b0;
    accepted = 0;
    offer_headers(20);
    repeat (40) @(negedge clk);
    if (accepted != 20 || delivered != 20) begin
      $display("ERROR %0d headers accepted and %0d delivered of 20 offered back to back", accepted, delivered);
      errors++;
    end

    $display("quiet: clk reset in mid-traffic");
    offer_headers(10);
    hdr_valid = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycles;
    @(posedge clk);
    if (hdr_ready) begin
      $display("ERROR hdr_ready high at the first edge in reset");
      errors++;
    end
    sent.delete();
    flood = 1'b1;
    repeat (5) @(negedge clk);
    release_and_measure("mid-traffic");
    flood = 1'b0;
    hdr_valid = 1'b0;
    offer_headers(10);
    repeat (40) @(negedge clk);
    if (sent.size() != 0) begin
      $display("ERROR %0d headers accepted after the reset were not delivered", sent.size());
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "quiet: FAIL, %0d errors", errors);
    end
    $display("quiet: PASS, %0d headers delivered", delivered);
    $finish;
  end

endmodule
