// Coverage case counter

module demo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       go,
  output logic [1:0] state
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 2'd0;
    end else if (go) begin
      case (state)
        2'd0: state <= 2'd1;
        2'd1: state <= 2'd2;
        2'd2: state <= 2'd3;
        2'd3: state <= 2'd0;
        default: state <= 2'd0;
      endcase
    end
  end

endmodule
