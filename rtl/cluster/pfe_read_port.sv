// Core read port with its local buffer

module pfe_read_port
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic                                  block,

  input  logic                                  core_rd_valid,
  output logic                                  core_rd_ready,
  input  logic [THREAD_W-1:0]                   core_rd_thread,
  input  logic [RD_ADDR_W-1:0]                  core_rd_addr,
  input  logic [RD_TAG_W-1:0]                   core_rd_tag,
  output logic                                  core_rd_rvalid,
  output logic [RDATA_W-1:0]                    core_rd_rdata,
  output logic [RD_TAG_W-1:0]                   core_rd_rtag,

  output logic [THREAD_SPACE-1:0]               lookup_thread,
  output logic [SLOTS-1:0]                      lookup_slot,
  input  logic                                  lookup_readable,
  output logic [THREAD_W-1:0]                   handle_thread,
  input  logic [ADDR_W-1:0]                     handle,

  output logic [MISS_ENTRIES-1:0][THREAD_SPACE-1:0] wake_thread,
  output logic [MISS_ENTRIES-1:0][SLOTS-1:0]    wake_slot,
  input  logic [MISS_ENTRIES-1:0]               wake_readable,
  input  logic [MISS_ENTRIES-1:0]               wake_fetchable,

  output logic [THREAD_SPACE-1:0]               demand_check_thread,
  output logic [SLOTS-1:0]                      demand_check_slot,
  input  logic                                  demand_fetchable,
  input  logic                                  demand_gen,
  output logic                                  demand_valid,
  output logic [THREAD_W-1:0]                   demand_thread,
  output logic [SLOT_W-1:0]                     demand_slot,
  output logic                                  demand_tag_gen,
  output logic [ADDR_W-1:0]                     demand_addr,
  output logic [BANK_W-1:0]                     demand_bank,

  input  logic                                  line_push,
  input  logic [WORD_W-1:0]                     line_word,
  input  logic [LINE_W-1:0]                     line_data,
  output logic                                  queue_space,

  input  logic                                  bist_active,
  input  logic                                  bist_ce,
  input  logic                                  bist_we,
  input  logic [MEM_ADDR_W-1:0]                 bist_addr,
  input  logic [LINE_W-1:0]                     bist_wdata,
  output logic [LINE_W-1:0]                     buffer_rdata,

  output logic                                  idle
);

  localparam int FREE_W = $clog2(MISS_ENTRIES + 1);

  // Register the reset for this port, to split its fan-out
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // Register the request at the port
  logic                  ready_q;
  logic                  port_valid;
  logic [THREAD_W-1:0]   port_thread;
  logic [RD_ADDR_W-1:0]  port_addr;
  logic [RD_TAG_W-1:0]   port_tag;
  logic [THREAD_SPACE-1:0] port_thread_select;
  logic [SLOTS-1:0]      port_slot_select;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= core_rd_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_thread <= core_rd_thread;
    port_addr <= core_rd_addr;
    port_tag <= core_rd_tag;
    port_thread_select <= THREAD_SPACE'(1) << core_rd_thread;
    port_slot_select <= SLOTS'(1) << core_rd_addr[RD_ADDR_W-1:1];
  end

  // Look up the tracker
  logic port_hit;
  logic port_miss;

  assign lookup_thread = port_thread_select;
  assign lookup_slot = port_slot_select;
  assign port_hit = port_valid && lookup_readable;
  assign port_miss = port_valid && !lookup_readable;

  // Keep misses until their lines arrive
  logic [MISS_ENTRIES-1:0]                 miss_valid;
  logic [MISS_ENTRIES-1:0]                 miss_woken;
  logic [MISS_ENTRIES-1:0]                 miss_need;
  logic [MISS_ENTRIES-1:0][THREAD_W-1:0]   miss_thread;
  logic [MISS_ENTRIES-1:0][RD_ADDR_W-1:0]  miss_addr;
  logic [MISS_ENTRIES-1:0][RD_TAG_W-1:0]   miss_tag;
  logic [MISS_ENTRIES-1:0][ADDR_W-1:0]     miss_line;
  logic [MISS_ENTRIES-1:0][BANK_W-1:0]     miss_bank;
  logic [MISS_ENTRIES-1:0][THREAD_SPACE-1:0] miss_thread_select;
  logic [MISS_ENTRIES-1:0][SLOTS-1:0]      miss_slot_select;

  // Decode each waiting read's thread and slot once, as it misses, so its
  // tracker lookups use one-hot selects
  assign wake_thread = miss_thread_select;
  assign wake_slot = miss_slot_select;

  // Pick the first free entry and the first woken entry
  logic [MISS_W-1:0] free_index;
  logic              replay_found;
  logic [MISS_W-1:0] replay_index;

  always_comb begin
    free_index = '0;
    replay_found = 1'b0;
    replay_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!miss_valid[entry]) begin
        free_index = MISS_W'(entry);
      end
      if (miss_valid[entry] && miss_woken[entry]) begin
        replay_found = 1'b1;
        replay_index = MISS_W'(entry);
      end
    end
  end

  // Form the line address of the port's read for a demand fetch
  logic [ADDR_W-1:0] port_line;

  assign handle_thread = port_thread;
  assign port_line = handle + ADDR_W'(port_addr[RD_ADDR_W-1:1]);

  // Give the cycle of a miss or of an empty port register to a woken read.
  // Hold woken reads while the write queue is full, which needs that cycle.
  logic queue_empty;
  logic queue_full;
  logic take_replay;

  assign take_replay = replay_found && !port_hit && !queue_full;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      miss_valid <= '0;
      miss_woken <= '0;
      miss_need <= '0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (port_miss && free_index == MISS_W'(entry)) begin
          miss_valid[entry] <= 1'b1;
        end else if (take_replay && replay_index == MISS_W'(entry)) begin
          miss_valid[entry] <= 1'b0;
        end
        miss_woken[entry] <= miss_valid[entry] && (miss_woken[entry] || wake_readable[entry]);
        miss_need[entry] <= miss_valid[entry] && !miss_woken[entry] && !wake_readable[entry]
                            && wake_fetchable[entry];
      end
    end
  end

  // Load every free entry with the port's read, so that the load enable
  // comes from a flop. A miss then makes the first free entry valid.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (!miss_valid[entry]) begin
        miss_thread[entry] <= port_thread;
        miss_addr[entry] <= port_addr;
        miss_tag[entry] <= port_tag;
        miss_line[entry] <= port_line;
        miss_bank[entry] <= bank_of(port_line);
        miss_thread_select[entry] <= port_thread_select;
        miss_slot_select[entry] <= port_slot_select;
      end
    end
  end

  // Check the demand candidate against the tracker as it is registered
  logic              need_found;
  logic [MISS_W-1:0] need_index;

  always_comb begin
    need_found = 1'b0;
    need_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (miss_need[entry]) begin
        need_found = 1'b1;
        need_index = MISS_W'(entry);
      end
    end
  end

  assign demand_check_thread = miss_thread_select[need_index];
  assign demand_check_slot = miss_slot_select[need_index];

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      demand_valid <= 1'b0;
    end else begin
      demand_valid <= need_found && demand_fetchable && !block;
    end
  end

  always_ff @(posedge clk) begin
    demand_thread <= miss_thread[need_index];
    demand_slot <= miss_addr[need_index][RD_ADDR_W-1:1];
    demand_tag_gen <= demand_gen;
    demand_addr <= miss_line[need_index];
    demand_bank <= miss_bank[need_index];
  end

  // Pass on a hit from the port, or else a woken read
  logic                 look_valid;
  logic [THREAD_W-1:0]  look_thread;
  logic [RD_ADDR_W-1:0] look_addr;
  logic [RD_TAG_W-1:0]  look_tag;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= port_hit || take_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (port_hit) begin
      look_thread <= port_thread;
      look_addr <= port_addr;
      look_tag <= port_tag;
    end else begin
      look_thread <= miss_thread[replay_index];
      look_addr <= miss_addr[replay_index];
      look_tag <= miss_tag[replay_index];
    end
  end

  // Queue returned and rebuilt lines
  logic                                 queue_match;
  logic                                 queue_match_entry;
  logic                                 queue_pop;
  logic                                 queue_head;
  logic [WORD_W-1:0]                    queue_head_word;
  logic [QUEUE_ENTRIES-1:0][LINE_W-1:0] queue_data;
  logic [WORD_W-1:0]                    look_word;

  assign look_word = {look_thread, look_addr[RD_ADDR_W-1:1]};

  pfe_write_queue u_queue (
    .clk         (clk),
    .rst_n       (port_rst_n),
    .scan_en     (scan_en),
    .push        (line_push),
    .push_word   (line_word),
    .push_data   (line_data),
    .match_word  (look_word),
    .match       (queue_match),
    .match_entry (queue_match_entry),
    .pop         (queue_pop),
    .head        (queue_head),
    .head_word   (queue_head_word),
    .data        (queue_data),
    .empty       (queue_empty),
    .full        (queue_full)
  );

  assign queue_space = !queue_full;

  // Address the memory. A read served from the queue leaves the memory free
  // for a queued write.
  logic memory_read;

  assign memory_read = look_valid && !queue_match;
  assign queue_pop = !memory_read && !queue_empty;

  logic                  mem_ce;
  logic                  mem_we;
  logic [MEM_ADDR_W-1:0] mem_addr;
  logic                  mem_write_entry;
  logic                  addr_valid;
  logic                  addr_forward;
  logic                  addr_forward_entry;
  logic                  addr_half;
  logic [RD_TAG_W-1:0]   addr_tag;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      addr_valid <= 1'b0;
    end else begin
      mem_ce <= memory_read || queue_pop;
      mem_we <= queue_pop;
      addr_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= queue_pop ? queue_head_word : look_word;
    mem_write_entry <= queue_head;
    addr_forward <= queue_match;
    addr_forward_entry <= queue_match_entry;
    addr_half <= look_addr[0];
    addr_tag <= look_tag;
  end

  // Place the local buffer
  logic [LINE_W-1:0] mem_rdata;

  pfe_sram u_buffer (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .ce          (mem_ce),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (queue_data[mem_write_entry]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (mem_rdata)
  );

  assign buffer_rdata = mem_rdata;

  // Align control with the macro output
  logic                read_valid;
  logic                read_forward;
  logic                read_half;
  logic [RD_TAG_W-1:0] read_tag;
  logic [RDATA_W-1:0]  read_forward_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= addr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_forward <= addr_forward;
    read_half <= addr_half;
    read_tag <= addr_tag;
    read_forward_data <= addr_half ? queue_data[addr_forward_entry][LINE_W-1:RDATA_W]
                                   : queue_data[addr_forward_entry][RDATA_W-1:0];
  end

  // Select the half line
  logic                select_valid;
  logic [RD_TAG_W-1:0] select_tag;
  logic [RDATA_W-1:0]  select_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_tag <= read_tag;
    if (read_forward) begin
      select_data <= read_forward_data;
    end else if (read_half) begin
      select_data <= mem_rdata[LINE_W-1:RDATA_W];
    end else begin
      select_data <= mem_rdata[RDATA_W-1:0];
    end
  end

  // Register the answer at the port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_rd_rvalid <= 1'b0;
    end else begin
      core_rd_rvalid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    core_rd_rdata <= select_data;
    core_rd_rtag <= select_tag;
  end

  // Drive ready. Keep a free miss entry for every read that may be accepted
  // before its lookup. Drop ready for one cycle to give a woken read or a
  // full write queue a free cycle, never for two cycles in a row.
  logic [FREE_W-1:0] free_count;
  logic [FREE_W-1:0] free_next;
  logic              woken_left;
  logic              want_gap;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      free_count = free_count + FREE_W'(!miss_valid[entry]);
    end
    free_next = free_count - FREE_W'(port_miss) + FREE_W'(take_replay);
    woken_left = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (miss_valid[entry] && miss_woken[entry]
          && !(take_replay && replay_index == MISS_W'(entry))) begin
        woken_left = 1'b1;
      end
    end
    want_gap = woken_left || (queue_full && !queue_pop);
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !block && free_next > FREE_W'(ready_q) && !(want_gap && ready_q);
    end
  end

  assign core_rd_ready = ready_q;

  // Flag an empty port
  assign idle = !port_valid && miss_valid == '0 && !look_valid && !addr_valid && !read_valid
                && !select_valid && !core_rd_rvalid && queue_empty;

endmodule
