// Aligner for lines shifted by an edit

module pfe_edit_aligner
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        start,
  input  logic [CORE_W-1:0]                           start_core,
  input  logic [CORES_PER_PART-1:0]                   start_core_select,
  input  logic [THREAD_W-1:0]                         start_thread,
  input  logic [THREAD_SPACE-1:0]                     start_thread_select,
  input  logic [ADDR_W-1:0]                           start_handle,
  input  logic [SLOT_W-1:0]                           start_first,
  input  logic [REC_W-1:0]                            start_record,

  input  logic [CORES_PER_PART-1:0]                   release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] release_select,

  output logic                                        busy,
  output logic [CORE_W-1:0]                           busy_core,
  output logic [CORES_PER_PART-1:0]                   busy_core_select,
  output logic [THREAD_W-1:0]                         busy_thread,
  output logic [THREAD_SPACE-1:0]                     busy_thread_select,

  output logic                                        fetch_valid,
  output logic [STAGE_W-1:0]                          fetch_entry,
  output logic [ADDR_W-1:0]                           fetch_addr,
  output logic [BANKS-1:0]                            fetch_bank,
  input  logic                                        fetch_issued,

  input  logic                                        ret_valid,
  input  logic [STAGE_W-1:0]                          ret_entry,
  input  logic [LINE_W-1:0]                           ret_data,

  output logic                                        line_valid,
  output logic [SLOT_W-1:0]                           line_slot,
  output logic [SLOTS-1:0]                            line_slot_select,
  output logic [LINE_W-1:0]                           line_data,
  input  logic                                        line_taken
);

  localparam int ENTRIES = SHIFT_ENTRIES + 1;
  localparam int LINE_BYTES = LINE_W / 8;
  localparam int POS_W = $clog2(LINE_BYTES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int SPAN_W = RUN_W + 1;

  typedef enum logic [2:0] {
    ALIGN_IDLE,
    ALIGN_PLAN,
    ALIGN_PREPARE,
    ALIGN_ADDRESS,
    ALIGN_RUN,
    ALIGN_DRAIN
  } align_state_t;

  align_state_t state;
  align_state_t state_next;
  logic         at_plan;
  logic         at_prepare;
  logic         at_address;
  logic         at_run;

  // Capture the edit while idle, so that the load enables come from flops
  edit_record_t        record;
  logic [SLOT_W-1:0]   first;
  logic [ADDR_W-1:0]   handle;
  logic                cancel;

  always_comb begin
    cancel = 1'b0;
    for (int core = 0; core < CORES_PER_PART; core++) begin
      if (busy_core_select[core] && release_valid[core]
          && (release_select[core] & busy_thread_select) != '0) begin
        cancel = busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      busy_core <= start_core;
      busy_core_select <= start_core_select;
      busy_thread <= start_thread;
      busy_thread_select <= start_thread_select;
      handle <= start_handle;
      first <= start_first;
      record <= edit_record_t'(start_record);
    end
  end

  // Plan the fetches over two cycles. The capture above holds steady while
  // the aligner is busy, so the plan registers load in every cycle. Window byte i at or past the zero
  // run's end holds memory byte i + shift, where shift is minus the record's
  // S. Staging entry e holds memory line shift_first + shift / 32 + e, and
  // window line w takes entries w - shift_first and the one after it.
  logic signed [SPAN_W:0]  plan_shift;
  logic [SPAN_W-1:0]       plan_run_end;
  logic                    plan_identity;

  always_ff @(posedge clk) begin
    plan_shift <= -(SPAN_W+1)'($signed(record.shift));
    plan_run_end <= SPAN_W'(record.base) + SPAN_W'(record.zeros);
    plan_identity <= record.base[OFFSET_W-1:POS_W] == first && record.base[POS_W-1:0] != '0;
  end

  logic                    prepare_shifted;
  logic [SLOT_W-1:0]       prepare_shift_first;
  logic [ENTRIES-1:0]      prepare_need;

  always_comb begin
    logic [SLOT_W-1:0] run_end_line;
    logic [POS_W-1:0]  first_pos;
    logic [POS_W:0]    low_end;
    prepare_shifted = plan_run_end < SPAN_W'(LINE_BYTES * SLOTS);
    run_end_line = plan_run_end[POS_W +: SLOT_W];
    prepare_shift_first = run_end_line > first ? run_end_line : first;
    first_pos = run_end_line == prepare_shift_first ? plan_run_end[POS_W-1:0] : '0;
    low_end = {1'b0, first_pos} + {1'b0, plan_shift[POS_W-1:0]};
    for (int entry = 0; entry < SHIFT_ENTRIES; entry++) begin
      logic low_role;
      logic high_role;
      low_role = entry <= SLOTS - 1 - int'(prepare_shift_first) && (entry != 0 || !low_end[POS_W]);
      high_role = plan_shift[POS_W-1:0] != '0 && entry >= 1 && entry <= SLOTS - int'(prepare_shift_first);
      prepare_need[entry] = prepare_shifted && (low_role || high_role);
    end
    prepare_need[IDENTITY_ENTRY] = plan_identity;
  end

  logic [POS_W-1:0]         shift_pos;
  logic [ADDR_W-1:0]        shift_handle;
  logic                     shifted;
  logic [SLOT_W-1:0]        shift_first;
  logic [SPAN_W-1:0]        run_end;
  logic [ENTRIES-1:0]       need;

  always_ff @(posedge clk) begin
    shift_pos <= plan_shift[POS_W-1:0];
    shift_handle <= handle + ADDR_W'($signed(plan_shift[SPAN_W:POS_W]));
    shifted <= prepare_shifted;
    shift_first <= prepare_shift_first;
    run_end <= plan_run_end;
    need <= prepare_need;
  end

  // Form the first addresses. The shifted entries needed are contiguous and
  // go out in order, so their address counts up from the lowest one.
  logic [ADDR_W-1:0]     identity_addr;
  logic [ADDR_W-1:0]     shifted_addr;
  logic [LINE_BYTES-1:0] base_bytes;
  logic [LINE_BYTES-1:0] run_end_bytes;

  always_ff @(posedge clk) begin
    identity_addr <= handle + ADDR_W'(first);
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      base_bytes[byte_index] <= POS_W'(byte_index) < record.base[POS_W-1:0];
      run_end_bytes[byte_index] <= POS_W'(byte_index) < run_end[POS_W-1:0];
    end
  end

  // Pick fetches, each with its staging entry reserved before issue, and
  // take them through an address stage and an offer stage. The identity line
  // goes first, since the first window line needs it.
  logic [ENTRIES-1:0]  to_fetch;
  logic [COUNT_W-1:0]  outstanding;
  logic                fetch_found;
  logic [STAGE_W-1:0]  fetch_next;
  logic                prepare_valid;
  logic [STAGE_W-1:0]  prepare_entry;
  logic [ADDR_W-1:0]   prepare_addr;
  logic                prepare_load;
  logic                prepare_move;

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
  end

  assign prepare_move = prepare_valid && (!fetch_valid || fetch_issued) && !cancel;
  assign prepare_load = at_run && !cancel && fetch_found && (!prepare_valid || prepare_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_fetch <= '0;
      prepare_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (at_prepare) begin
      to_fetch <= prepare_need;
    end else if (cancel) begin
      to_fetch <= '0;
      prepare_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (prepare_load) begin
        to_fetch[fetch_next] <= 1'b0;
        prepare_valid <= 1'b1;
      end else if (prepare_move) begin
        prepare_valid <= 1'b0;
      end
      if (prepare_move) begin
        fetch_valid <= 1'b1;
      end else if (fetch_issued) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // Keep a copy of the identity entry's fetch flag for the address select
  logic identity_left;

  always_ff @(posedge clk) begin
    if (at_prepare) begin
      identity_left <= prepare_need[IDENTITY_ENTRY];
    end else if (prepare_load) begin
      identity_left <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_load) begin
      prepare_entry <= fetch_next;
      prepare_addr <= identity_left ? identity_addr : shifted_addr;
    end
  end

  // Count the shifted address behind a clock gate, so that the late load
  // reaches the gate alone
  logic address_gated_clk;

  pfe_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (at_address || (prepare_load && !identity_left)),
    .scan_en   (scan_en),
    .gated_clk (address_gated_clk)
  );

  always_ff @(posedge address_gated_clk) begin
    shifted_addr <= at_address ? shift_handle + ADDR_W'(shift_first) + ADDR_W'(!need[0])
                               : shifted_addr + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (prepare_move) begin
      fetch_entry <= prepare_entry;
      fetch_addr <= prepare_addr;
      fetch_bank <= BANKS'(1) << bank_of(prepare_addr);
    end
  end

  always_ff @(posedge clk) begin
    logic [COUNT_W-1:0] kept;
    kept = outstanding - COUNT_W'(ret_valid);
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= fetch_issued ? kept + 1'b1 : kept;
    end
  end

  // Write returned lines into the staging store, and drop the lines of a
  // cancelled edit
  logic [ENTRIES-1:0]             present;
  logic [ENTRIES-1:0][LINE_W-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n || at_plan) begin
      present <= '0;
    end else if (ret_valid && at_run) begin
      present[ret_entry] <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_stage
    logic              gated_clk;
    logic [LINE_W-1:0] line;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (ret_valid && ret_entry == STAGE_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= ret_data;
    end

    assign stage[entry] = line;
  end

  // Step through window lines from the first squashed one to the last. The
  // low source entry is kept one-hot beside the line, and is empty for lines
  // before shift_first, which take no shifted bytes. The line's place
  // against first and shift_first is kept in flags that step with it.
  logic [SLOT_W-1:0]       build_slot;
  logic                    build_done;
  logic signed [SLOT_W:0]  low_entry;
  logic [SLOTS-1:0]        low_select;
  logic                    at_first;
  logic                    at_shift_first;
  logic                    past_first;
  logic                    use_identity;
  logic                    use_low;
  logic                    use_high;
  logic                    sources_ready;
  logic                    build;
  logic                    select_valid;
  logic                    select_move;

  function automatic logic [SLOTS-1:0] entry_select(input logic signed [SLOT_W:0] entry);
    return entry < 0 ? '0 : SLOTS'(1) << entry[SLOT_W-1:0];
  endfunction

  always_comb begin
    use_identity = at_first && need[IDENTITY_ENTRY];
    use_low = past_first && (!at_shift_first || need[0]);
    use_high = past_first && shift_pos != '0;
    sources_ready = (!use_identity || present[IDENTITY_ENTRY])
                    && (!use_low || (low_select & present[SLOTS-1:0]) != '0)
                    && (!use_high || (low_select & present[SLOTS:1]) != '0);
  end

  assign select_move = select_valid && (!line_valid || line_taken);
  assign build = at_run && !cancel && !build_done && sources_ready
                 && (!select_valid || select_move);

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      build_done <= 1'b0;
    end else if (at_address) begin
      build_slot <= first;
      build_done <= 1'b0;
      low_entry <= $signed({1'b0, first}) - $signed({1'b0, shift_first});
      low_select <= entry_select($signed({1'b0, first}) - $signed({1'b0, shift_first}));
      at_first <= 1'b1;
      at_shift_first <= first == shift_first;
      past_first <= shifted && first == shift_first;
    end else if (build) begin
      build_done <= build_slot == SLOT_W'(SLOTS - 1);
      build_slot <= build_slot + 1'b1;
      low_entry <= low_entry + 1'b1;
      low_select <= entry_select(low_entry + 1'b1);
      at_first <= 1'b0;
      at_shift_first <= build_slot + 1'b1 == shift_first;
      past_first <= past_first || (shifted && build_slot + 1'b1 == shift_first);
    end
  end

  // Select the two source lines and mark each byte's source, in registers
  // behind a clock gate, so that the late step signal reaches the gate alone
  logic [SLOT_W-1:0]     select_slot;
  logic [LINE_BYTES-1:0] select_identity;
  logic [LINE_BYTES-1:0] select_zero;
  logic [LINE_W-1:0]     select_low;
  logic [LINE_W-1:0]     select_high;
  logic                  select_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      select_valid <= 1'b0;
    end else if (build) begin
      select_valid <= 1'b1;
    end else if (select_move) begin
      select_valid <= 1'b0;
    end
  end

  pfe_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (build),
    .scan_en   (scan_en),
    .gated_clk (select_gated_clk)
  );

  always_ff @(posedge select_gated_clk) begin
    logic [SPAN_W-POS_W-1:0] line;
    logic [LINE_W-1:0]       low;
    logic [LINE_W-1:0]       high;
    line = (SPAN_W-POS_W)'(build_slot);
    select_slot <= build_slot;
    if (build_slot < record.base[OFFSET_W-1:POS_W]) begin
      select_identity <= '1;
    end else if (build_slot == record.base[OFFSET_W-1:POS_W]) begin
      select_identity <= base_bytes;
    end else begin
      select_identity <= '0;
    end
    if (line < run_end[SPAN_W-1:POS_W]) begin
      select_zero <= '1;
    end else if (line == run_end[SPAN_W-1:POS_W]) begin
      select_zero <= run_end_bytes;
    end else begin
      select_zero <= '0;
    end
    low = '0;
    high = '0;
    for (int entry = 0; entry < SLOTS; entry++) begin
      low = low | (stage[entry] & {LINE_W{low_select[entry]}});
      high = high | (stage[entry+1] & {LINE_W{low_select[entry]}});
    end
    select_low <= low;
    select_high <= high;
  end

  // Compose one window line byte by byte. Each quarter of the line has a
  // shifter and a copy of the shift of its own, to split the fan-out of the
  // shift over the line.
  localparam int QUARTERS = 4;
  localparam int QUARTER_BYTES = LINE_BYTES / QUARTERS;
  localparam int REACH_BYTES = QUARTER_BYTES + LINE_BYTES - 1;

  logic [QUARTERS-1:0][POS_W-1:0] shift_copy;
  logic [LINE_W-1:0]              built;

  always_ff @(posedge clk) begin
    shift_copy <= {QUARTERS{plan_shift[POS_W-1:0]}};
  end

  always_comb begin
    logic [2*LINE_W-1:0] pair;
    logic [LINE_W-1:0]   moved;
    pair = {select_high, select_low};
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      logic [8*REACH_BYTES-1:0] reach;
      reach = pair[8*QUARTER_BYTES*quarter +: 8*REACH_BYTES];
      moved[8*QUARTER_BYTES*quarter +: 8*QUARTER_BYTES] = (8*QUARTER_BYTES)'(reach >> (8 * shift_copy[quarter]));
    end
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      if (select_identity[byte_index]) begin
        built[8*byte_index +: 8] = stage[IDENTITY_ENTRY][8*byte_index +: 8];
      end else if (select_zero[byte_index]) begin
        built[8*byte_index +: 8] = 8'h00;
      end else begin
        built[8*byte_index +: 8] = moved[8*byte_index +: 8];
      end
    end
  end

  logic line_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      line_valid <= 1'b0;
    end else if (select_move) begin
      line_valid <= 1'b1;
    end else if (line_taken) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_move) begin
      line_slot <= select_slot;
      line_slot_select <= SLOTS'(1) << select_slot;
    end
  end

  pfe_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (select_move),
    .scan_en   (scan_en),
    .gated_clk (line_gated_clk)
  );

  always_ff @(posedge line_gated_clk) begin
    line_data <= built;
  end

  // Step through the sequence, with a flag for each state registered beside
  // it to spare the decode
  always_comb begin
    state_next = state;
    case (state)
      ALIGN_IDLE: begin
        if (start) begin
          state_next = ALIGN_PLAN;
        end
      end
      ALIGN_PLAN: begin
        state_next = cancel ? ALIGN_DRAIN : ALIGN_PREPARE;
      end
      ALIGN_PREPARE: begin
        state_next = cancel ? ALIGN_DRAIN : ALIGN_ADDRESS;
      end
      ALIGN_ADDRESS: begin
        state_next = cancel ? ALIGN_DRAIN : ALIGN_RUN;
      end
      ALIGN_RUN: begin
        if (cancel) begin
          state_next = ALIGN_DRAIN;
        end else if (build_done && !select_valid && !line_valid && outstanding == '0
                     && to_fetch == '0 && !prepare_valid && !fetch_valid) begin
          state_next = ALIGN_IDLE;
        end
      end
      default: begin
        if (outstanding == COUNT_W'(ret_valid) && !fetch_issued) begin
          state_next = ALIGN_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN_IDLE;
      busy <= 1'b0;
      at_plan <= 1'b0;
      at_prepare <= 1'b0;
      at_address <= 1'b0;
      at_run <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != ALIGN_IDLE;
      at_plan <= state_next == ALIGN_PLAN;
      at_prepare <= state_next == ALIGN_PREPARE;
      at_address <= state_next == ALIGN_ADDRESS;
      at_run <= state_next == ALIGN_RUN;
    end
  end

endmodule
