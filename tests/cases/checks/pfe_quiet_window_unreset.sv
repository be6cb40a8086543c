// Quiet window without its reset

// The counter is never loaded, so it stays unknown from power-on and so do
// quiet and hdr_ready. The four-state check must fail on it.
module pfe_quiet_window
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic quiet
);

  localparam int COUNT_W = $clog2(QUIET_CYCLES + 1);

  logic [COUNT_W-1:0] remaining;

  always_ff @(posedge clk) begin
    if (remaining != '0) begin
      remaining <= remaining - COUNT_W'(1);
    end
  end

  assign quiet = remaining != '0;

endmodule
