// Memory model with one bad word

// Every copy stores word 5 inverted, so a clean BIST run must flag all 42
// macros and the BIST check must fail on it.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= addr_in == 6'd5 ? ~wd_in : wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
