// Local buffer write queue

module pfe_write_queue
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 push,
  input  logic [WORD_W-1:0]                    push_word,
  input  logic [LINE_W-1:0]                    push_data,

  input  logic [WORD_W-1:0]                    match_word,
  output logic                                 match,
  output logic                                 match_entry,

  input  logic                                 pop,
  output logic                                 head,
  output logic [WORD_W-1:0]                    head_word,

  output logic [QUEUE_ENTRIES-1:0][LINE_W-1:0] data,
  output logic                                 empty,
  output logic                                 full
);

  logic [QUEUE_ENTRIES-1:0]             valid;
  logic [QUEUE_ENTRIES-1:0][WORD_W-1:0] word;
  logic                                 tail;

  assign empty = valid == '0;
  assign full = valid == '1;
  assign tail = valid[head] ? !head : head;
  assign head_word = word[head];

  // Track entries and their words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= 1'b0;
    end else begin
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
        if (push && tail == 1'(entry)) begin
          valid[entry] <= 1'b1;
        end else if (pop && head == 1'(entry)) begin
          valid[entry] <= 1'b0;
        end
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      word[tail] <= push_word;
    end
  end

  // Load line data through a clock gate. An entry keeps its data for a
  // cycle after its pop, for the memory write and the forwarded read.
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic gated_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [LINE_W-1:0] line;

    always_ff @(posedge gated_clk) begin
      line <= push_data;
    end

    assign data[entry] = line;
  end

  // Find the youngest matching entry. Both entries are compared alike, and
  // the head only picks between two matches, where the younger is the one
  // behind the head.
  logic [QUEUE_ENTRIES-1:0] hit;

  always_comb begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      hit[entry] = valid[entry] && word[entry] == match_word;
    end
    match = hit != '0;
    match_entry = hit == '1 ? !head : hit[1];
  end

endmodule
