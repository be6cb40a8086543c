// Partition port registers

module pfe_spine_port
  import pfe_pkg::*;
#(
  parameter int PART = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Dispatch and template bus at this column
  input  logic                  bus_dsp_valid,
  input  logic [PART_W-1:0]     bus_dsp_part,
  input  logic [CORE_W-1:0]     bus_dsp_core,
  input  logic [THREAD_W-1:0]   bus_dsp_thread,
  input  logic [ADDR_W-1:0]     bus_dsp_handle,
  input  logic [LEN_W-1:0]      bus_dsp_length,
  input  logic [CLASS_W-1:0]    bus_dsp_class,
  input  logic [OFFSET_W-1:0]   bus_dsp_l2,
  input  logic [OFFSET_W-1:0]   bus_dsp_l3,
  input  logic [OFFSET_W-1:0]   bus_dsp_l4,
  input  logic                  bus_cfg_valid,
  input  logic                  bus_cfg_write,
  input  logic [PART_W-1:0]     bus_cfg_part,
  input  logic [CFG_ADDR_W-1:0] bus_cfg_addr,
  input  logic [31:0]           bus_cfg_wdata,
  input  logic                  bus_bist_start,

  // Partition inputs
  output logic                  part_rst_n,
  output logic                  dsp_valid,
  output logic [CORE_W-1:0]     dsp_core,
  output logic [THREAD_W-1:0]   dsp_thread,
  output logic [ADDR_W-1:0]     dsp_handle,
  output logic [LEN_W-1:0]      dsp_length,
  output logic [CLASS_W-1:0]    dsp_class,
  output logic [OFFSET_W-1:0]   dsp_l2,
  output logic [OFFSET_W-1:0]   dsp_l3,
  output logic [OFFSET_W-1:0]   dsp_l4,
  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [31:0]           cfg_wdata,
  output logic                  bist_start,

  // Partition outputs
  input  logic                  dsp_credit,
  input  logic                  req_valid,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic                  ret_credit,
  input  logic                  rel_valid,
  input  logic [CORE_W-1:0]     rel_core,
  input  logic [THREAD_W-1:0]   rel_thread,
  input  logic                  cfg_rvalid,
  input  logic [31:0]           cfg_rdata,
  input  logic                  bist_done,
  input  logic [MACROS_PER_PART-1:0]   bist_fail,
  input  logic [MACROS_PER_PART*6-1:0] bist_fail_addr,
  input  logic                  bist_idle,

  // Registered partition outputs, westward and eastward
  output logic                  west_dsp_credit,
  output logic                  west_rel_valid,
  output logic [CORE_W-1:0]     west_rel_core,
  output logic [THREAD_W-1:0]   west_rel_thread,
  output logic                  west_cfg_rvalid,
  output logic [31:0]           west_cfg_rdata,
  output logic                  west_bist_done,
  output logic [MACROS_PER_PART-1:0]   west_bist_fail,
  output logic [MACROS_PER_PART*6-1:0] west_bist_fail_addr,
  output logic                  west_bist_idle,
  output logic                  east_req_valid,
  output logic [ADDR_W-1:0]     east_req_addr,
  output logic [TAG_W-1:0]      east_req_tag,
  output logic [BANK_W-1:0]     east_req_bank,
  output logic                  east_ret_credit
);

  // Partition reset, one register behind the column's copy
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // Keep what is addressed to this partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      cfg_valid <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      dsp_valid <= bus_dsp_valid && bus_dsp_part == PART_W'(PART);
      cfg_valid <= bus_cfg_valid && (bus_cfg_write || bus_cfg_part == PART_W'(PART));
      bist_start <= bus_bist_start;
    end
  end

  always_ff @(posedge clk) begin
    dsp_core <= bus_dsp_core;
    dsp_thread <= bus_dsp_thread;
    dsp_handle <= bus_dsp_handle;
    dsp_length <= bus_dsp_length;
    dsp_class <= bus_dsp_class;
    dsp_l2 <= bus_dsp_l2;
    dsp_l3 <= bus_dsp_l3;
    dsp_l4 <= bus_dsp_l4;
    cfg_write <= bus_cfg_write;
    cfg_addr <= bus_cfg_addr;
    cfg_wdata <= bus_cfg_wdata;
  end

  // Hold the registers that take partition outputs in reset a little longer
  // A partition clears its outputs up to three registers after its own
  // reset, which follows this one. A reset of only a few cycles would let
  // credits and releases from before it through.
  localparam int INBOUND_HOLD = 3;

  logic [INBOUND_HOLD-1:0] reset_history;
  logic                    inbound_rst_n;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[INBOUND_HOLD-2:0], rst_n};
  end

  assign inbound_rst_n = rst_n && &reset_history;

  // Partition outputs, westward and eastward
  always_ff @(posedge clk) begin
    if (!inbound_rst_n) begin
      west_dsp_credit <= 1'b0;
      west_rel_valid <= 1'b0;
      west_cfg_rvalid <= 1'b0;
      west_bist_done <= 1'b0;
      west_bist_idle <= 1'b0;
      east_req_valid <= 1'b0;
      east_ret_credit <= 1'b0;
    end else begin
      west_dsp_credit <= dsp_credit;
      west_rel_valid <= rel_valid;
      west_cfg_rvalid <= cfg_rvalid;
      west_bist_done <= bist_done;
      west_bist_idle <= bist_idle;
      east_req_valid <= req_valid;
      east_ret_credit <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    west_rel_core <= rel_core;
    west_rel_thread <= rel_thread;
    west_cfg_rdata <= cfg_rdata;
    west_bist_fail <= bist_fail;
    west_bist_fail_addr <= bist_fail_addr;
    east_req_addr <= req_addr;
    east_req_tag <= req_tag;
  end

  // Find the bank here, which keeps the XOR tree off the queue write at the east end
  always_ff @(posedge clk) begin
    east_req_bank <= bank_of(req_addr);
  end

endmodule
