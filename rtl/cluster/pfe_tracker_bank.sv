// Line-state tracker bank of one core

module pfe_tracker_bank
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  input  logic [THREAD_SPACE-1:0]              lookup_thread,
  input  logic [SLOTS-1:0]                     lookup_slot,
  output logic                                 lookup_readable,

  input  logic [MISS_ENTRIES-1:0][THREAD_SPACE-1:0] wake_thread,
  input  logic [MISS_ENTRIES-1:0][SLOTS-1:0]   wake_slot,
  output logic [MISS_ENTRIES-1:0]              wake_readable,
  output logic [MISS_ENTRIES-1:0]              wake_fetchable,

  input  logic [THREAD_SPACE-1:0]              demand_thread,
  input  logic [SLOTS-1:0]                     demand_slot,
  output logic                                 demand_fetchable,
  output logic                                 demand_gen,

  input  logic [THREAD_SPACE-1:0]              expand_thread,
  input  logic [SLOTS-1:0]                     expand_slot,
  output logic                                 expand_fetchable,
  output logic                                 expand_wait,
  output logic                                 expand_gen,

  input  logic [THREAD_W-1:0]                  handle_thread,
  output logic [ADDR_W-1:0]                    handle,

  input  logic                                 issue_valid,
  input  logic [THREAD_W-1:0]                  issue_thread,
  input  logic [SLOT_W-1:0]                    issue_slot,

  input  logic                                 ret_valid,
  input  logic [THREAD_W-1:0]                  ret_thread,
  input  logic [SLOT_W-1:0]                    ret_slot,
  input  logic                                 ret_gen,
  output logic                                 ret_live,

  input  logic                                 hold_valid,
  input  logic [THREAD_SPACE-1:0]              hold_thread,
  input  logic [SLOTS-1:0]                     hold_slots,

  input  logic                                 squash_valid,
  input  logic [THREAD_W-1:0]                  squash_thread,
  input  logic [SLOT_W-1:0]                    squash_first,
  input  logic [REC_W-1:0]                     squash_record,

  input  logic                                 align_valid,
  input  logic [THREAD_W-1:0]                  align_thread,
  input  logic [SLOT_W-1:0]                    align_slot,

  input  logic                                 release_valid,
  input  logic [THREAD_W-1:0]                  release_thread,

  input  logic                                 dispatch_valid,
  input  logic [THREAD_W-1:0]                  dispatch_thread,
  input  logic [ADDR_W-1:0]                    dispatch_handle,

  input  logic [THREAD_W-1:0]                  record_thread,
  output logic [REC_W-1:0]                     record,
  output logic                                 record_active,
  output logic [ADDR_W-1:0]                    record_handle,

  output logic [THREAD_SPACE-1:0]              thread_clean,
  output logic                                 busy
);

  logic [THREAD_SPACE-1:0][SLOTS-1:0][1:0] state;
  logic [THREAD_SPACE-1:0][SLOTS-1:0]      gen;
  logic [THREAD_SPACE-1:0][SLOTS-1:0]      stale;
  logic [THREAD_SPACE-1:0]                 active;
  logic [THREAD_SPACE-1:0][ADDR_W-1:0]     handles;
  logic [THREAD_SPACE-1:0][REC_W-1:0]      records;

  // Register the reset and the BIST clear for this bank, to split their
  // fan-out from the partition's own registers
  logic bank_rst_n;
  logic bank_clear;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
    bank_clear <= clear;
  end

  // Read threads above THREADS as inactive and empty
  for (genvar thread = 0; thread < THREAD_SPACE; thread++) begin : g_thread
    if (thread < THREADS) begin : g_live
      pfe_tracker_thread u_thread (
        .clk             (clk),
        .rst_n           (bank_rst_n),
        .clear           (bank_clear),
        .issue_valid     (issue_valid && issue_thread == THREAD_W'(thread)),
        .issue_slot      (issue_slot),
        .ret_valid       (ret_valid && ret_thread == THREAD_W'(thread)),
        .ret_slot        (ret_slot),
        .ret_gen         (ret_gen),
        .squash_valid    (squash_valid && squash_thread == THREAD_W'(thread)),
        .squash_first    (squash_first),
        .align_valid     (align_valid && align_thread == THREAD_W'(thread)),
        .align_slot      (align_slot),
        .release_valid   (release_valid && release_thread == THREAD_W'(thread)),
        .dispatch_valid  (dispatch_valid && dispatch_thread == THREAD_W'(thread)),
        .dispatch_handle (dispatch_handle),
        .record_write    (squash_valid && squash_thread == THREAD_W'(thread)),
        .record_data     (squash_record),
        .state           (state[thread]),
        .gen             (gen[thread]),
        .stale           (stale[thread]),
        .active          (active[thread]),
        .handle          (handles[thread]),
        .record          (records[thread])
      );
    end else begin : g_absent
      assign state[thread] = '0;
      assign gen[thread] = '0;
      assign stale[thread] = '0;
      assign active[thread] = 1'b0;
      assign handles[thread] = '0;
      assign records[thread] = '0;
    end
  end

  // Precompute slot conditions for the one-hot lookups
  logic [THREAD_SPACE-1:0][SLOTS-1:0] readable;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] fetchable;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] waiting;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] forwarded;

  always_comb begin
    for (int thread = 0; thread < THREAD_SPACE; thread++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic hold;
        logic empty;
        hold = hold_valid && hold_thread[thread] && hold_slots[slot];
        empty = state[thread][slot] == SLOT_EMPTY;
        readable[thread][slot] = !active[thread] || (!hold && state[thread][slot] == SLOT_VALID);
        fetchable[thread][slot] = active[thread] && !hold && empty && !stale[thread][slot];
        waiting[thread][slot] = active[thread] && empty && (hold || stale[thread][slot]);
        forwarded[thread][slot] = !hold && ret_valid && ret_thread == THREAD_W'(thread)
                                  && ret_slot == SLOT_W'(slot) && state[thread][slot] == SLOT_FLIGHT
                                  && gen[thread][slot] == ret_gen;
      end
    end
  end

  function automatic logic pick(
    input logic [THREAD_SPACE-1:0][SLOTS-1:0] condition,
    input logic [THREAD_SPACE-1:0]            thread,
    input logic [SLOTS-1:0]                   slot
  );
    logic result;
    result = 1'b0;
    for (int index = 0; index < THREAD_SPACE; index++) begin
      result = result || (thread[index] && (condition[index] & slot) != '0);
    end
    return result;
  endfunction

  // Look up the miss entries
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      wake_readable[entry] = pick(readable, wake_thread[entry], wake_slot[entry]);
      wake_fetchable[entry] = pick(fetchable, wake_thread[entry], wake_slot[entry]);
    end
  end

  // Check the demand candidate
  assign demand_fetchable = pick(fetchable, demand_thread, demand_slot);
  assign demand_gen = pick(gen, demand_thread, demand_slot);

  // Check the template candidate. A slot that is not empty, or a thread that
  // is not active, needs no fetch.
  assign expand_fetchable = pick(fetchable, expand_thread, expand_slot);
  assign expand_wait = pick(waiting, expand_thread, expand_slot);
  assign expand_gen = pick(gen, expand_thread, expand_slot);

  // Look up the read, and forward a return of this cycle to it
  assign lookup_readable = pick(readable | forwarded, lookup_thread, lookup_slot);

  // Check a returned line against its slot
  assign ret_live = ret_valid && state[ret_thread][ret_slot] == SLOT_FLIGHT
                    && gen[ret_thread][ret_slot] == ret_gen;

  // Read handles and records
  assign handle = handles[handle_thread];
  assign record = records[record_thread];
  assign record_active = active[record_thread];
  assign record_handle = handles[record_thread];

  // Find threads with nothing in flight
  always_comb begin
    busy = 1'b0;
    for (int thread = 0; thread < THREAD_SPACE; thread++) begin
      logic in_flight;
      in_flight = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        in_flight = in_flight || state[thread][slot] == SLOT_FLIGHT || stale[thread][slot];
      end
      thread_clean[thread] = !in_flight;
      busy = busy || in_flight;
    end
  end

endmodule
