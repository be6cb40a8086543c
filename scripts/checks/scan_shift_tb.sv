// Scan shift bench

`timescale 1ns/1ps

`include "shift_defines.svh"

module scan_shift_tb;

  import pfe_tb_pkg::*;

  localparam int CHAINS = `SHIFT_CHAINS;
  localparam int CYCLES = `SHIFT_CYCLES;
  localparam real PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam logic [3:0] SCAN_MODE = 4'b0010;

  logic clk = 1'b0;
  logic clock_run = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b1;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire  tap_tms;
  wire  tap_tdi;
  wire  tap_tdo;

  logic [CHAINS-1:0] stimulus [CYCLES];

  `include "shift_dut.svh"

  // clk and hclk share this clock, in phase, as the tester drives them
  always begin
    #(PERIOD / 2);
    if (clock_run) begin
      clk = ~clk;
    end
  end

  always begin
    #(TCK_PERIOD / 2);
    if (tck_run) begin
      tck = ~tck;
    end
  end

`ifdef SHIFT_TAP
  pfe_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );
`else
  assign tap_tms = 1'b1;
  assign tap_tdi = 1'b0;
`endif

  initial begin
    string stimulus_file;
    string output_file;
    int out;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "shift: +stimulus and +output are required");
    end
    $readmemb(stimulus_file, stimulus);
    out = $fopen(output_file, "w");
    if (out == 0) begin
      $fatal(1, "shift: cannot write %s", output_file);
    end

    // Reset the registers that scan leaves out
    #(3 * TCK_PERIOD);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(TCK_PERIOD);

`ifdef SHIFT_TAP
    // Enter test mode through the TAP, as the tester does
    $display("shift: loading SCAN_MODE through the TAP");
    u_tap.move(1'b0);
    u_tap.load_ir(SCAN_MODE);
    if (errors != 0) begin
      $fatal(1, "shift: the TAP did not capture 0001 into its instruction register");
    end
    $display("shift: TAP captured 0001, SCAN_MODE loaded");
`endif
    tck_run = 1'b0;

    // Shift, sampling each output before the next input bit is driven
    $display("shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    clock_run = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 8);
      $fdisplay(out, "%b", scan_out);
      #(PERIOD / 8);
      scan_in = stimulus[cycle];
      if (cycle % 1000 == 999) begin
        $display("shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end
    $fclose(out);
    $display("shift: done");
    $finish;
  end

endmodule
