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

  // Edit record. The zero run and the memory gap saturate at 511 bytes.
  parameter int RUN_W = 9;
  parameter int REC_W = 1 + OFFSET_W + RUN_W + RUN_W;

  typedef struct packed {
    logic                valid;
    logic [OFFSET_W-1:0] base;
    logic [RUN_W-1:0]    zeros;
    logic [RUN_W-1:0]    gap;
  } edit_record_t;

  // aligner staging entries: shifted lines 0 to 8, identity line 9
  parameter int STAGE_W = 4;
  parameter int SHIFT_ENTRIES = 9;
  parameter int IDENTITY_ENTRY = 9;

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
