// BIST sequencer unit testbench

`timescale 1ns/1ps

module ctrl_bist_seq_tb;

  import pfe_pkg::*;

  localparam int STATUS_BITS = 4 + MACROS * 7;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ahb_start = 1'b0;
  logic                   refused_clear = 1'b0;
  logic                   dispatch_enable = 1'b0;
  logic                   engine_idle = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   tap_start_request = 1'b0;
  logic                   tap_start_acknowledge;
  logic                   tap_status_request = 1'b0;
  logic                   tap_status_acknowledge;
  logic [STATUS_BITS-1:0] tap_status;
  logic                   bist_start;
  logic                   bist_running;
  logic [PARTS-1:0]       bist_done = '0;
  logic [MACROS-1:0]      bist_fail = '0;
  logic [MACROS*6-1:0]    bist_fail_addr = '0;
  logic                   status_done;
  logic                   status_refused;
  logic                   status_pass;
  logic [MACROS-1:0]      fail_flags;
  logic [MACROS*6-1:0]    fail_addrs;

  always #0.333 clk = ~clk;

  pfe_bist_seq dut (.*);

  int passed = 0;
  int failed = 0;
  int starts = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  always @(posedge clk) begin
    if (bist_start) begin
      starts++;
    end
  end

  // Inputs change a little after the rising edge
  task automatic cycle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic cycles(input int count);
    repeat (count) cycle();
  endtask

  // Answer as the tck side does: drop the request once it is acknowledged
  task automatic tap_start_handshake();
    int guard = 0;
    while (!tap_start_acknowledge && guard < 100) begin
      cycle();
      guard++;
    end
    check(tap_start_acknowledge, "TAP start acknowledged");
    tap_start_request = 1'b0;
    while (tap_start_acknowledge && guard < 200) begin
      cycle();
      guard++;
    end
    check(!tap_start_acknowledge, "TAP start acknowledge drops");
  endtask

  // Raise a TAP start and an AHB start that meet in one cycle. The request
  // reaches the edge detector through the two synchronizer stages.
  task automatic simultaneous_starts();
    cycle();
    tap_start_request = 1'b1;
    cycles(2);
    ahb_start = 1'b1;
    @(negedge clk);
    check(dut.tap_start && ahb_start, "TAP and AHB starts meet in one cycle");
    cycle();
    ahb_start = 1'b0;
    tap_start_handshake();
  endtask

  // Finish a run with every partition done
  task automatic finish_run(input int delay);
    cycles(delay);
    bist_done = '0;
    cycles(5);
    bist_done = '1;
    cycles(3);
  endtask

  logic [STATUS_BITS-1:0] expected;
  int                     count_before;

  initial begin
    $display("ctrl_bist_seq_tb: start");
    cycles(3);
    rst_n = 1'b1;
    cycles(6);

    $display("bist_seq: simultaneous starts while idle give one run");
    count_before = starts;
    simultaneous_starts();
    check(starts == count_before + 1, "one bist_start for two starts");
    check(bist_running && !status_refused, "running and not refused");
    finish_run(20);
    check(!bist_running && status_done && status_pass, "run ends with pass");

    $display("bist_seq: simultaneous starts while dispatch is enabled");
    dispatch_enable = 1'b1;
    count_before = starts;
    simultaneous_starts();
    check(starts == count_before && status_refused, "both refused, no start");
    refused_clear = 1'b1;
    cycle();
    refused_clear = 1'b0;
    cycle();
    check(!status_refused, "refused cleared");
    dispatch_enable = 1'b0;

    $display("bist_seq: simultaneous starts during a run");
    ahb_start = 1'b1;
    cycle();
    ahb_start = 1'b0;
    cycle();
    check(bist_running, "run started");
    count_before = starts;
    simultaneous_starts();
    check(starts == count_before && status_refused, "starts during a run are refused");
    refused_clear = 1'b1;
    cycle();
    refused_clear = 1'b0;

    $display("bist_seq: run end waits for every partition");
    // done is still high from the last run and falls partition by partition
    bist_done = 6'b111110;
    cycles(4);
    bist_done = 6'b111111;
    cycles(4);
    check(bist_running, "a partition that rises again alone does not end the run");
    bist_done = 6'b000001;
    cycles(4);
    bist_done = 6'b011111;
    cycles(4);
    check(bist_running, "run goes on while one partition is not done");
    bist_fail = '0;
    bist_fail[13] = 1'b1;
    bist_fail_addr[6*13 +: 6] = 6'd21;
    bist_done = 6'b111111;
    cycles(2);
    check(!bist_running && status_done && !status_pass, "run ends when the last partition is done");
    check(fail_flags[13] && fail_addrs[6*13 +: 6] == 6'd21, "fail flag and first address collected");

    $display("bist_seq: TAP start raised during a clk reset");
    count_before = starts;
    rst_n = 1'b0;
    tap_start_request = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    tap_start_handshake();
    cycles(5);
    check(starts == count_before && !status_refused, "a start raised in reset is not taken");

    $display("bist_seq: TAP start answered just before a clk reset");
    count_before = starts;
    bist_done = '0;
    tap_start_request = 1'b1;
    while (!tap_start_acknowledge) begin
      cycle();
    end
    cycles(2);
    check(starts == count_before + 1, "TAP start taken");
    rst_n = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    cycles(6);
    tap_start_request = 1'b0;
    cycles(6);
    check(starts == count_before + 1 && !status_refused, "the answered start is not taken again");

    $display("bist_seq: status snapshot for the TAP");
    bist_fail = '0;
    bist_fail[41] = 1'b1;
    bist_fail_addr = '0;
    bist_fail_addr[6*41 +: 6] = 6'd63;
    ahb_start = 1'b1;
    cycle();
    ahb_start = 1'b0;
    finish_run(10);
    dispatch_enable = 1'b1;
    ahb_start = 1'b1;
    cycle();
    ahb_start = 1'b0;
    cycle();
    tap_status_request = 1'b1;
    while (!tap_status_acknowledge) begin
      cycle();
    end
    expected = '0;
    expected[0] = 1'b1;
    expected[2] = 1'b1;
    expected[4 + 41] = 1'b1;
    expected[46 + 6 * 41 +: 6] = 6'd63;
    check(tap_status == expected, "snapshot holds done, refused, flag 41 and its address");
    refused_clear = 1'b1;
    cycle();
    refused_clear = 1'b0;
    cycles(4);
    check(tap_status == expected, "snapshot holds while the request stays high");
    tap_status_request = 1'b0;
    while (tap_status_acknowledge) begin
      cycle();
    end
    tap_status_request = 1'b1;
    while (!tap_status_acknowledge) begin
      cycle();
    end
    expected[2] = 1'b0;
    check(tap_status == expected, "next snapshot shows refused cleared");

    $display("bist_seq: starts from both sources ignored in test mode");
    refused_clear = 1'b1;
    cycle();
    refused_clear = 1'b0;
    dispatch_enable = 1'b0;
    test_mode = 1'b1;
    count_before = starts;
    simultaneous_starts();
    ahb_start = 1'b1;
    cycle();
    ahb_start = 1'b0;
    cycles(4);
    check(starts == count_before && !bist_running && !status_refused, "no start and no refusal in test mode");
    test_mode = 1'b0;
    ahb_start = 1'b1;
    cycle();
    ahb_start = 1'b0;
    cycle();
    check(starts == count_before + 1 && bist_running, "start taken once test mode ends");

    $display("bist_seq: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ctrl_bist_seq_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "ctrl_bist_seq_tb: time limit reached");
  end

endmodule
