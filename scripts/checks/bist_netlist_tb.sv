// BIST bench for the netlist

`timescale 1ns/1ps

module bist_netlist_tb;

  import pfe_tb_pkg::*;

  localparam int MACROS = 42;
  localparam real CLK_PERIOD = 0.6666;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5046_4501;
  localparam int POLL_LIMIT = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;

  // Every data input idle, so that only BIST moves
  pfe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .hdr_valid      (1'b0),
    .hdr_ready      (),
    .hdr_data       (512'd0),
    .hdr_handle     (24'd0),
    .hdr_length     (14'd0),
    .core_rd_valid  (36'd0),
    .core_rd_ready  (),
    .core_rd_thread (108'd0),
    .core_rd_addr   (144'd0),
    .core_rd_tag    (144'd0),
    .core_rd_rvalid (),
    .core_rd_rdata  (),
    .core_rd_rtag   (),
    .core_ed_valid  (36'd0),
    .core_ed_ready  (),
    .core_ed_thread (108'd0),
    .core_ed_offset (288'd0),
    .core_ed_delta  (324'd0),
    .core_ds_valid  (),
    .core_ds_thread (),
    .core_ds_handle (),
    .core_ds_length (),
    .core_ds_class  (),
    .core_ds_l2     (),
    .core_ds_l3     (),
    .core_ds_l4     (),
    .core_rl_valid  (36'd0),
    .core_rl_thread (108'd0),
    .bank_req_valid (),
    .bank_req_addr  (),
    .bank_req_tag   (),
    .bank_ret_valid (8'd0),
    .bank_ret_tag   (120'd0),
    .bank_ret_data  (2048'd0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       ()
  );

  pfe_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  pfe_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  initial begin
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #1.0 hclk = ~hclk;
      end
      begin
        #3.1;
        forever #10.0 tck = ~tck;
      end
    join_none
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
    if ($isunknown(data)) begin
      fail($sformatf("register 0x%03h reads unknown bits %b", addr, data));
    end
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input string what,
                      output logic [31:0] data);
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      read_register(addr, data);
      if ((data & mask) == mask) begin
        return;
      end
    end
    fail($sformatf("%s: register 0x%03h still 0x%08h after %0d reads", what, addr, data, POLL_LIMIT));
  endtask

  initial begin
    string start_from;
    int expect_macro;
    int expect_addr;
    int start_cycle;
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] flags;
    logic [63:0] expected_flags;
    logic [5:0] first_address [MACROS];
    logic [297:0] tap_status;

    if (!$value$plusargs("start=%s", start_from)) begin
      start_from = "ahb";
    end
    if (!$value$plusargs("expect_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("expect_addr=%d", expect_addr)) begin
      expect_addr = 0;
    end
    expected_flags = '0;
    if (expect_macro >= 0) begin
      expected_flags[expect_macro] = 1'b1;
    end

    // Reset every domain
    #100.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    $display("bist: resets released");

    // Stop dispatch and wait for the engine to be idle
    read_register(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    end
    u_ahb.write(REG_CTRL, 32'h0);
    poll(REG_STATUS, 32'h1, "engine idle", data);
    $display("bist: engine idle at cycle %0d", cycle);

    // Start March C- on all macros
    start_cycle = cycle;
    if (start_from == "tap") begin
      $display("bist: starting from the TAP");
      u_tap.move(1'b0);
      u_tap.request_bist();
    end else begin
      $display("bist: starting from AHB");
      u_ahb.write(REG_BIST_CTRL, 32'h1);
    end
    poll(REG_BIST_STATUS, 32'h1, "BIST done", status);
    $display("bist: done after about %0d cycles, BIST_STATUS 0x%0h", cycle - start_cycle, status);

    // Status, flags and first failing addresses on AHB
    read_register(REG_BIST_FAIL_LO, flags[31:0]);
    read_register(REG_BIST_FAIL_HI, flags[63:32]);
    for (int macro = 0; macro < MACROS; macro++) begin
      read_register(12'h100 + 12'(4 * macro), data);
      first_address[macro] = data[5:0];
      if (flags[macro]) begin
        $display("bist: macro %0d failed, first failing address %0d", macro, data[5:0]);
      end
    end
    if (status[2]) begin
      fail("the start was refused");
    end
    if (status[3] !== (expect_macro < 0)) begin
      fail($sformatf("BIST_STATUS pass is %b, expected %b", status[3], expect_macro < 0));
    end
    if (flags[41:0] !== expected_flags[41:0] || flags[63:42] !== '0) begin
      fail($sformatf("fail flags 0x%011h, expected 0x%011h", flags[41:0], expected_flags[41:0]));
    end
    if (expect_macro >= 0 && first_address[expect_macro] !== 6'(expect_addr)) begin
      fail($sformatf("macro %0d first failing address %0d, expected %0d", expect_macro,
                     first_address[expect_macro], expect_addr));
    end
    if (flags[41:0] === '0) begin
      $display("bist: all %0d macros passed", MACROS);
    end

    // The same figures on the TAP, up to the failing macro's address
    if (start_from == "tap") begin
      int length;
      length = 46 + 6 * (expect_macro < 0 ? MACROS : expect_macro + 1);
      u_tap.read_status(tap_status, length);
      if (tap_status[3:0] !== status[3:0] || tap_status[45:4] !== flags[41:0]) begin
        fail($sformatf("MBIST_STATUS gives status %b and flags 0x%011h, AHB %b and 0x%011h",
                       tap_status[3:0], tap_status[45:4], status[3:0], flags[41:0]));
      end
      if (expect_macro >= 0 && tap_status[46 + 6 * expect_macro +: 6] !== 6'(expect_addr)) begin
        fail($sformatf("MBIST_STATUS gives macro %0d first failing address %0d, expected %0d", expect_macro,
                       tap_status[46 + 6 * expect_macro +: 6], expect_addr));
      end
      $display("bist: MBIST_STATUS on the TAP agrees with AHB");
    end

    if (errors == 0) begin
      $display("bist: PASS");
    end else begin
      $error("bist: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $error("bist: FAIL, no verdict after 200 us");
    $finish;
  end

endmodule
