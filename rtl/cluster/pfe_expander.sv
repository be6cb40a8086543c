// Template expander and template memory

module pfe_expander
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        scan_en,
  input  logic                                        clear,

  input  logic                                        bist_active,
  input  logic                                        bist_ce,
  input  logic                                        bist_we,
  input  logic [MEM_ADDR_W-1:0]                       bist_addr,
  input  logic [LINE_W-1:0]                           bist_wdata,
  output logic [LINE_W-1:0]                           template_rdata,

  input  logic                                        dsp_valid,
  input  logic [CORE_W-1:0]                           dsp_core,
  input  logic [THREAD_W-1:0]                         dsp_thread,
  input  logic [ADDR_W-1:0]                           dsp_handle,
  input  logic [LEN_W-1:0]                            dsp_length,
  input  logic [CLASS_W-1:0]                          dsp_class,
  input  logic [OFFSET_W-1:0]                         dsp_l2,
  input  logic [OFFSET_W-1:0]                         dsp_l3,
  input  logic [OFFSET_W-1:0]                         dsp_l4,
  output logic                                        dsp_credit,

  output logic                                        packet_valid,
  output logic [CORES_PER_PART-1:0]                   packet_core,
  output logic [THREAD_SPACE-1:0]                     packet_thread,
  output logic [ADDR_W-1:0]                           packet_handle,
  output logic [UPPER_W-1:0]                          packet_upper,

  output logic [CORES_PER_PART-1:0]                   core_ds_valid,
  output logic [CORES_PER_PART-1:0][THREAD_W-1:0]     core_ds_thread,
  output logic [CORES_PER_PART-1:0][ADDR_W-1:0]       core_ds_handle,
  output logic [CORES_PER_PART-1:0][LEN_W-1:0]        core_ds_length,
  output logic [CORES_PER_PART-1:0][CLASS_W-1:0]      core_ds_class,
  output logic [CORES_PER_PART-1:0][OFFSET_W-1:0]     core_ds_l2,
  output logic [CORES_PER_PART-1:0][OFFSET_W-1:0]     core_ds_l3,
  output logic [CORES_PER_PART-1:0][OFFSET_W-1:0]     core_ds_l4,

  input  logic                                        cfg_valid,
  input  logic                                        cfg_write,
  input  logic [CFG_ADDR_W-1:0]                       cfg_addr,
  input  logic [31:0]                                 cfg_wdata,
  output logic                                        cfg_rvalid,
  output logic [31:0]                                 cfg_rdata,

  output logic                                        cand_valid,
  output logic [CORE_W-1:0]                           cand_core,
  output logic [CORES_PER_PART-1:0]                   cand_core_select,
  output logic [THREAD_W-1:0]                         cand_thread,
  output logic [THREAD_SPACE-1:0]                     cand_thread_select,
  output logic [SLOT_W-1:0]                           cand_slot,
  output logic [SLOTS-1:0]                            cand_slot_select,
  output logic [ADDR_W-1:0]                           cand_addr,
  output logic [BANKS-1:0]                            cand_bank,
  output logic                                        cand_fetchable,
  output logic                                        cand_wait,
  output logic                                        cand_gen,
  input  logic                                        cand_done,

  output logic [1:0][THREAD_SPACE-1:0]                check_thread,
  output logic [1:0][SLOTS-1:0]                       check_slot,
  input  logic [CORES_PER_PART-1:0][1:0]              check_fetchable,
  input  logic [CORES_PER_PART-1:0][1:0]              check_wait,
  input  logic [CORES_PER_PART-1:0][1:0]              check_gen,

  input  logic [CORES_PER_PART-1:0]                   issue_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] issue_thread,
  input  logic [CORES_PER_PART-1:0][SLOTS-1:0]        issue_slot,

  input  logic [CORES_PER_PART-1:0]                   release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] release_select,

  output logic                                        idle
);

  localparam int RANGES = 8;
  localparam int WORD_INDEX_W = 3;
  localparam int POS_W = 12;

  // Register the reset for the expander, to split its fan-out
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Register dispatches at the pins
  logic                      in_valid;
  logic [CORE_W-1:0]         in_core;
  logic [CORES_PER_PART-1:0] in_core_select;
  logic [THREAD_W-1:0]       in_thread;
  logic [THREAD_SPACE-1:0]   in_thread_select;
  logic [ADDR_W-1:0]         in_handle;
  logic [LEN_W-1:0]          in_length;
  logic [CLASS_W-1:0]        in_class;
  logic [OFFSET_W-1:0]       in_l2;
  logic [OFFSET_W-1:0]       in_l3;
  logic [OFFSET_W-1:0]       in_l4;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_core <= dsp_core;
    in_core_select <= CORES_PER_PART'(1) << dsp_core;
    in_thread <= dsp_thread;
    in_thread_select <= THREAD_SPACE'(1) << dsp_thread;
    in_handle <= dsp_handle;
    in_length <= dsp_length;
    in_class <= dsp_class;
    in_l2 <= dsp_l2;
    in_l3 <= dsp_l3;
    in_l4 <= dsp_l4;
  end

  // Record the packet for the thread and tell the core
  assign packet_valid = in_valid;
  assign packet_core = in_core_select;
  assign packet_thread = in_thread_select;
  assign packet_handle = in_handle;
  assign packet_upper = bank_upper(in_handle);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      core_ds_valid <= '0;
    end else begin
      core_ds_valid <= {CORES_PER_PART{in_valid}} & in_core_select;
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

  // Queue dispatches, one entry per dispatch credit. Head, tail and the
  // next template read are one-hot pointers, and the head is kept twice, for
  // the control and for the data of its entry.
  logic [DSP_CREDITS-1:0]                     entry_valid;
  logic [DSP_CREDITS-1:0]                     entry_ready;
  logic [DSP_CREDITS-1:0]                     entry_killed;
  logic [DSP_CREDITS-1:0][SLOTS-1:0]          entry_mask;
  logic [DSP_CREDITS-1:0][CORE_W-1:0]         entry_core;
  logic [DSP_CREDITS-1:0][CORES_PER_PART-1:0] entry_core_select;
  logic [DSP_CREDITS-1:0][THREAD_W-1:0]       entry_thread;
  logic [DSP_CREDITS-1:0][THREAD_SPACE-1:0]   entry_thread_select;
  logic [DSP_CREDITS-1:0][ADDR_W-1:0]         entry_handle;
  logic [DSP_CREDITS-1:0][UPPER_W-1:0]        entry_upper;
  logic [DSP_CREDITS-1:0][CLASS_W-1:0]        entry_class;
  logic [DSP_CREDITS-1:0][OFFSET_W-1:0]       entry_l2;
  logic [DSP_CREDITS-1:0][OFFSET_W-1:0]       entry_l3;
  logic [DSP_CREDITS-1:0][OFFSET_W-1:0]       entry_l4;
  logic [DSP_CREDITS-1:0]                     head;
  logic [DSP_CREDITS-1:0]                     head_data;
  logic [DSP_CREDITS-1:0]                     tail;
  logic [DSP_CREDITS-1:0]                     next_send;

  function automatic logic [DSP_CREDITS-1:0] rotate(input logic [DSP_CREDITS-1:0] pointer);
    return {pointer[DSP_CREDITS-2:0], pointer[DSP_CREDITS-1]};
  endfunction

  // Tell whether a release of this cycle hits a core and thread
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] release_hit;

  always_comb begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      release_hit[core] = release_select[core] & {THREAD_SPACE{release_valid[core]}};
    end
  end

  function automatic logic released(
    input logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] hit,
    input logic [CORES_PER_PART-1:0]                   core,
    input logic [THREAD_SPACE-1:0]                     thread
  );
    logic result;
    result = 1'b0;
    for (int index = 0; index < CORES_PER_PART; index++) begin
      result = result || (core[index] && (hit[index] & thread) != '0);
    end
    return result;
  endfunction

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
    if (!local_rst_n) begin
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

  // Stage words 0 to 6 of any class until word 7 of a class commits them
  logic [RANGES-2:0][31:0] staging;
  logic                    commit;

  assign commit = cfg_pending && cfg_is_write && cfg_word == WORD_INDEX_W'(RANGES - 1);
  assign cfg_memory = cfg_pending && (!cfg_is_write || commit);

  always_ff @(posedge clk) begin
    if (cfg_pending && cfg_is_write && !commit) begin
      staging[cfg_word] <= cfg_data;
    end
  end

  // Track valid classes. The reset and the BIST clear reach them through
  // one register for each group of eight classes, to split their fan-out.
  localparam int CLASS_GROUP = 8;

  logic [CLASSES-1:0]             class_valid;
  logic [CLASSES/CLASS_GROUP-1:0] class_clear;

  always_ff @(posedge clk) begin
    class_clear <= {(CLASSES/CLASS_GROUP){!rst_n || clear}};
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (class_clear[class_index / CLASS_GROUP]) begin
        class_valid[class_index] <= 1'b0;
      end else if (commit && cfg_class == CLASS_W'(class_index)) begin
        class_valid[class_index] <= 1'b1;
      end
    end
  end

  // Give the template memory to configuration first, then to the oldest
  // dispatch that has not read its template. With none waiting, a dispatch
  // reads in its arrival cycle, from the input register.
  localparam int COUNT_W = $clog2(DSP_CREDITS + 1);

  logic [COUNT_W-1:0] unsent;
  logic               send_waiting;
  logic [CLASS_W-1:0] send_class;

  always_comb begin
    send_class = in_class;
    for (int entry = 0; entry < DSP_CREDITS; entry++) begin
      if (send_waiting && next_send[entry]) begin
        send_class = entry_class[entry];
      end
    end
  end

  assign send_waiting = unsent != '0;
  assign send = !cfg_memory && (send_waiting || in_valid);

  // Count the dispatches that wait for the memory
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      unsent <= '0;
    end else begin
      unsent <= unsent + COUNT_W'(in_valid) - COUNT_W'(send);
    end
  end

  logic                    mem_ce;
  logic                    mem_we;
  logic [MEM_ADDR_W-1:0]   mem_addr;
  logic                    access_valid;
  logic                    access_cfg;
  logic [DSP_CREDITS-1:0]  access_entry;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
    mem_addr <= cfg_memory ? cfg_class : send_class;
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

  // Align control with the macro output. The class flag is read here, a
  // cycle after the address: a commit can set it no sooner than the write
  // that the macro sees at this edge, so the flag and the word always come
  // from the same template.
  logic                   read_valid;
  logic                   read_cfg;
  logic                   read_class_valid;
  logic [DSP_CREDITS-1:0] read_entry;
  logic [OFFSET_W-1:0]    read_l2;
  logic [OFFSET_W-1:0]    read_l3;
  logic [OFFSET_W-1:0]    read_l4;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_valid <= 1'b0;
      read_cfg <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_cfg <= access_cfg;
    end
  end

  always_ff @(posedge clk) begin
    read_class_valid <= class_valid[mem_addr];
    read_entry <= access_entry;
    read_l2 <= '0;
    read_l3 <= '0;
    read_l4 <= '0;
    for (int entry = 0; entry < DSP_CREDITS; entry++) begin
      if (access_entry[entry]) begin
        read_l2 <= entry_l2[entry];
        read_l3 <= entry_l3[entry];
        read_l4 <= entry_l4[entry];
      end
    end
  end

  // Register the template word
  logic                   template_valid;
  logic                   template_cfg;
  logic                   template_class_valid;
  logic [DSP_CREDITS-1:0] template_entry;
  logic [OFFSET_W-1:0]    template_l2;
  logic [OFFSET_W-1:0]    template_l3;
  logic [OFFSET_W-1:0]    template_l4;
  logic [LINE_W-1:0]      template_word;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
    template_l2 <= read_l2;
    template_l3 <= read_l3;
    template_l4 <= read_l4;
    template_word <= mem_rdata;
  end

  // Answer the configuration access
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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

  // Pick each range's base, and its end relative to the base
  logic                          span_valid;
  logic [DSP_CREDITS-1:0]        span_entry;
  logic [RANGES-1:0]             span_enabled;
  logic [RANGES-1:0][POS_W-1:0]  span_base;
  logic [RANGES-1:0][POS_W-1:0]  span_start;
  logic [RANGES-1:0][POS_W-1:0]  span_end;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= template_valid;
    end
  end

  always_ff @(posedge clk) begin
    span_entry <= template_entry;
    for (int range = 0; range < RANGES; range++) begin
      logic [31:0]      field;
      logic [POS_W-1:0] start;
      field = template_word[32*range +: 32];
      case (field[30:29])
        BASE_L2: span_base[range] <= POS_W'(template_l2);
        BASE_L3: span_base[range] <= POS_W'(template_l3);
        BASE_L4: span_base[range] <= POS_W'(template_l4);
        default: span_base[range] <= '0;
      endcase
      start = POS_W'($signed(field[28:19]));
      span_enabled[range] <= template_class_valid && field[31] && field[18:10] != '0;
      span_start[range] <= start;
      span_end[range] <= start + POS_W'(field[18:10]) - 1'b1;
    end
  end

  // Bound each range in window bytes
  logic                          bound_valid;
  logic [DSP_CREDITS-1:0]        bound_entry;
  logic [RANGES-1:0]             bound_enabled;
  logic [RANGES-1:0][POS_W-1:0]  bound_low;
  logic [RANGES-1:0][POS_W-1:0]  bound_high;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    bound_entry <= span_entry;
    for (int range = 0; range < RANGES; range++) begin
      bound_enabled[range] <= span_enabled[range];
      bound_low[range] <= span_base[range] + span_start[range];
      bound_high[range] <= span_base[range] + span_end[range];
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

  // Read the head entry of the queue
  logic                      queue_ready;
  logic [SLOTS-1:0]          queue_lines;
  logic [ADDR_W-1:0]         queue_handle;
  logic [UPPER_W-1:0]        queue_upper;
  logic [CORE_W-1:0]         queue_core;
  logic [CORES_PER_PART-1:0] queue_core_select;
  logic [THREAD_W-1:0]       queue_thread;
  logic [THREAD_SPACE-1:0]   queue_thread_select;
  logic                      queue_killed;

  always_comb begin
    queue_ready = 1'b0;
    queue_lines = '0;
    queue_handle = '0;
    queue_upper = '0;
    queue_core = '0;
    queue_core_select = '0;
    queue_thread = '0;
    queue_thread_select = '0;
    queue_killed = 1'b0;
    for (int entry = 0; entry < DSP_CREDITS; entry++) begin
      if (head[entry]) begin
        queue_ready = queue_ready | (entry_valid[entry] & entry_ready[entry]);
        queue_lines = queue_lines | entry_mask[entry];
        queue_killed = queue_killed | entry_killed[entry];
      end
      if (head_data[entry]) begin
        queue_handle = queue_handle | entry_handle[entry];
        queue_upper = queue_upper | entry_upper[entry];
        queue_core = queue_core | entry_core[entry];
        queue_core_select = queue_core_select | entry_core_select[entry];
        queue_thread = queue_thread | entry_thread[entry];
        queue_thread_select = queue_thread_select | entry_thread_select[entry];
      end
    end
  end

  // Offer the lines of one dispatch at a time in slot order, from the run
  // register, through two stages
  logic [SLOTS-1:0]          run_lines;
  logic [SLOTS-1:0]          run_first;
  logic                      run_last;
  logic [SLOT_W-1:0]         run_next;
  logic [ADDR_W-1:0]         run_handle;
  logic [UPPER_W-1:0]        run_upper;
  logic [CORE_W-1:0]         run_core;
  logic [CORES_PER_PART-1:0] run_core_select;
  logic [THREAD_W-1:0]       run_thread;
  logic [THREAD_SPACE-1:0]   run_thread_select;
  logic                      run_killed;
  logic                      run_take;

  always_comb begin
    run_first = '0;
    run_next = '0;
    for (int line = SLOTS - 1; line >= 0; line--) begin
      if (run_lines[line]) begin
        run_first = SLOTS'(1) << line;
        run_next = SLOT_W'(line);
      end
    end
  end

  // Kill the run on a release of its thread. A release in the cycle of the
  // move is applied a cycle late, to keep the compare off the late move
  // enable. A line that the run passes on while it is killed is marked dead
  // in the second stage and dropped there.
  logic run_fresh;
  logic head_released;

  always_ff @(posedge clk) begin
    run_fresh <= run_take;
    head_released <= released(release_hit, queue_core_select, queue_thread_select);
  end

  assign run_last = (run_lines & ~run_first) == '0;
  assign run_killed = released(release_hit, run_core_select, run_thread_select)
                      || (run_fresh && head_released);

  // Take the next line from the run register
  logic                      next_valid;
  logic [CORE_W-1:0]         next_core;
  logic [CORES_PER_PART-1:0] next_core_select;
  logic [THREAD_W-1:0]       next_thread;
  logic [THREAD_SPACE-1:0]   next_thread_select;
  logic [SLOT_W-1:0]         next_slot;
  logic [SLOTS-1:0]          next_slot_select;
  logic [ADDR_W-1:0]         next_handle;
  logic [UPPER_W-1:0]        next_upper;
  logic                      next_dead;
  logic                      next_killed;
  logic                      next_move;
  logic                      next_load;
  logic                      cand_killed;
  logic                      cand_free;

  assign next_killed = next_valid && (next_dead || released(release_hit, next_core_select, next_thread_select));
  assign cand_killed = cand_valid && released(release_hit, cand_core_select, cand_thread_select);
  assign cand_free = !cand_valid || cand_done || cand_killed;
  assign next_move = next_valid && !next_killed && cand_free;
  assign next_load = run_lines != '0 && (!next_valid || next_move);

  // Move the head entry into the run register as its last line leaves, so
  // that a four-line template takes four cycles. The entry and its dispatch
  // credit are freed at the move, not after the lines, which takes the
  // offer time out of the credit loop through the top.
  assign run_take = queue_ready && run_last && (run_lines == '0 || next_load);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      next_valid <= 1'b0;
      run_lines <= '0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (next_move || next_killed) begin
        next_valid <= 1'b0;
      end
      if (run_take) begin
        run_lines <= queue_killed ? '0 : queue_lines;
      end else if (run_killed) begin
        run_lines <= '0;
      end else if (next_load) begin
        run_lines <= run_lines & ~run_first;
      end
    end
  end

  logic run_gated_clk;

  pfe_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (run_take),
    .scan_en   (scan_en),
    .gated_clk (run_gated_clk)
  );

  always_ff @(posedge run_gated_clk) begin
    run_handle <= queue_handle;
    run_upper <= queue_upper;
    run_core <= queue_core;
    run_core_select <= queue_core_select;
    run_thread <= queue_thread;
    run_thread_select <= queue_thread_select;
  end

  // Load the stage payloads through clock gates, so that the late load
  // enables reach the gates alone
  logic next_gated_clk;
  logic cand_gated_clk;

  pfe_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_gated_clk)
  );

  always_ff @(posedge next_gated_clk) begin
    next_dead <= run_killed;
    next_core <= run_core;
    next_core_select <= run_core_select;
    next_thread <= run_thread;
    next_thread_select <= run_thread_select;
    next_slot <= run_next;
    next_slot_select <= run_first;
    next_handle <= run_handle;
    next_upper <= run_upper;
  end

  // Check both stages against the tracker every cycle, and keep the result
  // for the line that the second stage holds at the next edge. A fetch of
  // the slot granted two cycles ago and a release of this cycle are not
  // seen by the tracker yet, so either makes the line need no fetch.
  assign check_thread[0] = cand_thread_select;
  assign check_slot[0] = cand_slot_select;
  assign check_thread[1] = next_thread_select;
  assign check_slot[1] = next_slot_select;

  logic [1:0] stage_fetchable;
  logic [1:0] stage_wait;
  logic [1:0] stage_gen;

  always_comb begin
    logic [1:0][CORES_PER_PART-1:0] core;
    logic [1:0][THREAD_SPACE-1:0]   thread;
    logic [1:0][SLOTS-1:0]          slot;
    core[0] = cand_core_select;
    core[1] = next_core_select;
    thread[0] = cand_thread_select;
    thread[1] = next_thread_select;
    slot[0] = cand_slot_select;
    slot[1] = next_slot_select;
    for (int stage = 0; stage < 2; stage++) begin
      logic fetchable;
      logic recent;
      fetchable = 1'b0;
      stage_wait[stage] = 1'b0;
      stage_gen[stage] = 1'b0;
      for (int index = 0; index < CORES_PER_PART; index++) begin
        fetchable = fetchable || (core[stage][index] && check_fetchable[index][stage]);
        stage_wait[stage] = stage_wait[stage] || (core[stage][index] && check_wait[index][stage]);
        stage_gen[stage] = stage_gen[stage] || (core[stage][index] && check_gen[index][stage]);
      end
      recent = released(release_hit, core[stage], thread[stage]);
      for (int index = 0; index < CORES_PER_PART; index++) begin
        if (issue_valid[index] && core[stage][index] && (issue_thread[index] & thread[stage]) != '0
            && (issue_slot[index] & slot[stage]) != '0) begin
          recent = 1'b1;
        end
      end
      stage_fetchable[stage] = fetchable && !recent;
    end
  end

  always_ff @(posedge clk) begin
    if (next_move) begin
      cand_fetchable <= stage_fetchable[1];
      cand_wait <= stage_wait[1];
      cand_gen <= stage_gen[1];
    end else begin
      cand_fetchable <= stage_fetchable[0];
      cand_wait <= stage_wait[0];
      cand_gen <= stage_gen[0];
    end
  end

  // Offer the line to the arbiter, with its address and bank formed on the
  // way
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cand_valid <= 1'b0;
    end else if (next_move) begin
      cand_valid <= 1'b1;
    end else if (cand_done || cand_killed) begin
      cand_valid <= 1'b0;
    end
  end

  pfe_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (next_move),
    .scan_en   (scan_en),
    .gated_clk (cand_gated_clk)
  );

  always_ff @(posedge cand_gated_clk) begin
    cand_core <= next_core;
    cand_core_select <= next_core_select;
    cand_thread <= next_thread;
    cand_thread_select <= next_thread_select;
    cand_slot <= next_slot;
    cand_slot_select <= next_slot_select;
    cand_addr <= next_handle + ADDR_W'(next_slot);
    cand_bank <= bank_near(next_handle[BANK_W-1:0], next_slot, next_upper);
  end

  // Update the queue
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_killed <= '0;
      head <= DSP_CREDITS'(1);
      head_data <= DSP_CREDITS'(1);
      tail <= DSP_CREDITS'(1);
      next_send <= DSP_CREDITS'(1);
    end else begin
      for (int entry = 0; entry < DSP_CREDITS; entry++) begin
        if (in_valid && tail[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_ready[entry] <= 1'b0;
          entry_killed[entry] <= 1'b0;
        end else begin
          if (run_take && head[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (bound_valid && bound_entry[entry]) begin
            entry_ready[entry] <= 1'b1;
          end
          if (released(release_hit, entry_core_select[entry], entry_thread_select[entry])) begin
            entry_killed[entry] <= 1'b1;
          end
        end
      end
      if (in_valid) begin
        tail <= rotate(tail);
      end
      if (run_take) begin
        head <= rotate(head);
        head_data <= rotate(head_data);
      end
      if (send) begin
        next_send <= rotate(next_send);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DSP_CREDITS; entry++) begin
      if (in_valid && tail[entry]) begin
        entry_core[entry] <= in_core;
        entry_core_select[entry] <= in_core_select;
        entry_thread[entry] <= in_thread;
        entry_thread_select[entry] <= in_thread_select;
        entry_handle[entry] <= in_handle;
        entry_upper[entry] <= packet_upper;
        entry_class[entry] <= in_class;
        entry_l2[entry] <= in_l2;
        entry_l3[entry] <= in_l3;
        entry_l4[entry] <= in_l4;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DSP_CREDITS; entry++) begin
      if (bound_valid && bound_entry[entry]) begin
        entry_mask[entry] <= touched;
      end
    end
  end

  // Return one credit for each entry freed
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      dsp_credit <= 1'b0;
    end else begin
      dsp_credit <= run_take;
    end
  end

  assign idle = entry_valid == '0 && !in_valid && run_lines == '0 && !next_valid && !cand_valid
                && !cfg_pending && !access_valid && !read_valid && !template_valid && !span_valid
                && !bound_valid && !access_cfg && !read_cfg && !template_cfg;

endmodule
