// Bingley-PFE shared parameters

package pfe_pkg;

  // sizing
  parameter int THREADS = 3;
  parameter int THREAD_W = 3;
  parameter int PARTS = 6;
  parameter int CORES_PER_PART = 6;
  parameter int CORES = PARTS * CORES_PER_PART;
  parameter int CORE_W = 3;
  parameter int PART_W = 3;
  parameter int SLOTS = 8;
  parameter int SLOT_W = 3;
  parameter int BANKS = 8;
  parameter int BANK_W = 3;
  parameter int CLASSES = 64;
  parameter int CLASS_W = 6;
  parameter int RULES = 64;
  parameter int MACROS_PER_PART = 7;
  parameter int MACROS = PARTS * MACROS_PER_PART;

  // widths
  parameter int HDR_W = 512;
  parameter int LINE_W = 256;
  parameter int RDATA_W = 128;
  parameter int ADDR_W = 24;
  parameter int LEN_W = 14;
  parameter int OFFSET_W = 8;
  parameter int DELTA_W = 9;
  parameter int RD_ADDR_W = 4;
  parameter int RD_TAG_W = 4;
  parameter int TAG_W = 12;
  parameter int BANK_TAG_W = PART_W + TAG_W;
  parameter int KEY_W = 40;
  parameter int MEM_ADDR_W = 6;
  parameter int CFG_ADDR_W = 9;

  // queue and credit depths, derived in the specification
  parameter int BANK_CREDITS = 8;
  parameter int RET_CREDITS = 10;
  parameter int VOQ_DEPTH = 4;
  parameter int DSP_CREDITS = 6;
  parameter int ALIGN_LINES = 10;

  // bank latency bound and the quiet window after a clk reset
  parameter int BANK_LATENCY_MAX = 8;
  parameter int QUIET_CYCLES = 16;

  // request tag fields
  parameter int TAG_KIND = 11;
  parameter int TAG_CORE_LSB = 8;
  parameter int TAG_THREAD_LSB = 5;
  parameter int TAG_INDEX_LSB = 1;
  parameter int TAG_GEN = 0;

  // template base selects
  parameter logic [1:0] BASE_ZERO = 2'd0;
  parameter logic [1:0] BASE_L2 = 2'd1;
  parameter logic [1:0] BASE_L3 = 2'd2;
  parameter logic [1:0] BASE_L4 = 2'd3;

  // bank of a line address: XOR of every 3-bit group
  function automatic logic [BANK_W-1:0] bank_of(input logic [ADDR_W-1:0] line_addr);
    logic [BANK_W-1:0] bank;
    bank = '0;
    for (int group = 0; group < ADDR_W / BANK_W; group++) begin
      bank = bank ^ line_addr[group*BANK_W +: BANK_W];
    end
    return bank;
  endfunction

endpackage
