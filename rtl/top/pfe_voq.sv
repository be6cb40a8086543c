// Virtual output queue

module pfe_voq #(
  parameter int DEPTH = 4,
  parameter int DATA_W = 36
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [DATA_W-1:0] push_data,
  input  logic              pop,

  output logic [DATA_W-1:0] head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [DATA_W-1:0]  entry [DEPTH];
  logic               full;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  // Entries, each on its own gated clock
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == PTR_W'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [DATA_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_ptr];
  assign full = count == COUNT_W'(DEPTH);

  // The credit loop never lets a queue overflow or underflow
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
