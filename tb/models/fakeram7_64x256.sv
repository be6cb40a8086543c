// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // Fault injection: +stuck_macro=TEXT selects every instance whose path,
  // reduced to letters and digits, contains TEXT reduced the same way.
  // +stuck_addr, +stuck_bit and +stuck_value place the stuck cell.
  bit stuck_here;
  int stuck_addr;
  int stuck_bit;
  int stuck_value;

  function automatic string reduced(input string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text.getc(index);
      if (character >= "A" && character <= "Z") begin
        character = character + 8'd32;
      end
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9")) begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 0;
    end
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string selected;
    stuck_here = 0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", selected)) begin
      stuck_here = contains(reduced($sformatf("%m")), reduced(selected));
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (stuck_here && int'(addr_in) == stuck_addr) begin
          rd_out[stuck_bit] <= stuck_value[0];
        end
      end
    end
  end

endmodule
