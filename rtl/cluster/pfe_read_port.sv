// Core read port with its local buffer

module pfe_read_port
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic                                      scan_en,
  input  logic                                      block,

  input  logic                                      core_rd_valid,
  output logic                                      core_rd_ready,
  input  logic [THREAD_W-1:0]                       core_rd_thread,
  input  logic [RD_ADDR_W-1:0]                      core_rd_addr,
  input  logic [RD_TAG_W-1:0]                       core_rd_tag,
  output logic                                      core_rd_rvalid,
  output logic [RDATA_W-1:0]                        core_rd_rdata,
  output logic [RD_TAG_W-1:0]                       core_rd_rtag,

  output logic [THREAD_SPACE-1:0]                   lookup_thread,
  output logic [SLOTS-1:0]                          lookup_slot,
  input  logic                                      lookup_readable,
  output logic [THREAD_SPACE-1:0]                   handle_thread,
  input  logic [ADDR_W-1:0]                         handle,
  input  logic [UPPER_W-1:0]                        handle_upper,

  output logic [MISS_ENTRIES-1:0][THREAD_SPACE-1:0] wake_thread,
  output logic [MISS_ENTRIES-1:0][SLOTS-1:0]        wake_slot,
  input  logic [MISS_ENTRIES-1:0]                   wake_readable,
  input  logic [MISS_ENTRIES-1:0]                   wake_fetchable,

  output logic [THREAD_SPACE-1:0]                   demand_check_thread,
  output logic [SLOTS-1:0]                          demand_check_slot,
  input  logic                                      demand_fetchable,
  input  logic                                      demand_gen,
  output logic                                      demand_valid,
  output logic [THREAD_W-1:0]                       demand_thread,
  output logic [SLOT_W-1:0]                         demand_slot,
  output logic [THREAD_SPACE-1:0]                   demand_thread_select,
  output logic [SLOTS-1:0]                          demand_slot_select,
  output logic                                      demand_tag_gen,
  output logic [ADDR_W-1:0]                         demand_addr,
  output logic [BANKS-1:0]                          demand_bank,

  input  logic                                      issue_valid,
  input  logic [THREAD_SPACE-1:0]                   issue_thread,
  input  logic [SLOTS-1:0]                          issue_slot,
  input  logic                                      release_valid,
  input  logic [THREAD_SPACE-1:0]                   release_thread,

  input  logic                                      line_push,
  input  logic [WORD_W-1:0]                         line_word,
  input  logic [LINE_W-1:0]                         line_data,
  output logic                                      queue_space,

  input  logic                                      bist_active,
  input  logic                                      bist_ce,
  input  logic                                      bist_we,
  input  logic [MEM_ADDR_W-1:0]                     bist_addr,
  input  logic [LINE_W-1:0]                         bist_wdata,
  output logic [LINE_W-1:0]                         buffer_rdata,

  output logic                                      idle
);

  localparam int FREE_W = $clog2(MISS_ENTRIES + 1);

  // Register the reset for this port, to split its fan-out
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // Register the request at the port
  logic                    ready_q;
  logic                    port_valid;
  logic [THREAD_W-1:0]     port_thread;
  logic [RD_ADDR_W-1:0]    port_addr;
  logic [RD_TAG_W-1:0]     port_tag;
  logic [THREAD_SPACE-1:0] port_thread_select;
  logic [SLOTS-1:0]        port_slot_select;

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

  // Look up the tracker. The answer comes late in the cycle, so every
  // register that depends on it is computed both ways and selected last.
  logic port_hit;

  assign lookup_thread = port_thread_select;
  assign lookup_slot = port_slot_select;
  assign port_hit = port_valid && lookup_readable;

  // Keep misses until their lines arrive
  logic [MISS_ENTRIES-1:0]                   miss_valid;
  logic [MISS_ENTRIES-1:0]                   miss_woken;
  logic [MISS_ENTRIES-1:0]                   need_check_select;
  logic [MISS_ENTRIES-1:0]                   need_data_select;
  logic [MISS_ENTRIES-1:0][THREAD_W-1:0]     miss_thread;
  logic [MISS_ENTRIES-1:0][RD_ADDR_W-1:0]    miss_addr;
  logic [MISS_ENTRIES-1:0][RD_TAG_W-1:0]     miss_tag;
  logic [MISS_ENTRIES-1:0][ADDR_W-1:0]       miss_handle;
  logic [MISS_ENTRIES-1:0][UPPER_W-1:0]      miss_upper;
  logic [MISS_ENTRIES-1:0][ADDR_W-1:0]       miss_line;
  logic [MISS_ENTRIES-1:0][BANKS-1:0]        miss_bank;
  logic [MISS_ENTRIES-1:0][THREAD_SPACE-1:0] miss_thread_select;
  logic [MISS_ENTRIES-1:0][SLOTS-1:0]        miss_slot_select;

  // Decode each waiting read's thread and slot once, as it misses, so its
  // tracker lookups use one-hot selects
  assign wake_thread = miss_thread_select;
  assign wake_slot = miss_slot_select;

  // Order the woken entries by the cycle of their wake-up, with one bit for
  // each pair of entries, set when the lower entry woke first or in the same
  // cycle. A pair bit is read only while both entries are woken.
  localparam int PAIRS = MISS_ENTRIES * (MISS_ENTRIES - 1) / 2;

  function automatic int pair_of(input int low, input int high);
    return low * (2 * MISS_ENTRIES - low - 1) / 2 + high - low - 1;
  endfunction

  logic [MISS_ENTRIES-1:0] woken;
  logic [MISS_ENTRIES-1:0] waking;
  logic [PAIRS-1:0]        low_first;

  assign woken = miss_valid & miss_woken;
  assign waking = miss_valid & ~miss_woken & wake_readable;

  always_ff @(posedge clk) begin
    for (int low = 0; low < MISS_ENTRIES; low++) begin
      for (int high = low + 1; high < MISS_ENTRIES; high++) begin
        if (waking[high]) begin
          low_first[pair_of(low, high)] <= woken[low] || waking[low];
        end else if (waking[low]) begin
          low_first[pair_of(low, high)] <= !woken[high];
        end
      end
    end
  end

  // Pick the first free entry and the oldest woken entry
  logic [MISS_ENTRIES-1:0] free_select;
  logic                    replay_found;
  logic [MISS_ENTRIES-1:0] replay_select;
  logic [MISS_W-1:0]       replay_index;
  logic [FREE_W-1:0]       free_count;
  logic                    woken_any;
  logic                    woken_many;

  always_comb begin
    free_select = '0;
    replay_select = '0;
    replay_index = '0;
    free_count = '0;
    woken_any = 1'b0;
    woken_many = 1'b0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!miss_valid[entry]) begin
        free_select = MISS_ENTRIES'(1) << entry;
      end
    end
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      logic overtaken;
      overtaken = 1'b0;
      for (int other = 0; other < MISS_ENTRIES; other++) begin
        if (other < entry) begin
          overtaken = overtaken || (woken[other] && low_first[pair_of(other, entry)]);
        end else if (other > entry) begin
          overtaken = overtaken || (woken[other] && !low_first[pair_of(entry, other)]);
        end
      end
      replay_select[entry] = woken[entry] && !overtaken;
      replay_index = replay_index | (replay_select[entry] ? MISS_W'(entry) : '0);
    end
    replay_found = woken != '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      free_count = free_count + FREE_W'(!miss_valid[entry]);
      woken_many = woken_many || (woken_any && woken[entry]);
      woken_any = woken_any || woken[entry];
    end
  end

  // Give the cycle of a miss or of an empty port register to a woken read.
  // Hold woken reads while the write queue is full, which needs that cycle.
  logic queue_empty;
  logic queue_full;
  logic replay_ok;
  logic take_if_hit;

  assign replay_ok = replay_found && !queue_full;
  assign take_if_hit = replay_ok && !port_valid;

  // Choose the entry that needs a demand fetch, one cycle ahead, in two
  // copies of the select to split its fan-out. An entry asks for a fetch
  // from its second cycle on, once its line address is formed.
  logic [MISS_ENTRIES-1:0] miss_settled;
  logic [MISS_ENTRIES-1:0] need_next;

  always_comb begin
    need_next = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (miss_valid[entry] && miss_settled[entry] && !miss_woken[entry] && !wake_readable[entry]
          && wake_fetchable[entry]) begin
        need_next = MISS_ENTRIES'(1) << entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      miss_valid <= '0;
      miss_settled <= '0;
      miss_woken <= '0;
      need_check_select <= '0;
      need_data_select <= '0;
    end else begin
      miss_settled <= miss_valid;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        logic if_hit;
        logic if_miss;
        if_hit = miss_valid[entry] && !(take_if_hit && replay_select[entry]);
        if_miss = (port_valid && free_select[entry])
                  || (miss_valid[entry] && !(replay_ok && replay_select[entry]));
        miss_valid[entry] <= lookup_readable ? if_hit : if_miss;
        miss_woken[entry] <= miss_valid[entry] && (miss_woken[entry] || wake_readable[entry]);
      end
      need_check_select <= need_next;
      need_data_select <= need_next;
    end
  end

  // Load every free entry with the port's read, through a clock gate per
  // entry, so that the load enable comes from a flop and fans out to the
  // gate alone. A miss then makes the first free entry valid.
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_miss
    logic                    gated_clk;
    logic [THREAD_W-1:0]     thread;
    logic [RD_ADDR_W-1:0]    addr;
    logic [RD_TAG_W-1:0]     tag;
    logic [ADDR_W-1:0]       line_handle;
    logic [UPPER_W-1:0]      upper;
    logic [THREAD_SPACE-1:0] thread_select;
    logic [SLOTS-1:0]        slot_select;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (!miss_valid[entry]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      thread <= port_thread;
      addr <= port_addr;
      tag <= port_tag;
      line_handle <= handle;
      upper <= handle_upper;
      thread_select <= port_thread_select;
      slot_select <= port_slot_select;
    end

    assign miss_thread[entry] = thread;
    assign miss_addr[entry] = addr;
    assign miss_tag[entry] = tag;
    assign miss_handle[entry] = line_handle;
    assign miss_upper[entry] = upper;
    assign miss_thread_select[entry] = thread_select;
    assign miss_slot_select[entry] = slot_select;
  end

  assign handle_thread = port_thread_select;

  // Form each entry's line address in two steps, low half and then high
  // half, and its bank, so that no long carry chain ends in one cycle. The
  // first demand fetch of an entry comes three cycles after its miss, when
  // both steps are done.
  localparam int LOW_W = ADDR_W / 2;

  logic [MISS_ENTRIES-1:0][LOW_W-1:0] miss_line_low;
  logic [MISS_ENTRIES-1:0]            miss_carry;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      logic [SLOT_W-1:0] slot;
      slot = miss_addr[entry][RD_ADDR_W-1:1];
      {miss_carry[entry], miss_line_low[entry]} <= {1'b0, miss_handle[entry][LOW_W-1:0]} + (LOW_W+1)'(slot);
      miss_line[entry] <= {miss_handle[entry][ADDR_W-1:LOW_W] + (ADDR_W-LOW_W)'(miss_carry[entry]),
                           miss_line_low[entry]};
      miss_bank[entry] <= bank_near(miss_handle[entry][BANK_W-1:0], slot, miss_upper[entry]);
    end
  end

  // Check the demand candidate against the tracker as it is registered.
  // Drop it if a fetch of its slot was granted two cycles ago or its thread
  // is released now, since the tracker check cannot see either yet. The
  // request arbiter compares the grant of the last cycle itself.
  logic need_found;
  logic need_recent;

  always_comb begin
    need_found = need_check_select != '0;
    demand_check_thread = '0;
    demand_check_slot = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (need_check_select[entry]) begin
        demand_check_thread = demand_check_thread | miss_thread_select[entry];
        demand_check_slot = demand_check_slot | miss_slot_select[entry];
      end
    end
    need_recent = (issue_valid && (issue_thread & demand_check_thread) != '0
                   && (issue_slot & demand_check_slot) != '0)
                  || (release_valid && (release_thread & demand_check_thread) != '0);
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      demand_valid <= 1'b0;
    end else begin
      demand_valid <= need_found && demand_fetchable && !block && !need_recent;
    end
  end

  always_ff @(posedge clk) begin
    logic [THREAD_W-1:0] thread;
    logic [SLOT_W-1:0]   slot;
    logic [ADDR_W-1:0]   line;
    logic [BANKS-1:0]    bank;
    thread = '0;
    slot = '0;
    line = '0;
    bank = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (need_data_select[entry]) begin
        thread = thread | miss_thread[entry];
        slot = slot | miss_addr[entry][RD_ADDR_W-1:1];
        line = line | miss_line[entry];
        bank = bank | miss_bank[entry];
      end
    end
    demand_thread <= thread;
    demand_slot <= slot;
    demand_addr <= line;
    demand_bank <= bank;
    demand_thread_select <= demand_check_thread;
    demand_slot_select <= demand_check_slot;
    demand_tag_gen <= demand_gen;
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
      look_valid <= lookup_readable ? port_valid || replay_ok : replay_ok;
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

  // Register each select of the wide data paths one-hot, so that it drives
  // its multiplexer straight from a flop. The write select is kept in two
  // copies, one for each half of the line.
  localparam int HALVES = 2;

  logic                                   mem_ce;
  logic                                   mem_we;
  logic [MEM_ADDR_W-1:0]                  mem_addr;
  logic [HALVES-1:0][QUEUE_ENTRIES-1:0]   write_pick;
  logic                                   addr_valid;
  logic                                   addr_forward;
  logic                                   addr_half;
  logic [3:0]                             forward_pick;
  logic [RD_TAG_W-1:0]                    addr_tag;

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
    write_pick <= {HALVES{queue_head, !queue_head}};
    addr_forward <= queue_match;
    addr_half <= look_addr[0];
    forward_pick <= {queue_match_entry && look_addr[0], queue_match_entry && !look_addr[0],
                     !queue_match_entry && look_addr[0], !queue_match_entry && !look_addr[0]};
    addr_tag <= look_tag;
  end

  // Place the local buffer
  logic [LINE_W-1:0] mem_rdata;
  logic [LINE_W-1:0] mem_wdata;

  always_comb begin
    for (int half = 0; half < HALVES; half++) begin
      mem_wdata[half*RDATA_W +: RDATA_W] =
        (queue_data[0][half*RDATA_W +: RDATA_W] & {RDATA_W{write_pick[half][0]}})
        | (queue_data[1][half*RDATA_W +: RDATA_W] & {RDATA_W{write_pick[half][1]}});
    end
  end

  pfe_sram u_buffer (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .ce          (mem_ce),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (mem_rdata)
  );

  assign buffer_rdata = mem_rdata;

  // Align control with the macro output
  logic                read_valid;
  logic [2:0]          read_pick;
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
    read_pick <= {addr_forward, !addr_forward && addr_half, !addr_forward && !addr_half};
    read_tag <= addr_tag;
    read_forward_data <= (queue_data[0][RDATA_W-1:0] & {RDATA_W{forward_pick[0]}})
                         | (queue_data[0][LINE_W-1:RDATA_W] & {RDATA_W{forward_pick[1]}})
                         | (queue_data[1][RDATA_W-1:0] & {RDATA_W{forward_pick[2]}})
                         | (queue_data[1][LINE_W-1:RDATA_W] & {RDATA_W{forward_pick[3]}});
  end

  // Select the half line into the answer register at the port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_rd_rvalid <= 1'b0;
    end else begin
      core_rd_rvalid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    core_rd_rtag <= read_tag;
    core_rd_rdata <= (mem_rdata[RDATA_W-1:0] & {RDATA_W{read_pick[0]}})
                     | (mem_rdata[LINE_W-1:RDATA_W] & {RDATA_W{read_pick[1]}})
                     | (read_forward_data & {RDATA_W{read_pick[2]}});
  end

  // Drive ready. Keep a free miss entry for every read that may be accepted
  // before its lookup. Drop ready for one cycle to give a woken read or a
  // full write queue a free cycle, never for two cycles in a row. Each case
  // of the port's lookup is formed from flops and chosen by the lookup.
  logic [FREE_W-1:0] free_if_hit;
  logic [FREE_W-1:0] free_if_miss;
  logic              woken_if_hit;
  logic              woken_if_miss;
  logic              queue_busy;
  logic              ready_if_hit;
  logic              ready_if_miss;

  always_comb begin
    free_if_hit = free_count + FREE_W'(take_if_hit);
    free_if_miss = free_count - FREE_W'(port_valid) + FREE_W'(replay_ok);
    woken_if_hit = take_if_hit ? woken_many : woken_any;
    woken_if_miss = replay_ok ? woken_many : woken_any;
    queue_busy = queue_full && !queue_pop;
    ready_if_hit = !block && free_if_hit > FREE_W'(ready_q) && !((woken_if_hit || queue_busy) && ready_q);
    ready_if_miss = !block && free_if_miss > FREE_W'(ready_q) && !((woken_if_miss || queue_busy) && ready_q);
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lookup_readable ? ready_if_hit : ready_if_miss;
    end
  end

  assign core_rd_ready = ready_q;

  // Flag an empty port
  assign idle = !port_valid && miss_valid == '0 && !look_valid && !addr_valid && !read_valid
                && !core_rd_rvalid && queue_empty;

endmodule
