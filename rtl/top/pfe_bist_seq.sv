// BIST sequencer

module pfe_bist_seq
  import pfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        ahb_start,
  input  logic                        refused_clear,
  input  logic                        dispatch_enable,
  input  logic                        engine_idle,
  input  logic                        test_mode,

  input  logic                        tap_start_request,
  output logic                        tap_start_acknowledge,
  input  logic                        tap_status_request,
  output logic                        tap_status_acknowledge,
  output logic [4+MACROS*7-1:0]       tap_status,

  output logic                        bist_start,
  output logic                        bist_running,
  input  logic [PARTS-1:0]            bist_done,
  input  logic [MACROS-1:0]           bist_fail,
  input  logic [MACROS*6-1:0]         bist_fail_addr,

  output logic                        status_done,
  output logic                        status_refused,
  output logic                        status_pass,
  output logic [MACROS-1:0]           fail_flags,
  output logic [MACROS*6-1:0]         fail_addrs
);

  // cycles until a synchronizer output and its delayed copy both show the
  // live flag after reset
  localparam int SETTLE_CYCLES = 3;

  logic [SETTLE_CYCLES-1:0] settle;
  logic                     tap_start_sync;
  logic                     tap_start_seen;
  logic                     tap_start;
  logic                     tap_status_sync;
  logic                     start;
  logic                     accept;
  logic [PARTS-1:0]         dropped;
  logic                     run_end;

  // Take the TAP start as a rising request flag
  pfe_sync u_tap_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_start_request),
    .sync_out (tap_start_sync)
  );

  assign tap_start_acknowledge = tap_start_sync;

  // A flag that is already high when clk leaves reset was either answered
  // before the reset or raised during it, so it starts nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      tap_start_seen <= 1'b0;
    end else begin
      settle <= {settle[SETTLE_CYCLES-2:0], 1'b1};
      tap_start_seen <= tap_start_sync;
    end
  end

  assign tap_start = settle[SETTLE_CYCLES-1] && tap_start_sync && !tap_start_seen;

  // Apply the start rule to both sources at once. Test mode drops a start
  // without marking it refused.
  assign start = (ahb_start || tap_start) && !test_mode;
  assign accept = start && engine_idle && !dispatch_enable && !bist_running;

  // Copy the partitions' results beside their users. The spine registers
  // that carry them can lie far out along the spine, too far for the status
  // read and the pass flag to follow in the same cycle.
  logic [PARTS-1:0]    done_copy;
  logic [MACROS-1:0]   fail_copy;
  logic [MACROS*6-1:0] fail_addr_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_copy <= '0;
    end else begin
      done_copy <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_copy <= bist_fail;
    fail_addr_copy <= bist_fail_addr;
  end

  // Each partition's done must fall after the start before its rise counts
  assign run_end = bist_running && &(dropped & done_copy);

  // Run and result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_running <= 1'b0;
      dropped <= '0;
      status_done <= 1'b0;
      status_refused <= 1'b0;
      status_pass <= 1'b0;
    end else begin
      bist_start <= accept;

      if (accept) begin
        bist_running <= 1'b1;
        dropped <= '0;
        status_done <= 1'b0;
        status_pass <= 1'b0;
      end else if (run_end) begin
        bist_running <= 1'b0;
        status_done <= 1'b1;
        status_pass <= !(|fail_copy);
      end else if (bist_running) begin
        dropped <= dropped | ~done_copy;
      end

      if (start && !accept) begin
        status_refused <= 1'b1;
      end else if (refused_clear) begin
        status_refused <= 1'b0;
      end
    end
  end

  // Each partition holds its flags and addresses until its next start and
  // clears them in reset. During a run they show the failures found so far.
  assign fail_flags = fail_copy;
  assign fail_addrs = fail_addr_copy;

  // Answer the TAP's status requests
  pfe_sync u_tap_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_status_request),
    .sync_out (tap_status_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_status_acknowledge <= 1'b0;
    end else if (tap_status_sync && !tap_status_acknowledge) begin
      tap_status_acknowledge <= 1'b1;
    end else if (!tap_status_sync && tap_status_acknowledge) begin
      tap_status_acknowledge <= 1'b0;
    end
  end

  // Copy the status for the TAP as the acknowledge rises. The copy holds
  // until the TAP drops and raises its request again, and takes no reset so
  // that a clk reset never changes it under a raised acknowledge.
  always_ff @(posedge clk) begin
    if (rst_n && tap_status_sync && !tap_status_acknowledge) begin
      tap_status <= {fail_addrs, fail_flags, status_pass, status_refused, bist_running, status_done};
    end
  end

endmodule
