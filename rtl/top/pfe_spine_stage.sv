// Spine pipeline stage

module pfe_spine_stage #(
  parameter int CTRL_W = 1,
  parameter int DATA_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [CTRL_W-1:0] in_ctrl,
  input  logic [DATA_W-1:0] in_data,
  output logic [CTRL_W-1:0] out_ctrl,
  output logic [DATA_W-1:0] out_data
);

  // Clear the valid and pulse bits only, the data follows them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ctrl <= '0;
    end else begin
      out_ctrl <= in_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
