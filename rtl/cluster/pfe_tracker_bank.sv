// Line-state tracker bank of one core

module pfe_tracker_bank
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      clear,

  input  logic [THREAD_SPACE-1:0]                   lookup_thread,
  input  logic [SLOTS-1:0]                          lookup_slot,
  output logic                                      lookup_readable,

  input  logic [MISS_ENTRIES-1:0][THREAD_SPACE-1:0] wake_thread,
  input  logic [MISS_ENTRIES-1:0][SLOTS-1:0]        wake_slot,
  output logic [MISS_ENTRIES-1:0]                   wake_readable,
  output logic [MISS_ENTRIES-1:0]                   wake_fetchable,

  input  logic [THREAD_SPACE-1:0]                   demand_thread,
  input  logic [SLOTS-1:0]                          demand_slot,
  output logic                                      demand_fetchable,
  output logic                                      demand_gen,

  input  logic [1:0][THREAD_SPACE-1:0]              expand_thread,
  input  logic [1:0][SLOTS-1:0]                     expand_slot,
  output logic [1:0]                                expand_fetchable,
  output logic [1:0]                                expand_wait,
  output logic [1:0]                                expand_gen,

  input  logic [THREAD_SPACE-1:0]                   handle_thread,
  output logic [ADDR_W-1:0]                         handle,
  output logic [UPPER_W-1:0]                        handle_upper,

  input  logic                                      issue_valid,
  input  logic [THREAD_SPACE-1:0]                   issue_thread,
  input  logic [SLOTS-1:0]                          issue_slot,

  input  logic                                      ret_valid,
  input  logic [THREAD_SPACE-1:0]                   ret_thread,
  input  logic [SLOTS-1:0]                          ret_slot,
  input  logic                                      ret_gen,
  output logic                                      ret_live,

  input  logic [THREAD_SPACE-1:0][SLOTS-1:0]        hold,

  input  logic                                      squash_valid,
  input  logic [THREAD_SPACE-1:0]                   squash_thread,
  input  logic [SLOTS-1:0]                          squash_slots,
  input  logic [REC_W-1:0]                          squash_record,

  input  logic                                      align_valid,
  input  logic [THREAD_SPACE-1:0]                   align_thread,
  input  logic [SLOTS-1:0]                          align_slot,

  input  logic                                      release_valid,
  input  logic [THREAD_SPACE-1:0]                   release_thread,

  input  logic                                      dispatch_valid,
  input  logic [THREAD_SPACE-1:0]                   dispatch_thread,
  input  logic [ADDR_W-1:0]                         dispatch_handle,
  input  logic [UPPER_W-1:0]                        dispatch_upper,

  input  logic [THREAD_SPACE-1:0]                   record_thread,
  output logic [REC_W-1:0]                          record,
  output logic                                      record_active,
  output logic [ADDR_W-1:0]                         record_handle,

  output logic [THREAD_SPACE-1:0]                   thread_clean,
  output logic                                      busy
);

  logic [THREAD_SPACE-1:0][SLOTS-1:0][1:0] state;
  logic [THREAD_SPACE-1:0][SLOTS-1:0]      gen;
  logic [THREAD_SPACE-1:0][SLOTS-1:0]      stale;
  logic [THREAD_SPACE-1:0]                 active;
  logic [THREAD_SPACE-1:0][SLOTS-1:0]      active_slots;
  logic [THREAD_SPACE-1:0][ADDR_W-1:0]     handles;
  logic [THREAD_SPACE-1:0][UPPER_W-1:0]    uppers;
  logic [THREAD_SPACE-1:0][REC_W-1:0]      records;

  // Register the reset and the BIST clear for each thread, to split their
  // fan-out
  logic [THREAD_SPACE-1:0] thread_rst_n;
  logic [THREAD_SPACE-1:0] thread_clear;

  always_ff @(posedge clk) begin
    thread_rst_n <= {THREAD_SPACE{rst_n}};
    thread_clear <= {THREAD_SPACE{clear}};
  end

  // Read threads above THREADS as inactive and empty
  for (genvar thread = 0; thread < THREAD_SPACE; thread++) begin : g_thread
    if (thread < THREADS) begin : g_live
      pfe_tracker_thread u_thread (
        .clk             (clk),
        .rst_n           (thread_rst_n[thread]),
        .clear           (thread_clear[thread]),
        .issue_valid     (issue_valid && issue_thread[thread]),
        .issue_slots     (issue_slot),
        .ret_valid       (ret_valid && ret_thread[thread]),
        .ret_slots       (ret_slot),
        .ret_gen         (ret_gen),
        .squash_valid    (squash_valid && squash_thread[thread]),
        .squash_slots    (squash_slots),
        .align_valid     (align_valid && align_thread[thread]),
        .align_slots     (align_slot),
        .release_valid   (release_valid && release_thread[thread]),
        .dispatch_valid  (dispatch_valid && dispatch_thread[thread]),
        .dispatch_handle (dispatch_handle),
        .dispatch_upper  (dispatch_upper),
        .record_write    (squash_valid && squash_thread[thread]),
        .record_data     (squash_record),
        .state           (state[thread]),
        .gen             (gen[thread]),
        .stale           (stale[thread]),
        .active          (active[thread]),
        .active_slots    (active_slots[thread]),
        .handle          (handles[thread]),
        .handle_upper    (uppers[thread]),
        .record          (records[thread])
      );
    end else begin : g_absent
      assign state[thread] = '0;
      assign gen[thread] = '0;
      assign stale[thread] = '0;
      assign active[thread] = 1'b0;
      assign active_slots[thread] = '0;
      assign handles[thread] = '0;
      assign uppers[thread] = '0;
      assign records[thread] = '0;
    end
  end

  // Precompute slot conditions for the one-hot lookups
  logic [THREAD_SPACE-1:0][SLOTS-1:0] readable;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] fetchable;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] waiting;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] flight;
  logic [THREAD_SPACE-1:0][SLOTS-1:0] flight_open;

  always_comb begin
    for (int thread = 0; thread < THREAD_SPACE; thread++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic held;
        logic empty;
        held = hold[thread][slot];
        empty = state[thread][slot] == SLOT_EMPTY;
        flight[thread][slot] = state[thread][slot] == SLOT_FLIGHT;
        readable[thread][slot] = !active_slots[thread][slot] || (!held && state[thread][slot] == SLOT_VALID);
        fetchable[thread][slot] = active_slots[thread][slot] && !held && empty && !stale[thread][slot];
        waiting[thread][slot] = active_slots[thread][slot] && empty && (held || stale[thread][slot]);
        flight_open[thread][slot] = !held && flight[thread][slot];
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

  // Check the template candidates. A slot that is not empty, or a thread
  // that is not active, needs no fetch.
  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      expand_fetchable[stage] = pick(fetchable, expand_thread[stage], expand_slot[stage]);
      expand_wait[stage] = pick(waiting, expand_thread[stage], expand_slot[stage]);
      expand_gen[stage] = pick(gen, expand_thread[stage], expand_slot[stage]);
    end
  end

  // Look up the read, and forward a return of this cycle to it. The return
  // is matched by its one-hot thread and slot, and its generation with the
  // looked-up slot's, so the return buffer head meets only the last gates.
  logic lookup_valid_line;
  logic lookup_in_flight;
  logic lookup_returning;

  assign lookup_valid_line = pick(readable, lookup_thread, lookup_slot);
  assign lookup_in_flight = pick(flight_open, lookup_thread, lookup_slot)
                            && pick(gen, lookup_thread, lookup_slot) == ret_gen;
  assign lookup_returning = ret_valid && (ret_thread & lookup_thread) != '0 && (ret_slot & lookup_slot) != '0;
  assign lookup_readable = lookup_valid_line || (lookup_returning && lookup_in_flight);

  // Check a returned line against its slot
  assign ret_live = ret_valid && pick(flight, ret_thread, ret_slot) && pick(gen, ret_thread, ret_slot) == ret_gen;

  // Read handles and records by one-hot thread
  always_comb begin
    handle = '0;
    handle_upper = '0;
    record = '0;
    record_active = 1'b0;
    record_handle = '0;
    for (int thread = 0; thread < THREAD_SPACE; thread++) begin
      handle = handle | (handles[thread] & {ADDR_W{handle_thread[thread]}});
      handle_upper = handle_upper | (uppers[thread] & {UPPER_W{handle_thread[thread]}});
      record = record | (records[thread] & {REC_W{record_thread[thread]}});
      record_active = record_active | (active[thread] & record_thread[thread]);
      record_handle = record_handle | (handles[thread] & {ADDR_W{record_thread[thread]}});
    end
  end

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
