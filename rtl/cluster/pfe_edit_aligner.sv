// Aligner for lines shifted by an edit

module pfe_edit_aligner
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [CORE_W-1:0]         start_core,
  input  logic [THREAD_W-1:0]       start_thread,
  input  logic [ADDR_W-1:0]         start_handle,
  input  logic [SLOT_W-1:0]         start_first,
  input  logic [REC_W-1:0]          start_record,

  input  logic [CORES_PER_PART-1:0]                release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]  release_thread,

  output logic                      busy,
  output logic [CORE_W-1:0]         busy_core,
  output logic [THREAD_W-1:0]       busy_thread,

  output logic                      fetch_valid,
  output logic [STAGE_W-1:0]        fetch_entry,
  output logic [ADDR_W-1:0]         fetch_addr,
  output logic [BANK_W-1:0]         fetch_bank,
  input  logic                      fetch_issued,

  input  logic                      ret_valid,
  input  logic [STAGE_W-1:0]        ret_entry,
  input  logic [LINE_W-1:0]         ret_data,

  output logic                      line_valid,
  output logic [SLOT_W-1:0]         line_slot,
  output logic [LINE_W-1:0]         line_data,
  input  logic                      line_taken
);

  localparam int ENTRIES = SHIFT_ENTRIES + 1;
  localparam int LINE_BYTES = LINE_W / 8;
  localparam int POS_W = $clog2(LINE_BYTES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int SPAN_W = RUN_W + 1;

  typedef enum logic [1:0] {
    ALIGN_IDLE,
    ALIGN_PLAN,
    ALIGN_RUN,
    ALIGN_DRAIN
  } align_state_t;

  align_state_t state;

  // Capture the edit in work
  edit_record_t        record;
  logic [SLOT_W-1:0]   first;
  logic [ADDR_W-1:0]   handle;
  logic                cancel;

  assign busy = state != ALIGN_IDLE;
  assign cancel = busy && release_valid[busy_core] && release_thread[busy_core] == busy_thread;

  always_ff @(posedge clk) begin
    if (start) begin
      busy_core <= start_core;
      busy_thread <= start_thread;
      handle <= start_handle;
      first <= start_first;
      record <= edit_record_t'(start_record);
    end
  end

  // Plan the fetches. Window byte i at or past the zero run's end holds
  // memory byte i + shift. Staging entry e holds memory line line_base + e,
  // and window line w takes entries w - shift_first and the one after it.
  logic signed [SPAN_W:0]  shift_wide;
  logic [SPAN_W-1:0]       run_end_wide;
  logic                    plan_shifted;
  logic [SLOT_W-1:0]       plan_shift_first;
  logic [POS_W-1:0]        plan_first_pos;
  logic [ENTRIES-1:0]      plan_need;

  always_comb begin
    logic [SLOT_W-1:0] run_end_line;
    logic [POS_W:0]    low_end;
    shift_wide = $signed({2'b00, record.gap}) - $signed({2'b00, record.zeros});
    run_end_wide = SPAN_W'(record.base) + SPAN_W'(record.zeros);
    plan_shifted = run_end_wide < SPAN_W'(LINE_BYTES * SLOTS);
    run_end_line = run_end_wide[POS_W +: SLOT_W];
    plan_shift_first = run_end_line > first ? run_end_line : first;
    plan_first_pos = run_end_line == plan_shift_first ? run_end_wide[POS_W-1:0] : '0;
    low_end = {1'b0, plan_first_pos} + {1'b0, shift_wide[POS_W-1:0]};
    for (int entry = 0; entry < SHIFT_ENTRIES; entry++) begin
      logic low_role;
      logic high_role;
      low_role = entry <= SLOTS - 1 - int'(plan_shift_first) && (entry != 0 || !low_end[POS_W]);
      high_role = shift_wide[POS_W-1:0] != '0 && entry >= 1 && entry <= SLOTS - int'(plan_shift_first);
      plan_need[entry] = plan_shifted && (low_role || high_role);
    end
    plan_need[IDENTITY_ENTRY] = record.base[OFFSET_W-1:POS_W] == first && record.base[POS_W-1:0] != '0;
  end

  logic [POS_W-1:0]        shift_pos;
  logic signed [SLOT_W+2:0] line_base;
  logic                    shifted;
  logic [SLOT_W-1:0]       shift_first;
  logic [SPAN_W-1:0]       run_end;
  logic [ENTRIES-1:0]      need;

  always_ff @(posedge clk) begin
    if (state == ALIGN_PLAN) begin
      shift_pos <= shift_wide[POS_W-1:0];
      line_base <= $signed({3'b000, plan_shift_first}) + $signed(shift_wide[SPAN_W:POS_W]);
      shifted <= plan_shifted;
      shift_first <= plan_shift_first;
      run_end <= run_end_wide;
      need <= plan_need;
    end
  end

  // Issue fetches, each with its staging entry reserved before issue
  logic [ENTRIES-1:0]  to_fetch;
  logic [COUNT_W-1:0]  outstanding;
  logic                fetch_load;
  logic                fetch_found;
  logic [STAGE_W-1:0]  fetch_next;
  logic [ADDR_W-1:0]   fetch_line;

  // Fetch the identity line first, since the first window line needs it
  always_comb begin
    fetch_found = to_fetch != '0;
    fetch_next = STAGE_W'(IDENTITY_ENTRY);
    if (!to_fetch[IDENTITY_ENTRY]) begin
      for (int entry = SHIFT_ENTRIES - 1; entry >= 0; entry--) begin
        if (to_fetch[entry]) begin
          fetch_next = STAGE_W'(entry);
        end
      end
    end
    if (fetch_next == STAGE_W'(IDENTITY_ENTRY)) begin
      fetch_line = handle + ADDR_W'(first);
    end else begin
      fetch_line = handle + ADDR_W'(line_base + $signed({1'b0, fetch_next}));
    end
  end

  assign fetch_load = state == ALIGN_RUN && !cancel && fetch_found && (!fetch_valid || fetch_issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      to_fetch <= '0;
    end else if (state == ALIGN_PLAN) begin
      to_fetch <= plan_need;
    end else if (cancel) begin
      fetch_valid <= 1'b0;
      to_fetch <= '0;
    end else begin
      if (fetch_load) begin
        fetch_valid <= 1'b1;
        to_fetch[fetch_next] <= 1'b0;
      end else if (fetch_issued) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_entry <= fetch_next;
      fetch_addr <= fetch_line;
      fetch_bank <= bank_of(fetch_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_W'(fetch_issued) - COUNT_W'(ret_valid);
    end
  end

  // Write returned lines into the staging store, and drop the lines of a
  // cancelled edit
  logic [ENTRIES-1:0]             present;
  logic [ENTRIES-1:0][LINE_W-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n || state == ALIGN_PLAN) begin
      present <= '0;
    end else if (ret_valid && state == ALIGN_RUN) begin
      present[ret_entry] <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_stage
    logic gated_clk;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (ret_valid && ret_entry == STAGE_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [LINE_W-1:0] line;

    always_ff @(posedge gated_clk) begin
      line <= ret_data;
    end

    assign stage[entry] = line;
  end

  // Build window lines from the first squashed one to the last
  logic [SLOT_W-1:0] build_slot;
  logic              build_done;
  logic [SLOT_W-1:0] low_entry;
  logic              use_identity;
  logic              use_low;
  logic              use_high;
  logic              sources_ready;
  logic              build;

  always_comb begin
    logic past_first;
    past_first = shifted && build_slot >= shift_first;
    low_entry = build_slot - shift_first;
    use_identity = build_slot == first && need[IDENTITY_ENTRY];
    use_low = past_first && (build_slot != shift_first || need[0]);
    use_high = past_first && shift_pos != '0;
    sources_ready = (!use_identity || present[IDENTITY_ENTRY])
                    && (!use_low || present[STAGE_W'(low_entry)])
                    && (!use_high || present[STAGE_W'(low_entry) + 1'b1]);
  end

  assign build = state == ALIGN_RUN && !cancel && !build_done && sources_ready
                 && (!line_valid || line_taken);

  // Compose one window line byte by byte
  logic [LINE_W-1:0] built;

  always_comb begin
    logic [2*LINE_W-1:0] pair;
    logic [LINE_W-1:0]   moved;
    logic [SPAN_W-1:0]   line_start;
    pair = {stage[STAGE_W'(low_entry) + 1'b1], stage[low_entry]};
    moved = LINE_W'(pair >> (8 * shift_pos));
    line_start = SPAN_W'(build_slot) << POS_W;
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      logic [SPAN_W-1:0] position;
      position = line_start + SPAN_W'(byte_index);
      if (position < SPAN_W'(record.base)) begin
        built[8*byte_index +: 8] = stage[IDENTITY_ENTRY][8*byte_index +: 8];
      end else if (position < run_end) begin
        built[8*byte_index +: 8] = 8'h00;
      end else begin
        built[8*byte_index +: 8] = moved[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      line_valid <= 1'b0;
      build_done <= 1'b0;
    end else if (state == ALIGN_PLAN) begin
      line_valid <= 1'b0;
      build_slot <= first;
      build_done <= 1'b0;
    end else begin
      if (build) begin
        line_valid <= 1'b1;
        build_done <= build_slot == SLOT_W'(SLOTS - 1);
        build_slot <= build_slot + 1'b1;
      end else if (line_taken) begin
        line_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      line_slot <= build_slot;
      line_data <= built;
    end
  end

  // Step through the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN_IDLE;
    end else begin
      case (state)
        ALIGN_IDLE: begin
          if (start) begin
            state <= ALIGN_PLAN;
          end
        end
        ALIGN_PLAN: begin
          state <= cancel ? ALIGN_DRAIN : ALIGN_RUN;
        end
        ALIGN_RUN: begin
          if (cancel) begin
            state <= ALIGN_DRAIN;
          end else if (build_done && (!line_valid || line_taken) && outstanding == '0
                       && to_fetch == '0 && !fetch_valid) begin
            state <= ALIGN_IDLE;
          end
        end
        default: begin
          if (outstanding == COUNT_W'(ret_valid) && !fetch_issued) begin
            state <= ALIGN_IDLE;
          end
        end
      endcase
    end
  end

endmodule
