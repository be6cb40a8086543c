// Return input buffer

module pfe_return_path
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ret_valid,
  input  logic [TAG_W-1:0]  ret_tag,
  input  logic [LINE_W-1:0] ret_data,
  output logic              ret_credit,

  output logic              head_valid,
  output logic [TAG_W-1:0]  head_tag,
  output logic [LINE_W-1:0] head_data,
  input  logic              consume,

  output logic              empty
);

  localparam int INDEX_W = $clog2(RET_CREDITS);


  // Register the return at the pins
  logic              in_valid;
  logic [TAG_W-1:0]  in_tag;
  logic [LINE_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= ret_tag;
    in_data <= ret_data;
  end

  // Buffer RET_CREDITS lines. The top sends only against a credit, so a line
  // never arrives at a full buffer.
  localparam int COUNT_W = $clog2(RET_CREDITS + 1);

  logic [INDEX_W-1:0]                 write_index;
  logic [INDEX_W-1:0]                 read_index;
  logic [COUNT_W-1:0]                 count;
  logic [RET_CREDITS-1:0][LINE_W-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_index <= write_index == INDEX_W'(RET_CREDITS - 1) ? '0 : write_index + 1'b1;
      end
      if (consume) begin
        read_index <= read_index == INDEX_W'(RET_CREDITS - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_W'(in_valid) - COUNT_W'(consume);
    end
  end

  for (genvar entry = 0; entry < RET_CREDITS; entry++) begin : g_entry
    logic              gated_clk;
    logic [LINE_W-1:0] line;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_index == INDEX_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= in_data;
    end

    assign data[entry] = line;
  end

  // Move tags down a shift register, so that the head tag that steers the
  // line comes straight from a flop
  logic [RET_CREDITS-1:0]            valid;
  logic [RET_CREDITS-1:0][TAG_W-1:0] tag;
  logic [COUNT_W-1:0]                fill;

  assign fill = count - COUNT_W'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int entry = 0; entry < RET_CREDITS; entry++) begin
        if (in_valid && fill == COUNT_W'(entry)) begin
          valid[entry] <= 1'b1;
        end else if (consume) begin
          valid[entry] <= entry + 1 < RET_CREDITS ? valid[entry+1] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RET_CREDITS; entry++) begin
      if (in_valid && fill == COUNT_W'(entry)) begin
        tag[entry] <= in_tag;
      end else if (consume && entry + 1 < RET_CREDITS) begin
        tag[entry] <= tag[entry+1];
      end
    end
  end

  // Present the head of the buffer
  assign head_valid = valid[0];
  assign head_tag = tag[0];
  assign head_data = data[read_index];
  assign empty = count == '0 && !in_valid;

  // Return one credit for each line consumed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= consume && head_valid;
    end
  end

endmodule
