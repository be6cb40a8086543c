// Return input buffer

module pfe_return_path
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        ret_valid,
  input  logic [TAG_W-1:0]                            ret_tag,
  input  logic [LINE_W-1:0]                           ret_data,
  output logic                                        ret_credit,

  output logic                                        head_valid,
  output logic [TAG_W-1:0]                            head_tag,
  output logic [CORES_PER_PART-1:0]                   head_core,
  output logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] head_thread,
  output logic [CORES_PER_PART-1:0][SLOTS-1:0]        head_slot,
  output logic [CORES_PER_PART-1:0]                   head_gen,
  output logic [LINE_W-1:0]                           head_data,
  input  logic                                        consume,

  output logic                                        empty
);

  localparam int COUNT_W = $clog2(RET_CREDITS + 1);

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

  // Buffer RET_CREDITS lines in a ring with one-hot pointers. The top sends
  // only against a credit, so a line never arrives at a full buffer.
  logic [RET_CREDITS-1:0]             write_select;
  logic [RET_CREDITS-1:0]             read_select;
  logic [COUNT_W-1:0]                 count;
  logic [RET_CREDITS-1:0][TAG_W-1:0]  tag;
  logic [RET_CREDITS-1:0][LINE_W-1:0] data;

  function automatic logic [RET_CREDITS-1:0] rotate(input logic [RET_CREDITS-1:0] pointer);
    return {pointer[RET_CREDITS-2:0], pointer[RET_CREDITS-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RET_CREDITS'(1);
      read_select <= RET_CREDITS'(1);
      count <= '0;
    end else begin
      if (in_valid) begin
        write_select <= rotate(write_select);
      end
      if (consume) begin
        read_select <= rotate(read_select);
      end
      count <= count + COUNT_W'(in_valid) - COUNT_W'(consume);
    end
  end

  for (genvar entry = 0; entry < RET_CREDITS; entry++) begin : g_entry
    logic              gated_clk;
    logic [LINE_W-1:0] line;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= in_data;
    end

    assign data[entry] = line;

    always_ff @(posedge clk) begin
      if (in_valid && write_select[entry]) begin
        tag[entry] <= in_tag;
      end
    end
  end

  // Keep the head tag in its own register, with its core, thread and slot
  // decoded and a copy of thread, slot and generation for each core's
  // tracker bank, so that the tag that steers the line comes straight from
  // flops. The entry behind the head, or the line arriving now, replaces it
  // when the head is consumed. The register sits behind a clock gate, so
  // that the late consume reaches the gate alone.
  logic [TAG_W-1:0] following_tag;

  always_comb begin
    following_tag = '0;
    for (int entry = 0; entry < RET_CREDITS; entry++) begin
      if (read_select[(entry + RET_CREDITS - 1) % RET_CREDITS]) begin
        following_tag = following_tag | tag[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= count + COUNT_W'(in_valid) - COUNT_W'(consume) != '0;
    end
  end

  logic             head_gated_clk;
  logic [TAG_W-1:0] next_tag;

  assign next_tag = count > COUNT_W'(1) ? following_tag : in_tag;

  pfe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (consume || count == '0),
    .scan_en   (scan_en),
    .gated_clk (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_tag <= next_tag;
    head_core <= CORES_PER_PART'(1 << next_tag[TAG_CORE_LSB +: CORE_W]);
    head_thread <= {CORES_PER_PART{THREAD_SPACE'(1) << next_tag[TAG_THREAD_LSB +: THREAD_W]}};
    head_slot <= {CORES_PER_PART{SLOTS'(1) << next_tag[TAG_INDEX_LSB +: SLOT_W]}};
    head_gen <= {CORES_PER_PART{next_tag[TAG_GEN]}};
  end

  // Present the head line through a one-hot select
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < RET_CREDITS; entry++) begin
      head_data = head_data | (data[entry] & {LINE_W{read_select[entry]}});
    end
  end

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
