// Engine idle detector

module pfe_engine_idle #(
  parameter int FLAGS = 1,
  parameter int SETTLE = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [FLAGS-1:0] idle_flags,
  output logic             engine_idle
);

  localparam int COUNT_W = $clog2(SETTLE + 1);

  logic [FLAGS-1:0]   flags;
  logic               all_idle;
  logic [COUNT_W-1:0] settled;

  // Register each flag as it arrives from across the spine, then combine
  // them, so that no long wire feeds the AND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      all_idle <= 1'b0;
    end else begin
      flags <= idle_flags;
      all_idle <= &flags;
    end
  end

  // Report idle once every flag has held for SETTLE cycles
  // A message handed to a partition is seen in no flag until the partition
  // reports it, a few cycles later, and the wait covers that gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else if (!all_idle) begin
      settled <= '0;
    end else if (settled != COUNT_W'(SETTLE)) begin
      settled <= settled + COUNT_W'(1);
    end
  end

  assign engine_idle = settled == COUNT_W'(SETTLE);

endmodule
