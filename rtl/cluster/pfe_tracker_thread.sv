// Line-state tracker, one thread

module pfe_tracker_thread
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  input  logic                  issue_valid,
  input  logic [SLOTS-1:0]      issue_slots,

  input  logic                  ret_valid,
  input  logic [SLOTS-1:0]      ret_slots,
  input  logic                  ret_gen,

  input  logic                  squash_valid,
  input  logic [SLOTS-1:0]      squash_slots,

  input  logic                  align_valid,
  input  logic [SLOTS-1:0]      align_slots,

  input  logic                  release_valid,

  input  logic                  dispatch_valid,
  input  logic [ADDR_W-1:0]     dispatch_handle,
  input  logic [UPPER_W-1:0]    dispatch_upper,

  input  logic                  record_write,
  input  logic [REC_W-1:0]      record_data,

  output logic [SLOTS-1:0][1:0] state,
  output logic [SLOTS-1:0]      gen,
  output logic [SLOTS-1:0]      stale,
  output logic                  active,
  output logic [SLOTS-1:0]      active_slots,
  output logic [ADDR_W-1:0]     handle,
  output logic [UPPER_W-1:0]    handle_upper,
  output logic [REC_W-1:0]      record
);

  logic [SLOTS-1:0][1:0] state_next;
  logic [SLOTS-1:0]      gen_next;
  logic [SLOTS-1:0]      stale_next;
  logic                  ret_gen_match;

  // Compare the returned generation once per thread, since the return names
  // one slot
  assign ret_gen_match = ((ret_slots & gen) != '0) == ret_gen;

  // Apply the events of one cycle in the order issue, return, aligner write,
  // squash and release. Supersede at once a fetch whose slot is no longer
  // empty or whose thread was released, so that its line is dropped. An
  // issue and a return never meet on one slot, so the return, which comes
  // late in the cycle, is compared with the slot's own state.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic       issue_here;
      logic       taken;
      logic       superseded;
      logic       return_here;
      logic       live;
      logic [1:0] issued_state;
      logic       in_flight;
      logic       squash_here;
      logic       bump;

      // issue a fetch
      issue_here = issue_valid && issue_slots[slot];
      taken = issue_here && state[slot] == SLOT_EMPTY && active_slots[slot];
      superseded = issue_here && !taken;
      issued_state = taken ? SLOT_FLIGHT : state[slot];

      // take a returned line
      return_here = ret_valid && ret_slots[slot];
      live = return_here && state[slot] == SLOT_FLIGHT && ret_gen_match;

      // squash for an edit, or release the thread
      squash_here = squash_valid && squash_slots[slot];
      in_flight = issued_state == SLOT_FLIGHT && !live;
      bump = (squash_here || release_valid) && in_flight;

      if (release_valid) begin
        state_next[slot] = SLOT_EMPTY;
      end else if (squash_here) begin
        state_next[slot] = SLOT_REBUILD;
      end else if (live || (align_valid && align_slots[slot] && issued_state == SLOT_REBUILD)) begin
        state_next[slot] = SLOT_VALID;
      end else begin
        state_next[slot] = issued_state;
      end
      gen_next[slot] = gen[slot] ^ superseded ^ bump;
      stale_next[slot] = (stale[slot] && !(return_here && !live)) || superseded || bump;
    end
  end

  // Update the slots. BIST runs only while nothing is in flight, so its
  // clear needs no generation bump.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= '0;
      gen <= '0;
      stale <= '0;
    end else begin
      state <= state_next;
      gen <= gen_next;
      stale <= stale_next;
    end
  end

  // Mark the thread's packet, which BIST leaves in place. Each slot has its
  // own copy of the flag, to split its fan-out into the slot lookups.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_slots <= '0;
    end else if (dispatch_valid) begin
      active <= 1'b1;
      active_slots <= '1;
    end else if (release_valid) begin
      active <= 1'b0;
      active_slots <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      handle <= dispatch_handle;
      handle_upper <= dispatch_upper;
    end
  end

  // Keep the edit record
  always_ff @(posedge clk) begin
    if (!rst_n || clear || release_valid) begin
      record <= '0;
    end else if (record_write) begin
      record <= record_data;
    end
  end

endmodule
