// Bank return store

module pfe_ret_store
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [PART_W-1:0] in_dest,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [LINE_W-1:0] in_data,

  input  logic [PARTS-1:0]  credit_ok,
  output logic [PARTS-1:0]  choice,
  input  logic [PARTS-1:0]  granted,
  output logic [TAG_W-1:0]  head_tag,
  output logic [LINE_W-1:0] head_data,

  output logic              empty
);

  localparam int ENTRIES = BANK_CREDITS;
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] next_entry [ENTRIES];
  logic [ENTRIES-1:0] head_entry [PARTS];
  logic [ENTRIES-1:0] tail_entry [PARTS];
  logic [COUNT_W-1:0] count [PARTS];

  logic [TAG_W-1:0]   entry_tag [ENTRIES];
  logic [LINE_W-1:0]  entry_data [ENTRIES];

  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] write_entry;
  logic [PARTS-1:0]   in_dest_onehot;
  logic [PARTS-1:0]   dequeue;
  logic [ENTRIES-1:0] dequeue_entry;
  logic [ENTRIES-1:0] dequeue_next;
  logic [PARTS-1:0]   request;
  logic [PARTS-1:0]   last_choice;
  logic [PARTS-1:0]   choice_next;
  logic [ENTRIES-1:0] selected;

  // Take the lowest free entry for an arriving line
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      free_entry[index] = !occupied[index] && ((occupied | ~((ENTRIES'(1) << index) - ENTRIES'(1))) == '1);
    end
  end

  assign write_entry = in_valid ? free_entry : '0;

  always_comb begin
    for (int dest = 0; dest < PARTS; dest++) begin
      in_dest_onehot[dest] = in_valid && in_dest == PART_W'(dest);
    end
  end

  // Select the head of the chosen queue
  always_comb begin
    selected = '0;
    for (int dest = 0; dest < PARTS; dest++) begin
      selected = selected | (choice[dest] ? head_entry[dest] : '0);
    end
  end

  // The port that took the line names its queue, which saves decoding the
  // grant against the choice late in the cycle
  assign dequeue = granted;
  assign dequeue_entry = granted != '0 ? selected : '0;

  always_comb begin
    dequeue_next = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      dequeue_next = dequeue_next | (selected[index] ? next_entry[index] : '0);
    end
  end

  // Entry occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied & ~dequeue_entry) | write_entry;
    end
  end

  // Queue per destination, linked through the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int dest = 0; dest < PARTS; dest++) begin
        head_entry[dest] <= '0;
        tail_entry[dest] <= '0;
        count[dest] <= '0;
      end
    end else begin
      for (int dest = 0; dest < PARTS; dest++) begin
        if (in_dest_onehot[dest] && !dequeue[dest]) begin
          count[dest] <= count[dest] + COUNT_W'(1);
        end else if (dequeue[dest] && !in_dest_onehot[dest]) begin
          count[dest] <= count[dest] - COUNT_W'(1);
        end

        if (dequeue[dest]) begin
          head_entry[dest] <= dequeue_next;
        end

        // An arrival into a queue that is empty, or empties now, becomes its head
        if (in_dest_onehot[dest]) begin
          tail_entry[dest] <= write_entry;
          if (count[dest] == '0 || (count[dest] == COUNT_W'(1) && dequeue[dest])) begin
            head_entry[dest] <= write_entry;
          end
        end
      end
    end
  end

  // Link an arrival behind the current tail
  always_ff @(posedge clk) begin
    for (int dest = 0; dest < PARTS; dest++) begin
      if (in_dest_onehot[dest] && count[dest] != '0) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (tail_entry[dest][index]) begin
            next_entry[index] <= write_entry;
          end
        end
      end
    end
  end

  // Line storage, one gated clock per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [TAG_W-1:0]  stored_tag;
    logic [LINE_W-1:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_tag <= in_tag;
      stored_data <= in_data;
    end

    assign entry_tag[index] = stored_tag;
    assign entry_data[index] = stored_data;
  end

  always_comb begin
    head_tag = '0;
    head_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head_tag = head_tag | (selected[index] ? entry_tag[index] : '0);
      head_data = head_data | (selected[index] ? entry_data[index] : '0);
    end
  end

  // Choose a destination for the next cycle
  // A queue with one line that is already chosen sits out one round, because
  // its grant is decided only in this cycle. A line written now is counted,
  // since it is the head by the time its grant is decided.
  always_comb begin
    for (int dest = 0; dest < PARTS; dest++) begin
      request[dest] = credit_ok[dest]
                   && (count[dest] > COUNT_W'(1)
                    || (count[dest] == COUNT_W'(1) && (!choice[dest] || in_dest_onehot[dest]))
                    || (count[dest] == '0 && in_dest_onehot[dest]));
    end
  end

  pfe_rr_arbiter #(
    .WIDTH (PARTS)
  ) u_choice (
    .request    (request),
    .last_grant (last_choice),
    .grant      (choice_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice <= '0;
      last_choice <= '0;
    end else begin
      choice <= choice_next;
      if (granted != '0) begin
        last_choice <= choice;
      end
    end
  end

  assign empty = occupied == '0;

  // Credits keep a free entry for every line in flight
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && occupied == '1));
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && in_dest >= PART_W'(PARTS)));
  assert property (@(posedge clk) disable iff (!rst_n) (granted & ~choice) == '0);

endmodule
