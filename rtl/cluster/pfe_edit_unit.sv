// Edit notice ports and edit record update

module pfe_edit_unit
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,
  input  logic                                                   block,

  input  logic [CORES_PER_PART-1:0]                              core_ed_valid,
  output logic [CORES_PER_PART-1:0]                              core_ed_ready,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]                core_ed_thread,
  input  logic [CORES_PER_PART-1:0][OFFSET_W-1:0]                core_ed_offset,
  input  logic [CORES_PER_PART-1:0][DELTA_W-1:0]                 core_ed_delta,

  input  logic [CORES_PER_PART-1:0]                              release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0]            release_select,

  output logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0][SLOTS-1:0] hold,

  output logic [CORES_PER_PART-1:0]                              record_core,
  output logic [THREAD_SPACE-1:0]                                record_thread,
  input  logic [REC_W-1:0]                                       record,
  input  logic                                                   record_active,
  input  logic [ADDR_W-1:0]                                      record_handle,

  output logic                                                   squash_valid,
  output logic [CORE_W-1:0]                                      squash_core,
  output logic [CORES_PER_PART-1:0]                              squash_core_select,
  output logic [THREAD_W-1:0]                                    squash_thread,
  output logic [THREAD_SPACE-1:0]                                squash_thread_select,
  output logic [SLOT_W-1:0]                                      squash_first,
  output logic [SLOTS-1:0]                                       squash_slots,
  output logic [REC_W-1:0]                                       squash_record,

  output logic                                                   align_start,
  output logic [ADDR_W-1:0]                                      align_handle,
  input  logic                                                   align_busy,

  output logic                                                   idle
);

  typedef enum logic [2:0] {
    EDIT_IDLE,
    EDIT_READ,
    EDIT_BASE,
    EDIT_SUM,
    EDIT_CHECK,
    EDIT_APPLY
  } edit_state_t;

  edit_state_t state;

  // Hold one notice per core
  logic                                        ready_q;
  logic [CORES_PER_PART-1:0]                   pending;
  logic [CORES_PER_PART-1:0][THREAD_W-1:0]     pending_thread;
  logic [CORES_PER_PART-1:0][OFFSET_W-1:0]     pending_offset;
  logic [CORES_PER_PART-1:0][DELTA_W-1:0]      pending_delta;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] pending_thread_select;
  logic [CORES_PER_PART-1:0][SLOTS-1:0]        pending_slots;
  logic [CORES_PER_PART-1:0]                   accept;
  logic [CORES_PER_PART-1:0]                   dropped;
  logic                                        take;
  logic [CORES_PER_PART-1:0]                   take_select;

  assign accept = core_ed_valid & {CORES_PER_PART{ready_q}};

  // Take the lowest core's notice, by a select registered from the next
  // state of the notices. A notice whose thread is released in the same
  // cycle is still taken, and cancelled in the next state, so that the
  // release compare stays off the capture.
  logic [CORES_PER_PART-1:0] pending_next;

  always_comb begin
    take = state == EDIT_IDLE && !align_busy && pending != '0;
    for (int core = 0; core < CORES_PER_PART; core++) begin
      dropped[core] = release_valid[core]
                      && (release_select[core] & pending_thread_select[core]) != '0;
      pending_next[core] = accept[core] || (pending[core] && !(take && take_select[core]) && !dropped[core]);
    end
  end

  // Drop a waiting notice when its thread is released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      take_select <= '0;
    end else begin
      pending <= pending_next;
      take_select <= '0;
      for (int core = CORES_PER_PART - 1; core >= 0; core--) begin
        if (pending_next[core]) begin
          take_select <= CORES_PER_PART'(1) << core;
        end
      end
    end
  end

  // Load each core's notice through a clock gate, so that the acceptance
  // from the core pins reaches the gate alone
  for (genvar core = 0; core < CORES_PER_PART; core++) begin : g_notice
    logic                    gated_clk;
    logic [THREAD_W-1:0]     thread;
    logic [OFFSET_W-1:0]     offset;
    logic [DELTA_W-1:0]      delta;
    logic [THREAD_SPACE-1:0] thread_select;
    logic [SLOTS-1:0]        slots;

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept[core]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      thread <= core_ed_thread[core];
      offset <= core_ed_offset[core];
      delta <= core_ed_delta[core];
      thread_select <= THREAD_SPACE'(1) << core_ed_thread[core];
      slots <= SLOTS'({SLOTS{1'b1}} << core_ed_offset[core][OFFSET_W-1:OFFSET_W-SLOT_W]);
    end

    assign pending_thread[core] = thread;
    assign pending_offset[core] = offset;
    assign pending_delta[core] = delta;
    assign pending_thread_select[core] = thread_select;
    assign pending_slots[core] = slots;
  end

  // Share one ready among the six cores. Drop it in the cycle after any
  // acceptance, so that each core's register holds at most one notice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !block && accept == '0 && pending == '0 && state == EDIT_IDLE && !align_busy;
    end
  end

  assign core_ed_ready = {CORES_PER_PART{ready_q}};

  // Capture the notice in work
  logic [CORE_W-1:0]         work_core;
  logic [THREAD_W-1:0]       work_thread;
  logic [OFFSET_W-1:0]       work_offset;
  logic [DELTA_W-1:0]        work_delta;
  logic [THREAD_SPACE-1:0]   work_thread_select;
  logic [SLOTS-1:0]          work_slots;
  logic [CORES_PER_PART-1:0] work_core_select;
  logic                      work_dropped;
  logic                      work_cancel;

  // Load the work through a clock gate, so that the take reaches the gate
  // alone
  logic work_gated_clk;

  pfe_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (work_gated_clk)
  );

  always_ff @(posedge work_gated_clk) begin
    logic [CORE_W-1:0]       core_index;
    logic [THREAD_W-1:0]     thread;
    logic [OFFSET_W-1:0]     offset;
    logic [DELTA_W-1:0]      delta;
    logic [THREAD_SPACE-1:0] thread_select;
    logic [SLOTS-1:0]        slots;
    core_index = '0;
    thread = '0;
    offset = '0;
    delta = '0;
    thread_select = '0;
    slots = '0;
    for (int core = 0; core < CORES_PER_PART; core++) begin
      if (take_select[core]) begin
        core_index = core_index | CORE_W'(core);
        thread = thread | pending_thread[core];
        offset = offset | pending_offset[core];
        delta = delta | pending_delta[core];
        thread_select = thread_select | pending_thread_select[core];
        slots = slots | pending_slots[core];
      end
    end
    work_core <= core_index;
    work_thread <= thread;
    work_offset <= offset;
    work_delta <= delta;
    work_thread_select <= thread_select;
    work_slots <= slots;
    work_core_select <= take_select;
    work_dropped <= (take_select & dropped) != '0;
  end

  // Cancel the work when its thread is released
  always_comb begin
    work_cancel = work_dropped;
    for (int core = 0; core < CORES_PER_PART; core++) begin
      if (work_core_select[core] && release_valid[core]
          && (release_select[core] & work_thread_select) != '0) begin
        work_cancel = 1'b1;
      end
    end
  end

  // Read the thread's record. It is steady while the work lasts, since a
  // release cancels the work, so every stage below loads in every cycle.
  edit_record_t      old_record;
  logic              old_active;
  logic [ADDR_W-1:0] old_handle;

  assign record_core = work_core_select;
  assign record_thread = work_thread_select;

  always_ff @(posedge clk) begin
    old_record <= edit_record_t'(record);
    old_active <= record_active;
    old_handle <= record_handle;
  end

  // Start a first notice from B = o with no zeros and no shift
  localparam int WIDE_W = SHIFT_W + 2;
  localparam logic signed [WIDE_W-1:0] SHIFT_MIN = -512;
  localparam logic signed [WIDE_W-1:0] SHIFT_MAX = 511;
  localparam logic signed [WIDE_W-1:0] ZEROS_MAX = 511;

  logic [OFFSET_W-1:0]      base;
  logic signed [WIDE_W-1:0] zeros;
  logic signed [WIDE_W-1:0] shift;
  logic                     active;

  always_ff @(posedge clk) begin
    base <= old_record.valid ? old_record.base : work_offset;
    zeros <= old_record.valid ? WIDE_W'(old_record.zeros) : '0;
    shift <= old_record.valid ? WIDE_W'($signed(old_record.shift)) : '0;
    active <= old_active;
  end

  // Form the sums of the composition
  logic signed [WIDE_W-1:0] sum_shift;
  logic signed [WIDE_W-1:0] sum_zeros;
  logic signed [WIDE_W-1:0] sum_lead;
  logic signed [WIDE_W-1:0] sum_old_zeros;
  logic [OFFSET_W-1:0]      sum_base;
  logic                     sum_active;
  logic                     sum_insert;

  always_ff @(posedge clk) begin
    logic signed [WIDE_W-1:0] delta;
    delta = WIDE_W'($signed(work_delta));
    sum_shift <= shift + delta;
    sum_zeros <= zeros + delta;
    sum_lead <= WIDE_W'(work_offset) - WIDE_W'(base);
    sum_old_zeros <= zeros;
    sum_base <= base;
    sum_active <= active;
    sum_insert <= !work_delta[DELTA_W-1];
  end

  // Take the larger zero run for a removal, and ignore a notice outside the
  // zero run or one that leaves the record's range. The lead is at most 255,
  // so only the sum can take the zero run above its limit.
  logic composed;

  always_ff @(posedge clk) begin
    logic [RUN_W-1:0] run;
    edit_record_t     result;
    run = !sum_insert && sum_lead > sum_zeros ? sum_lead[RUN_W-1:0] : sum_zeros[RUN_W-1:0];
    result.valid = 1'b1;
    result.base = sum_base;
    result.zeros = run;
    result.shift = sum_shift[SHIFT_W-1:0];
    composed <= sum_active && sum_lead >= 0 && sum_lead <= sum_old_zeros && sum_zeros <= ZEROS_MAX
                && sum_shift >= SHIFT_MIN && sum_shift <= SHIFT_MAX;
    squash_record <= result;
  end

  // Step through the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EDIT_IDLE;
    end else begin
      case (state)
        EDIT_IDLE: begin
          if (take) begin
            state <= EDIT_READ;
          end
        end
        EDIT_READ: begin
          state <= work_cancel ? EDIT_IDLE : EDIT_BASE;
        end
        EDIT_BASE: begin
          state <= work_cancel ? EDIT_IDLE : EDIT_SUM;
        end
        EDIT_SUM: begin
          state <= work_cancel ? EDIT_IDLE : EDIT_CHECK;
        end
        EDIT_CHECK: begin
          state <= work_cancel ? EDIT_IDLE : EDIT_APPLY;
        end
        default: begin
          state <= EDIT_IDLE;
        end
      endcase
    end
  end

  // Squash the slots and write the record. A release in the same cycle
  // empties the slots and clears the record after them, so the aligner is
  // not started.
  assign squash_valid = state == EDIT_APPLY && composed;
  assign squash_core = work_core;
  assign squash_core_select = work_core_select;
  assign squash_thread = work_thread;
  assign squash_thread_select = work_thread_select;
  assign squash_first = work_offset[OFFSET_W-1:OFFSET_W-SLOT_W];
  assign squash_slots = work_slots;
  assign align_start = squash_valid && !work_cancel;
  assign align_handle = old_handle;

  // Hold the squashed slots from acceptance until the squash. Each core's
  // holds are a full thread-by-slot map in registers, so that every tracker
  // lookup sees its hold straight from one flop. The map is written when a
  // notice is accepted, kept while the notice waits and while it is worked
  // on, and cleared after. It sits behind a clock gate, and its data is the
  // map of the core pins unless it clears, so that the acceptance reaches
  // the gate alone.
  logic [CORES_PER_PART-1:0] working;
  logic [CORES_PER_PART-1:0] working_next;
  logic                      finishing;

  assign finishing = state == EDIT_APPLY || (state != EDIT_IDLE && work_cancel);

  always_comb begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      working_next[core] = (take && take_select[core]) || (working[core] && !finishing);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working <= '0;
    end else begin
      working <= working_next;
    end
  end

  for (genvar core = 0; core < CORES_PER_PART; core++) begin : g_hold
    logic                                 clearing;
    logic                                 gated_clk;
    logic [THREAD_SPACE-1:0]              thread;
    logic [SLOTS-1:0]                     slots;
    logic [THREAD_SPACE-1:0][SLOTS-1:0]   map;

    assign clearing = !rst_n
                      || ((pending[core] || working[core])
                          && !(pending[core] && !(take && take_select[core]) && !dropped[core])
                          && !working_next[core]);
    assign thread = THREAD_SPACE'(1) << core_ed_thread[core];
    assign slots = SLOTS'({SLOTS{1'b1}} << core_ed_offset[core][OFFSET_W-1:OFFSET_W-SLOT_W]);

    pfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept[core] || clearing),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int index = 0; index < THREAD_SPACE; index++) begin
        map[index] <= !clearing && thread[index] ? slots : '0;
      end
    end

    assign hold[core] = map;
  end

  assign idle = state == EDIT_IDLE && pending == '0;

endmodule
