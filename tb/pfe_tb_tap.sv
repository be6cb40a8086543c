// TAP driver for the testbench

`timescale 1ns/1ps

module pfe_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import pfe_tb_pkg::*;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_MODE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B1E_0001;
  localparam int STATUS_BITS = 298;

  bit busy = 0;
  bit interrupted = 0;

  // Extra low time for the next tck cycle, taken by the clock generator,
  // and the time of the last MBIST_CTRL update
  real stretch_ns = 0.0;
  real update_ns = 0.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Drive TMS and TDI for one TCK cycle and sample TDO on its rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!trst_n) begin
      interrupted = 1;
    end
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic set_tms(input logic value);
    tms = value;
  endtask

  // From Run-Test/Idle, shift an instruction and return the captured bits.
  // stop_after ends the scan early in Shift-IR, for the reset tests.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured, input int stop_after = -1);
    logic bit_out;
    wait (!busy);
    busy = 1;
    interrupted = 0;
    captured = '0;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      if (index == stop_after) begin
        busy = 0;
        return;
      end
      step(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
    busy = 0;
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (!interrupted && captured !== 4'b0001) begin
      fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
    end
  endtask

  // From Run-Test/Idle, shift length bits of a data register, bit 0 first.
  // stop_after ends the scan early in Shift-DR, for the reset tests.
  task automatic shift_dr(input int length, input logic [511:0] data_in, output logic [511:0] data_out,
                          input int stop_after = -1);
    logic bit_out;
    wait (!busy);
    busy = 1;
    interrupted = 0;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      if (index == stop_after) begin
        busy = 0;
        return;
      end
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
    busy = 0;
  endtask

  task automatic expect_idcode(input string when);
    logic [511:0] data_out;
    shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads 0x%08h, expected 0x%08h", when, data_out[31:0], IDCODE_VALUE));
    end
  endtask

  // Read the first length bits of MBIST_STATUS. A shorter scan leaves
  // Shift-DR early, which is enough for the flags.
  task automatic read_status(output logic [STATUS_BITS-1:0] status, input int length = STATUS_BITS);
    logic [511:0] data_out;
    load_ir(MBIST_STATUS);
    shift_dr(length, '0, data_out);
    status = data_out[STATUS_BITS-1:0];
  endtask

  // Shift a 1 into MBIST_CTRL and stop in Exit1-DR.
  task automatic begin_bist_request();
    logic unused;
    load_ir(MBIST_CTRL);
    wait (!busy);
    busy = 1;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    step(1'b1, 1'b1, unused);
  endtask

  // Pass Update-DR, whose falling edge of tck starts BIST, and return to
  // Run-Test/Idle. With update_at above 0 the low phase before Update-DR is
  // lengthened so that the update edge falls at that time.
  task automatic end_bist_request(input real update_at = 0.0);
    @(negedge tck);
    tms = 1'b1;
    if (update_at > 0.0) begin
      if (update_at < $realtime + 20.0) begin
        fail($sformatf("bench error: TAP update at %0.3f ns is too soon", update_at));
      end else begin
        stretch_ns = update_at - ($realtime + 20.0);
      end
    end
    @(posedge tck);
    @(negedge tck);
    update_ns = $realtime;
    tms = 1'b0;
    @(posedge tck);
    busy = 0;
    load_ir(IDCODE);
  endtask

  task automatic request_bist();
    begin_bist_request();
    end_bist_request();
  endtask

endmodule
