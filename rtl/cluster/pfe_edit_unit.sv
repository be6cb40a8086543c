// Edit notice ports and edit record update

module pfe_edit_unit
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     block,

  input  logic [CORES_PER_PART-1:0]                core_ed_valid,
  output logic [CORES_PER_PART-1:0]                core_ed_ready,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]  core_ed_thread,
  input  logic [CORES_PER_PART-1:0][OFFSET_W-1:0]  core_ed_offset,
  input  logic [CORES_PER_PART-1:0][DELTA_W-1:0]   core_ed_delta,

  input  logic [CORES_PER_PART-1:0]                release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]  release_thread,

  output logic [CORES_PER_PART-1:0]                hold_valid,
  output logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] hold_thread,
  output logic [CORES_PER_PART-1:0][SLOTS-1:0]     hold_slots,

  output logic [CORE_W-1:0]                        record_core,
  output logic [THREAD_W-1:0]                      record_thread,
  input  logic [REC_W-1:0]                         record,
  input  logic                                     record_active,
  input  logic [ADDR_W-1:0]                        record_handle,

  output logic                                     squash_valid,
  output logic [CORE_W-1:0]                        squash_core,
  output logic [THREAD_W-1:0]                      squash_thread,
  output logic [SLOT_W-1:0]                        squash_first,
  output logic [REC_W-1:0]                         squash_record,

  output logic                                     align_start,
  output logic [ADDR_W-1:0]                        align_handle,
  input  logic                                     align_busy,

  output logic                                     idle
);

  typedef enum logic [1:0] {
    EDIT_IDLE,
    EDIT_READ,
    EDIT_COMPOSE,
    EDIT_APPLY
  } edit_state_t;

  edit_state_t state;

  // Hold one notice per core
  logic                                    ready_q;
  logic [CORES_PER_PART-1:0]               pending;
  logic [CORES_PER_PART-1:0][THREAD_W-1:0] pending_thread;
  logic [CORES_PER_PART-1:0][OFFSET_W-1:0] pending_offset;
  logic [CORES_PER_PART-1:0][DELTA_W-1:0]  pending_delta;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] pending_thread_select;
  logic [CORES_PER_PART-1:0][SLOTS-1:0]    pending_slots;
  logic [CORES_PER_PART-1:0]               accept;
  logic                                    take;
  logic [CORE_W-1:0]                       take_core;

  logic [CORES_PER_PART-1:0]               dropped;

  assign accept = core_ed_valid & {CORES_PER_PART{ready_q}};

  // Take the lowest core's notice, unless its thread is released now
  always_comb begin
    take = 1'b0;
    take_core = '0;
    for (int core = CORES_PER_PART - 1; core >= 0; core--) begin
      dropped[core] = release_valid[core] && release_thread[core] == pending_thread[core];
      if (pending[core] && !dropped[core]) begin
        take = state == EDIT_IDLE && !align_busy;
        take_core = CORE_W'(core);
      end
    end
  end

  // Drop a waiting notice when its thread is released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        if (accept[core]) begin
          pending[core] <= 1'b1;
        end else if (take && take_core == CORE_W'(core)) begin
          pending[core] <= 1'b0;
        end else if (dropped[core]) begin
          pending[core] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      if (accept[core]) begin
        pending_thread[core] <= core_ed_thread[core];
        pending_offset[core] <= core_ed_offset[core];
        pending_delta[core] <= core_ed_delta[core];
        pending_thread_select[core] <= THREAD_SPACE'(1) << core_ed_thread[core];
        pending_slots[core] <= SLOTS'({SLOTS{1'b1}} << core_ed_offset[core][OFFSET_W-1:OFFSET_W-SLOT_W]);
      end
    end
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
  logic [CORE_W-1:0]   work_core;
  logic [THREAD_W-1:0] work_thread;
  logic [OFFSET_W-1:0] work_offset;
  logic [DELTA_W-1:0]  work_delta;
  logic [THREAD_SPACE-1:0] work_thread_select;
  logic [SLOTS-1:0]    work_slots;
  logic [CORES_PER_PART-1:0] work_core_select;
  logic                work_cancel;

  assign work_cancel = release_valid[work_core] && release_thread[work_core] == work_thread;

  always_ff @(posedge clk) begin
    if (take) begin
      work_core <= take_core;
      work_thread <= pending_thread[take_core];
      work_offset <= pending_offset[take_core];
      work_delta <= pending_delta[take_core];
      work_thread_select <= pending_thread_select[take_core];
      work_slots <= pending_slots[take_core];
      work_core_select <= CORES_PER_PART'(1) << take_core;
    end
  end

  // Read the thread's record
  edit_record_t        old_record;
  logic                old_active;
  logic [ADDR_W-1:0]   old_handle;

  assign record_core = work_core;
  assign record_thread = work_thread;

  always_ff @(posedge clk) begin
    if (state == EDIT_READ) begin
      old_record <= edit_record_t'(record);
      old_active <= record_active;
      old_handle <= record_handle;
    end
  end

  // Compose the notice into the record. Keep the old base, because bytes
  // before the offset keep their source, and keep the zeros before the
  // offset when a removal starts inside the zero run.
  localparam int SUM_W = RUN_W + 2;

  logic [SUM_W-1:0]  base_wide;
  logic [SUM_W-1:0]  offset_wide;
  logic [SUM_W-1:0]  zeros_wide;
  logic [SUM_W-1:0]  gap_wide;
  logic [SUM_W-1:0]  amount;
  logic [SUM_W-1:0]  lead;
  logic              grow;
  logic              composes;
  logic [SUM_W-1:0]  new_zeros;
  logic [SUM_W-1:0]  new_gap;
  edit_record_t      new_record;

  function automatic logic [RUN_W-1:0] saturate(input logic [SUM_W-1:0] value);
    return value > SUM_W'({RUN_W{1'b1}}) ? {RUN_W{1'b1}} : value[RUN_W-1:0];
  endfunction

  always_comb begin
    grow = !work_delta[DELTA_W-1];
    amount = grow ? SUM_W'(work_delta) : SUM_W'(-$signed(work_delta));
    offset_wide = SUM_W'(work_offset);
    if (old_record.valid) begin
      base_wide = SUM_W'(old_record.base);
      zeros_wide = SUM_W'(old_record.zeros);
      gap_wide = SUM_W'(old_record.gap);
    end else begin
      base_wide = offset_wide;
      zeros_wide = '0;
      gap_wide = '0;
    end
    lead = offset_wide - base_wide;
    composes = old_active && offset_wide >= base_wide && offset_wide <= base_wide + zeros_wide;
    if (grow) begin
      new_zeros = zeros_wide + amount;
      new_gap = gap_wide;
    end else if (zeros_wide >= amount + lead) begin
      new_zeros = zeros_wide - amount;
      new_gap = gap_wide;
    end else begin
      new_zeros = lead;
      new_gap = gap_wide + amount + lead - zeros_wide;
    end
    new_record.valid = 1'b1;
    new_record.base = base_wide[OFFSET_W-1:0];
    new_record.zeros = saturate(new_zeros);
    new_record.gap = saturate(new_gap);
  end

  logic composed;

  always_ff @(posedge clk) begin
    if (state == EDIT_COMPOSE) begin
      composed <= composes;
      squash_record <= new_record;
    end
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
          state <= work_cancel ? EDIT_IDLE : EDIT_COMPOSE;
        end
        EDIT_COMPOSE: begin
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
  assign squash_thread = work_thread;
  assign squash_first = work_offset[OFFSET_W-1:OFFSET_W-SLOT_W];
  assign align_start = squash_valid && !work_cancel;
  assign align_handle = old_handle;

  // Hold the squashed slots from acceptance until the squash, as one-hot
  // thread and slot masks taken from flops
  always_comb begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      logic working;
      working = state != EDIT_IDLE && work_core_select[core];
      hold_valid[core] = pending[core] || working;
      hold_thread[core] = working ? work_thread_select : pending_thread_select[core];
      hold_slots[core] = working ? work_slots : pending_slots[core];
    end
  end

  assign idle = state == EDIT_IDLE && pending == '0;

endmodule
