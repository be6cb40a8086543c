// Partition internal definitions

package pfe_cluster_pkg;

  import pfe_pkg::*;

  // slot states
  parameter logic [1:0] SLOT_EMPTY = 2'd0;
  parameter logic [1:0] SLOT_FLIGHT = 2'd1;
  parameter logic [1:0] SLOT_REBUILD = 2'd2;
  parameter logic [1:0] SLOT_VALID = 2'd3;

  // read port queues
  parameter int MISS_ENTRIES = 4;
  parameter int MISS_W = 2;
  parameter int QUEUE_ENTRIES = 2;

  // thread index space, always the full 3-bit field
  parameter int THREAD_SPACE = 1 << THREAD_W;

  // local buffer word of a slot
  parameter int WORD_W = THREAD_W + SLOT_W;

  // Edit record: edit point, zero run (0 to 511) and shift (-512 to 511)
  parameter int RUN_W = 9;
  parameter int SHIFT_W = 10;
  parameter int REC_W = 1 + OFFSET_W + RUN_W + SHIFT_W;

  typedef struct packed {
    logic                       valid;
    logic [OFFSET_W-1:0]        base;
    logic [RUN_W-1:0]           zeros;
    logic signed [SHIFT_W-1:0]  shift;
  } edit_record_t;

  // aligner staging entries: shifted lines 0 to 8, identity line 9
  parameter int STAGE_W = 4;
  parameter int SHIFT_ENTRIES = 9;
  parameter int IDENTITY_ENTRY = 9;

  // Bank of a line a few lines past a handle. The XOR of the handle's upper
  // groups, with and without a carry into them, is formed once per packet,
  // so that only the low group's sum is left for the fetch.
  parameter int UPPER_W = 2 * BANK_W;

  function automatic logic [UPPER_W-1:0] bank_upper(input logic [ADDR_W-1:0] handle);
    logic [ADDR_W-BANK_W-1:0] upper;
    logic [ADDR_W-BANK_W-1:0] carried;
    logic [BANK_W-1:0]        plain_bank;
    logic [BANK_W-1:0]        carried_bank;
    upper = handle[ADDR_W-1:BANK_W];
    carried = upper + 1'b1;
    plain_bank = '0;
    carried_bank = '0;
    for (int group = 0; group < ADDR_W / BANK_W - 1; group++) begin
      plain_bank = plain_bank ^ upper[group*BANK_W +: BANK_W];
      carried_bank = carried_bank ^ carried[group*BANK_W +: BANK_W];
    end
    return {carried_bank, plain_bank};
  endfunction

  function automatic logic [BANKS-1:0] bank_near(
    input logic [BANK_W-1:0]  handle_low,
    input logic [SLOT_W-1:0]  offset,
    input logic [UPPER_W-1:0] upper
  );
    logic [BANK_W:0] sum;
    sum = {1'b0, handle_low} + {1'b0, offset};
    return BANKS'(1) << (sum[BANK_W-1:0] ^ (sum[BANK_W] ? upper[UPPER_W-1:BANK_W] : upper[BANK_W-1:0]));
  endfunction

  // slot fetch tag
  function automatic logic [TAG_W-1:0] slot_tag(
    input logic [CORE_W-1:0]   core,
    input logic [THREAD_W-1:0] thread,
    input logic [SLOT_W-1:0]   slot,
    input logic                gen
  );
    return {1'b0, core, thread, 1'b0, slot, gen};
  endfunction

  // aligner fetch tag
  function automatic logic [TAG_W-1:0] align_tag(
    input logic [CORE_W-1:0]   core,
    input logic [THREAD_W-1:0] thread,
    input logic [STAGE_W-1:0]  entry
  );
    return {1'b1, core, thread, entry, 1'b0};
  endfunction

endpackage
