// Round-robin arbiter with a stored mask

module pfe_rr_mask_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] after_last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] request_after;
  logic [WIDTH-1:0] first_after;
  logic [WIDTH-1:0] first_any;

  // Give each bit the set of bits below it
  function automatic logic [WIDTH-1:0] below(input int index);
    return (WIDTH'(1) << index) - WIDTH'(1);
  endfunction

  assign request_after = request & after_last;

  // Find the first request above the last grant, and the first overall
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      first_after[index] = request_after[index] && !(|(request_after & below(index)));
      first_any[index] = request[index] && !(|(request & below(index)));
    end
  end

  assign grant = (|request_after) ? first_after : first_any;

endmodule
