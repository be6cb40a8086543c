// Template expander and template memory

module pfe_expander
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,
  input  logic                                     clear,

  input  logic                                     bist_active,
  input  logic                                     bist_ce,
  input  logic                                     bist_we,
  input  logic [MEM_ADDR_W-1:0]                    bist_addr,
  input  logic [LINE_W-1:0]                        bist_wdata,
  output logic [LINE_W-1:0]                        template_rdata,

  input  logic                                     dsp_valid,
  input  logic [CORE_W-1:0]                        dsp_core,
  input  logic [THREAD_W-1:0]                      dsp_thread,
  input  logic [ADDR_W-1:0]                        dsp_handle,
  input  logic [LEN_W-1:0]                         dsp_length,
  input  logic [CLASS_W-1:0]                       dsp_class,
  input  logic [OFFSET_W-1:0]                      dsp_l2,
  input  logic [OFFSET_W-1:0]                      dsp_l3,
  input  logic [OFFSET_W-1:0]                      dsp_l4,
  output logic                                     dsp_credit,

  output logic                                     packet_valid,
  output logic [CORE_W-1:0]                        packet_core,
  output logic [THREAD_W-1:0]                      packet_thread,
  output logic [ADDR_W-1:0]                        packet_handle,

  output logic [CORES_PER_PART-1:0]                core_ds_valid,
  output logic [CORES_PER_PART-1:0][THREAD_W-1:0]  core_ds_thread,
  output logic [CORES_PER_PART-1:0][ADDR_W-1:0]    core_ds_handle,
  output logic [CORES_PER_PART-1:0][LEN_W-1:0]     core_ds_length,
  output logic [CORES_PER_PART-1:0][CLASS_W-1:0]   core_ds_class,
  output logic [CORES_PER_PART-1:0][OFFSET_W-1:0]  core_ds_l2,
  output logic [CORES_PER_PART-1:0][OFFSET_W-1:0]  core_ds_l3,
  output logic [CORES_PER_PART-1:0][OFFSET_W-1:0]  core_ds_l4,

  input  logic                                     cfg_valid,
  input  logic                                     cfg_write,
  input  logic [CFG_ADDR_W-1:0]                    cfg_addr,
  input  logic [31:0]                              cfg_wdata,
  output logic                                     cfg_rvalid,
  output logic [31:0]                              cfg_rdata,

  output logic                                     cand_valid,
  output logic [CORE_W-1:0]                        cand_core,
  output logic [THREAD_W-1:0]                      cand_thread,
  output logic [SLOT_W-1:0]                        cand_slot,
  output logic [CORE_W-1:0]                        check_core,
  output logic [THREAD_SPACE-1:0]                  check_thread_select,
  output logic [SLOTS-1:0]                         check_slot_select,
  output logic [ADDR_W-1:0]                        cand_addr,
  output logic [BANK_W-1:0]                        cand_bank,
  input  logic                                     cand_done,

  input  logic [CORES_PER_PART-1:0]                release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]  release_thread,

  output logic                                     idle
);

  localparam int QUEUE_W = $clog2(DSP_CREDITS);
  localparam int RANGES = 8;
  localparam int WORD_INDEX_W = 3;
  localparam int POS_W = 12;

  // Register dispatches at the pins
  logic                 in_valid;
  logic [CORE_W-1:0]    in_core;
  logic [THREAD_W-1:0]  in_thread;
  logic [ADDR_W-1:0]    in_handle;
  logic [LEN_W-1:0]     in_length;
  logic [CLASS_W-1:0]   in_class;
  logic [OFFSET_W-1:0]  in_l2;
  logic [OFFSET_W-1:0]  in_l3;
  logic [OFFSET_W-1:0]  in_l4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_core <= dsp_core;
    in_thread <= dsp_thread;
    in_handle <= dsp_handle;
    in_length <= dsp_length;
    in_class <= dsp_class;
    in_l2 <= dsp_l2;
    in_l3 <= dsp_l3;
    in_l4 <= dsp_l4;
  end

  // Record the packet for the thread and tell the core
  assign packet_valid = in_valid;
  assign packet_core = in_core;
  assign packet_thread = in_thread;
  assign packet_handle = in_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ds_valid <= '0;
    end else begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        core_ds_valid[core] <= in_valid && in_core == CORE_W'(core);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      core_ds_thread[core] <= in_thread;
      core_ds_handle[core] <= in_handle;
      core_ds_length[core] <= in_length;
      core_ds_class[core] <= in_class;
      core_ds_l2[core] <= in_l2;
      core_ds_l3[core] <= in_l3;
      core_ds_l4[core] <= in_l4;
    end
  end

  // Queue dispatches, one entry per dispatch credit
  logic [DSP_CREDITS-1:0]                 entry_valid;
  logic [DSP_CREDITS-1:0]                 entry_sent;
  logic [DSP_CREDITS-1:0]                 entry_ready;
  logic [DSP_CREDITS-1:0]                 entry_killed;
  logic [DSP_CREDITS-1:0][SLOTS-1:0]      entry_mask;
  logic [DSP_CREDITS-1:0][CORE_W-1:0]     entry_core;
  logic [DSP_CREDITS-1:0][THREAD_W-1:0]   entry_thread;
  logic [DSP_CREDITS-1:0][ADDR_W-1:0]     entry_handle;
  logic [DSP_CREDITS-1:0][CLASS_W-1:0]    entry_class;
  logic [DSP_CREDITS-1:0][OFFSET_W-1:0]   entry_l2;
  logic [DSP_CREDITS-1:0][OFFSET_W-1:0]   entry_l3;
  logic [DSP_CREDITS-1:0][OFFSET_W-1:0]   entry_l4;
  logic [QUEUE_W-1:0]                     head;
  logic [QUEUE_W-1:0]                     tail;
  logic [QUEUE_W-1:0]                     next_send;

  // Register the configuration access. The top has one access outstanding,
  // so the fields stay until its response.
  logic                    cfg_pending;
  logic                    cfg_is_write;
  logic [CLASS_W-1:0]      cfg_class;
  logic [WORD_INDEX_W-1:0] cfg_word;
  logic [31:0]             cfg_data;
  logic                    cfg_memory;
  logic                    send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else begin
      cfg_pending <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_is_write <= cfg_write;
      cfg_class <= cfg_addr[CFG_ADDR_W-1:WORD_INDEX_W];
      cfg_word <= cfg_addr[WORD_INDEX_W-1:0];
      cfg_data <= cfg_wdata;
    end
  end

  // Stage words 0 to 6 until word 7 commits the whole template
  logic [RANGES-2:0][31:0] staging;
  logic                    commit;

  assign commit = cfg_pending && cfg_is_write && cfg_word == WORD_INDEX_W'(RANGES - 1);
  assign cfg_memory = cfg_pending && (!cfg_is_write || commit);

  always_ff @(posedge clk) begin
    if (cfg_pending && cfg_is_write && !commit) begin
      staging[cfg_word] <= cfg_data;
    end
  end

  // Track valid classes
  logic [CLASSES-1:0] class_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      class_valid <= '0;
    end else if (commit) begin
      class_valid[cfg_class] <= 1'b1;
    end
  end

  // Give the template memory to configuration first, then to the oldest
  // dispatch that has not read its template
  assign send = !cfg_memory && entry_valid[next_send] && !entry_sent[next_send];

  logic                    mem_ce;
  logic                    mem_we;
  logic [MEM_ADDR_W-1:0]   mem_addr;
  logic                    access_valid;
  logic                    access_cfg;
  logic                    access_class_valid;
  logic [QUEUE_W-1:0]      access_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      access_valid <= 1'b0;
      access_cfg <= 1'b0;
    end else begin
      mem_ce <= cfg_memory || send;
      mem_we <= commit;
      access_valid <= send;
      access_cfg <= cfg_memory && !commit;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= cfg_memory ? cfg_class : entry_class[next_send];
    access_class_valid <= class_valid[entry_class[next_send]];
    access_entry <= next_send;
  end

  logic [LINE_W-1:0] mem_rdata;

  pfe_sram u_template (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .ce          (mem_ce),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       ({cfg_data, staging}),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (mem_rdata)
  );

  assign template_rdata = mem_rdata;

  // Align control with the macro output
  logic                read_valid;
  logic                read_cfg;
  logic                read_class_valid;
  logic [QUEUE_W-1:0]  read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cfg <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_cfg <= access_cfg;
    end
  end

  always_ff @(posedge clk) begin
    read_class_valid <= access_class_valid;
    read_entry <= access_entry;
  end

  // Register the template word
  logic                template_valid;
  logic                template_cfg;
  logic                template_class_valid;
  logic [QUEUE_W-1:0]  template_entry;
  logic [LINE_W-1:0]   template_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
      template_cfg <= 1'b0;
    end else begin
      template_valid <= read_valid;
      template_cfg <= read_cfg;
    end
  end

  always_ff @(posedge clk) begin
    template_class_valid <= read_class_valid;
    template_entry <= read_entry;
    template_word <= mem_rdata;
  end

  // Answer the configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= (cfg_pending && cfg_is_write) || template_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (template_cfg) begin
      cfg_rdata <= template_word[32*cfg_word +: 32];
    end
  end

  // Bound each range in window bytes
  logic                          bound_valid;
  logic [QUEUE_W-1:0]            bound_entry;
  logic [RANGES-1:0]             bound_enabled;
  logic [RANGES-1:0][POS_W-1:0]  bound_low;
  logic [RANGES-1:0][POS_W-1:0]  bound_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= template_valid;
    end
  end

  always_ff @(posedge clk) begin
    bound_entry <= template_entry;
    for (int range = 0; range < RANGES; range++) begin
      logic [31:0]         field;
      logic [OFFSET_W-1:0] base;
      logic [POS_W-1:0]    low;
      field = template_word[32*range +: 32];
      case (field[30:29])
        BASE_L2: base = entry_l2[template_entry];
        BASE_L3: base = entry_l3[template_entry];
        BASE_L4: base = entry_l4[template_entry];
        default: base = '0;
      endcase
      low = POS_W'(base) + POS_W'($signed(field[28:19]));
      bound_enabled[range] <= template_class_valid && field[31] && field[18:10] != '0;
      bound_low[range] <= low;
      bound_high[range] <= low + POS_W'(field[18:10]) - 1'b1;
    end
  end

  // Mark the window lines that the ranges touch
  logic [SLOTS-1:0] touched;

  always_comb begin
    touched = '0;
    for (int range = 0; range < RANGES; range++) begin
      logic signed [POS_W-1:0] low;
      logic signed [POS_W-1:0] high;
      logic [SLOT_W-1:0]       first;
      logic [SLOT_W-1:0]       last;
      low = $signed(bound_low[range]);
      high = $signed(bound_high[range]);
      first = low < 0 ? '0 : low[SLOT_W+4:5];
      last = high > 12'sd255 ? SLOT_W'(SLOTS - 1) : high[SLOT_W+4:5];
      if (bound_enabled[range] && high >= 0 && low <= 12'sd255) begin
        for (int line = 0; line < SLOTS; line++) begin
          if (SLOT_W'(line) >= first && SLOT_W'(line) <= last) begin
            touched[line] = 1'b1;
          end
        end
      end
    end
  end

  // Offer the head dispatch's lines in slot order, through two stages. The
  // tracker check of the offered line is made on the line that will be in
  // the second stage at the next edge, so each line can go out in the cycle
  // after it reaches that stage.
  logic [SLOTS-1:0]  head_lines;
  logic              head_done;
  logic [SLOT_W-1:0] head_next;
  logic [ADDR_W-1:0] head_line;

  assign head_lines = entry_killed[head] ? '0 : entry_mask[head];
  assign head_done = entry_valid[head] && entry_ready[head] && head_lines == '0;

  always_comb begin
    head_next = '0;
    for (int line = SLOTS - 1; line >= 0; line--) begin
      if (head_lines[line]) begin
        head_next = SLOT_W'(line);
      end
    end
    head_line = entry_handle[head] + ADDR_W'(head_next);
  end

  logic [THREAD_SPACE-1:0] cand_thread_select;
  logic [SLOTS-1:0]        cand_slot_select;

  // Take the next line from the head dispatch
  logic                    next_valid;
  logic [CORE_W-1:0]       next_core;
  logic [THREAD_W-1:0]     next_thread;
  logic [SLOT_W-1:0]       next_slot;
  logic [THREAD_SPACE-1:0] next_thread_select;
  logic [SLOTS-1:0]        next_slot_select;
  logic [ADDR_W-1:0]       next_addr;
  logic [BANK_W-1:0]       next_bank;
  logic                    next_killed;
  logic                    next_move;
  logic                    next_load;
  logic                    cand_killed;
  logic                    cand_free;

  assign next_killed = next_valid && release_valid[next_core] && release_thread[next_core] == next_thread;
  assign cand_killed = cand_valid && release_valid[cand_core] && release_thread[cand_core] == cand_thread;
  assign cand_free = !cand_valid || cand_done || cand_killed;
  assign next_move = next_valid && !next_killed && cand_free;
  assign next_load = entry_valid[head] && entry_ready[head] && head_lines != '0
                     && (!next_valid || next_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (next_move || next_killed) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_core <= entry_core[head];
      next_thread <= entry_thread[head];
      next_slot <= head_next;
      next_thread_select <= THREAD_SPACE'(1) << entry_thread[head];
      next_slot_select <= SLOTS'(1) << head_next;
      next_addr <= head_line;
      next_bank <= bank_of(head_line);
    end
  end

  // Offer the line to the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (next_move) begin
      cand_valid <= 1'b1;
    end else if (cand_done || cand_killed) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_move) begin
      cand_core <= next_core;
      cand_thread <= next_thread;
      cand_slot <= next_slot;
      cand_thread_select <= next_thread_select;
      cand_slot_select <= next_slot_select;
      cand_addr <= next_addr;
      cand_bank <= next_bank;
    end
  end

  // Check the line that the second stage will hold at the next edge
  assign check_core = next_move ? next_core : cand_core;
  assign check_thread_select = next_move ? next_thread_select : cand_thread_select;
  assign check_slot_select = next_move ? next_slot_select : cand_slot_select;

  // Update the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_ready <= '0;
      entry_killed <= '0;
      head <= '0;
      tail <= '0;
      next_send <= '0;
    end else begin
      for (int entry = 0; entry < DSP_CREDITS; entry++) begin
        if (in_valid && tail == QUEUE_W'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_sent[entry] <= 1'b0;
          entry_ready[entry] <= 1'b0;
          entry_killed[entry] <= 1'b0;
        end else begin
          if (head_done && head == QUEUE_W'(entry)) begin
            entry_valid[entry] <= 1'b0;
          end
          if (send && next_send == QUEUE_W'(entry)) begin
            entry_sent[entry] <= 1'b1;
          end
          if (bound_valid && bound_entry == QUEUE_W'(entry)) begin
            entry_ready[entry] <= 1'b1;
          end
          if (release_valid[entry_core[entry]]
              && release_thread[entry_core[entry]] == entry_thread[entry]) begin
            entry_killed[entry] <= 1'b1;
          end
        end
      end
      if (in_valid) begin
        tail <= tail == QUEUE_W'(DSP_CREDITS - 1) ? '0 : tail + 1'b1;
      end
      if (head_done) begin
        head <= head == QUEUE_W'(DSP_CREDITS - 1) ? '0 : head + 1'b1;
      end
      if (send) begin
        next_send <= next_send == QUEUE_W'(DSP_CREDITS - 1) ? '0 : next_send + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DSP_CREDITS; entry++) begin
      if (in_valid && tail == QUEUE_W'(entry)) begin
        entry_core[entry] <= in_core;
        entry_thread[entry] <= in_thread;
        entry_handle[entry] <= in_handle;
        entry_class[entry] <= in_class;
        entry_l2[entry] <= in_l2;
        entry_l3[entry] <= in_l3;
        entry_l4[entry] <= in_l4;
      end else if (bound_valid && bound_entry == QUEUE_W'(entry)) begin
        entry_mask[entry] <= touched;
      end else if (next_load && head == QUEUE_W'(entry)) begin
        entry_mask[entry][head_next] <= 1'b0;
      end
    end
  end

  // Return one credit for each entry freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_credit <= 1'b0;
    end else begin
      dsp_credit <= head_done;
    end
  end

  assign idle = entry_valid == '0 && !in_valid && !next_valid && !cand_valid && !cfg_pending
                && !access_valid && !read_valid && !template_valid && !bound_valid
                && !access_cfg && !read_cfg && !template_cfg;

endmodule
