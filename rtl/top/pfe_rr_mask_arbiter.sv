// Round-robin arbiter with a stored mask

module pfe_rr_mask_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] after_last,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] grant_after
);

  logic [WIDTH-1:0] request_after;
  logic [WIDTH-1:0] below_after;
  logic [WIDTH-1:0] below_any;

  // Give each bit the set of bits below it
  function automatic logic [WIDTH-1:0] below(input int index);
    return (WIDTH'(1) << index) - WIDTH'(1);
  endfunction

  assign request_after = request & after_last;

  // Mark the positions that have a request below them
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      below_after[index] = |(request_after & below(index));
      below_any[index] = |(request & below(index));
    end
  end

  // Take the first request above the last grant, else the first overall.
  // The positions above the grant are the next mask, and they come from the
  // same terms, so the caller does not decode the grant again.
  always_comb begin
    if (|request_after) begin
      grant = request_after & ~below_after;
      grant_after = below_after;
    end else begin
      grant = request & ~below_any;
      grant_after = below_any;
    end
  end

endmodule
