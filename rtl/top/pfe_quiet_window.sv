// Post-reset quiet window

module pfe_quiet_window
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic quiet
);

  localparam int COUNT_W = $clog2(QUIET_CYCLES + 1);

  logic [COUNT_W-1:0] remaining;

  // Count QUIET_CYCLES cycles from the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= COUNT_W'(QUIET_CYCLES);
    end else if (remaining != '0) begin
      remaining <= remaining - COUNT_W'(1);
    end
  end

  assign quiet = remaining != '0;

endmodule
