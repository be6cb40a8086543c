// Bingley-PFE top level

module pfe_top
  import pfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          tck,
  input  logic                          trst_n,

  // Header input
  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic [HDR_W-1:0]              hdr_data,
  input  logic [ADDR_W-1:0]             hdr_handle,
  input  logic [LEN_W-1:0]              hdr_length,

  // Core ports
  input  logic [CORES-1:0]              core_rd_valid,
  output logic [CORES-1:0]              core_rd_ready,
  input  logic [CORES*THREAD_W-1:0]     core_rd_thread,
  input  logic [CORES*RD_ADDR_W-1:0]    core_rd_addr,
  input  logic [CORES*RD_TAG_W-1:0]     core_rd_tag,
  output logic [CORES-1:0]              core_rd_rvalid,
  output logic [CORES*RDATA_W-1:0]      core_rd_rdata,
  output logic [CORES*RD_TAG_W-1:0]     core_rd_rtag,
  input  logic [CORES-1:0]              core_ed_valid,
  output logic [CORES-1:0]              core_ed_ready,
  input  logic [CORES*THREAD_W-1:0]     core_ed_thread,
  input  logic [CORES*OFFSET_W-1:0]     core_ed_offset,
  input  logic [CORES*DELTA_W-1:0]      core_ed_delta,
  output logic [CORES-1:0]              core_ds_valid,
  output logic [CORES*THREAD_W-1:0]     core_ds_thread,
  output logic [CORES*ADDR_W-1:0]       core_ds_handle,
  output logic [CORES*LEN_W-1:0]        core_ds_length,
  output logic [CORES*CLASS_W-1:0]      core_ds_class,
  output logic [CORES*OFFSET_W-1:0]     core_ds_l2,
  output logic [CORES*OFFSET_W-1:0]     core_ds_l3,
  output logic [CORES*OFFSET_W-1:0]     core_ds_l4,
  input  logic [CORES-1:0]              core_rl_valid,
  input  logic [CORES*THREAD_W-1:0]     core_rl_thread,

  // Bank ports
  output logic [BANKS-1:0]              bank_req_valid,
  output logic [BANKS*ADDR_W-1:0]       bank_req_addr,
  output logic [BANKS*BANK_TAG_W-1:0]   bank_req_tag,
  input  logic [BANKS-1:0]              bank_ret_valid,
  input  logic [BANKS*BANK_TAG_W-1:0]   bank_ret_tag,
  input  logic [BANKS*LINE_W-1:0]       bank_ret_data,

  // AHB-Lite slave
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  // TAP
  input  logic                          tap_tms,
  input  logic                          tap_tdi,
  output logic                          tap_tdo,

  // Scan
  input  logic                          scan_en,
  input  logic [27:0]                   scan_in,
  output logic [27:0]                   scan_out
);

  localparam int COLUMNS = 3;

  // Dispatch and template bus fields
  localparam int BUS_CTRL_W = 3;
  localparam int BUS_DATA_W = PART_W + CORE_W + THREAD_W + ADDR_W + LEN_W + CLASS_W + 3 * OFFSET_W
                            + 1 + PART_W + CFG_ADDR_W + 32;

  // Partition outputs travelling west and east
  localparam int WEST_CTRL_W = 5;
  localparam int WEST_DATA_W = CORE_W + THREAD_W + 32 + MACROS_PER_PART * 7;
  localparam int EAST_CTRL_W = 2;
  localparam int EAST_DATA_W = ADDR_W + TAG_W + BANK_W;

  // Returns and queue credits travelling west
  localparam int RET_CTRL_W = 1 + BANKS;
  localparam int RET_DATA_W = TAG_W + LINE_W;

  // Clock reset, released through one register per column
  // Each column enters and leaves reset a cycle after the one west of it, so a
  // dispatch on the spine when rst_n falls can reach a partition's input
  // register just before the partition's own reset clears it.
  logic                rst_sync_n;
  logic [COLUMNS-1:0]  column_rst_n;

  pfe_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    column_rst_n <= {column_rst_n[COLUMNS-2:0], rst_sync_n};
  end

  // Quiet window, carried east beside the reset
  logic               quiet;
  logic [COLUMNS-1:0] column_quiet;

  pfe_quiet_window u_quiet (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .quiet (quiet)
  );

  logic [COLUMNS-1:0] quiet_from_west;

  assign quiet_from_west = {column_quiet[COLUMNS-2:0], quiet};

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (!column_rst_n[column]) begin
        column_quiet[column] <= 1'b1;
      end else begin
        column_quiet[column] <= quiet_from_west[column];
      end
    end
  end

  // AHB slave, registers, TAP and BIST sequencer
  logic                       test_mode;
  logic                       dispatch_enable;
  logic [CORES*8-1:0]         thread_enable;
  logic                       rule_write;
  logic                       rule_read;
  logic [7:0]                 rule_addr;
  logic [31:0]                rule_wdata;
  logic                       rule_rvalid;
  logic [31:0]                rule_rdata;
  logic                       tmpl_valid;
  logic                       tmpl_write;
  logic [PART_W-1:0]          tmpl_part;
  logic [CFG_ADDR_W-1:0]      tmpl_addr;
  logic [31:0]                tmpl_wdata;
  logic                       tmpl_done;
  logic [31:0]                tmpl_rdata;
  logic                       bist_start;
  logic                       bist_running;
  logic [PARTS-1:0]           bist_done;
  logic [MACROS-1:0]          bist_fail;
  logic [MACROS*6-1:0]        bist_fail_addr;
  logic                       engine_idle;
  logic                       hdr_accepted;

  pfe_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sync_n      (rst_sync_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .test_mode       (test_mode),
    .dispatch_enable (dispatch_enable),
    .thread_enable   (thread_enable),
    .rule_write      (rule_write),
    .rule_read       (rule_read),
    .rule_addr       (rule_addr),
    .rule_wdata      (rule_wdata),
    .rule_rvalid     (rule_rvalid),
    .rule_rdata      (rule_rdata),
    .tmpl_valid      (tmpl_valid),
    .tmpl_write      (tmpl_write),
    .tmpl_part       (tmpl_part),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata      (tmpl_wdata),
    .tmpl_done       (tmpl_done),
    .tmpl_rdata      (tmpl_rdata),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr),
    .engine_idle     (engine_idle),
    .quiet           (quiet),
    .hdr_accepted    (hdr_accepted)
  );

  // Arrivals at the west end from every partition
  logic [PARTS-1:0]           west_dsp_credit;
  logic [PARTS-1:0]           west_rel_valid;
  logic [PARTS*CORE_W-1:0]    west_rel_core;
  logic [PARTS*THREAD_W-1:0]  west_rel_thread;
  logic [PARTS-1:0]           west_cfg_rvalid;
  logic [PARTS*32-1:0]        west_cfg_rdata;
  logic [PARTS-1:0]           west_bist_idle;

  // Dispatcher
  logic                  dsp_valid;
  logic [PART_W-1:0]     dsp_part;
  logic [CORE_W-1:0]     dsp_core;
  logic [THREAD_W-1:0]   dsp_thread;
  logic [ADDR_W-1:0]     dsp_handle;
  logic [LEN_W-1:0]      dsp_length;
  logic [CLASS_W-1:0]    dsp_class;
  logic [OFFSET_W-1:0]   dsp_l2;
  logic [OFFSET_W-1:0]   dsp_l3;
  logic [OFFSET_W-1:0]   dsp_l4;
  logic                  dispatcher_empty;

  pfe_dispatcher u_dispatcher (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_handle      (hdr_handle),
    .hdr_length      (hdr_length),
    .hdr_accepted    (hdr_accepted),
    .dispatch_enable (dispatch_enable),
    .bist_running    (bist_running),
    .quiet           (quiet),
    .thread_enable   (thread_enable),
    .rule_write      (rule_write),
    .rule_read       (rule_read),
    .rule_addr       (rule_addr),
    .rule_wdata      (rule_wdata),
    .rule_rvalid     (rule_rvalid),
    .rule_rdata      (rule_rdata),
    .dsp_valid       (dsp_valid),
    .dsp_part        (dsp_part),
    .dsp_core        (dsp_core),
    .dsp_thread      (dsp_thread),
    .dsp_handle      (dsp_handle),
    .dsp_length      (dsp_length),
    .dsp_class       (dsp_class),
    .dsp_l2          (dsp_l2),
    .dsp_l3          (dsp_l3),
    .dsp_l4          (dsp_l4),
    .release_valid   (west_rel_valid),
    .release_core    (west_rel_core),
    .release_thread  (west_rel_thread),
    .credit_return   (west_dsp_credit),
    .empty           (dispatcher_empty)
  );

  // Template access and BIST start
  logic                  cfg_valid;
  logic                  cfg_write;
  logic [PART_W-1:0]     cfg_part;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_bist_start;
  logic                  cfg_empty;

  pfe_cfg_fanout u_cfg (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .tmpl_valid     (tmpl_valid),
    .tmpl_write     (tmpl_write),
    .tmpl_part      (tmpl_part),
    .tmpl_addr      (tmpl_addr),
    .tmpl_wdata     (tmpl_wdata),
    .tmpl_done      (tmpl_done),
    .tmpl_rdata     (tmpl_rdata),
    .bist_start     (bist_start),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_part       (cfg_part),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_bist_start (cfg_bist_start),
    .cfg_rvalid     (west_cfg_rvalid),
    .cfg_rdata      (west_cfg_rdata),
    .empty          (cfg_empty)
  );

  // Dispatch and template bus, one stage per column going east
  logic [BUS_CTRL_W-1:0] bus_ctrl [COLUMNS];
  logic [BUS_DATA_W-1:0] bus_data [COLUMNS];

  assign bus_ctrl[0] = {dsp_valid, cfg_valid, cfg_bist_start};
  assign bus_data[0] = {dsp_part, dsp_core, dsp_thread, dsp_handle, dsp_length, dsp_class,
                        dsp_l2, dsp_l3, dsp_l4, cfg_write, cfg_part, cfg_addr, cfg_wdata};

  for (genvar column = 1; column < COLUMNS; column++) begin : g_bus
    pfe_spine_stage #(
      .CTRL_W (BUS_CTRL_W),
      .DATA_W (BUS_DATA_W)
    ) u_stage (
      .clk      (clk),
      .rst_n    (column_rst_n[column]),
      .in_ctrl  (bus_ctrl[column-1]),
      .in_data  (bus_data[column-1]),
      .out_ctrl (bus_ctrl[column]),
      .out_data (bus_data[column])
    );
  end

  // Crossbar ports at the east end
  logic [PARTS-1:0]         east_req_valid;
  logic [PARTS*ADDR_W-1:0]  east_req_addr;
  logic [PARTS*TAG_W-1:0]   east_req_tag;
  logic [PARTS*BANK_W-1:0]  east_req_bank;
  logic [PARTS-1:0]         east_ret_credit;
  logic [PARTS*BANKS-1:0]   xbar_req_credit;
  logic [PARTS-1:0]         xbar_ret_valid;
  logic [PARTS*TAG_W-1:0]   xbar_ret_tag;
  logic [PARTS*LINE_W-1:0]  xbar_ret_data;

  // Partitions, with their port registers and spine stages
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int COLUMN = part % COLUMNS;
    localparam int CORE_LOW = part * CORES_PER_PART;

    // Bus fields at this column
    logic                  bus_dsp_valid;
    logic                  bus_cfg_valid;
    logic                  bus_bist_start;
    logic [PART_W-1:0]     bus_dsp_part;
    logic [CORE_W-1:0]     bus_dsp_core;
    logic [THREAD_W-1:0]   bus_dsp_thread;
    logic [ADDR_W-1:0]     bus_dsp_handle;
    logic [LEN_W-1:0]      bus_dsp_length;
    logic [CLASS_W-1:0]    bus_dsp_class;
    logic [OFFSET_W-1:0]   bus_dsp_l2;
    logic [OFFSET_W-1:0]   bus_dsp_l3;
    logic [OFFSET_W-1:0]   bus_dsp_l4;
    logic                  bus_cfg_write;
    logic [PART_W-1:0]     bus_cfg_part;
    logic [CFG_ADDR_W-1:0] bus_cfg_addr;
    logic [31:0]           bus_cfg_wdata;

    assign {bus_dsp_valid, bus_cfg_valid, bus_bist_start} = bus_ctrl[COLUMN];
    assign {bus_dsp_part, bus_dsp_core, bus_dsp_thread, bus_dsp_handle, bus_dsp_length, bus_dsp_class,
            bus_dsp_l2, bus_dsp_l3, bus_dsp_l4, bus_cfg_write, bus_cfg_part, bus_cfg_addr,
            bus_cfg_wdata} = bus_data[COLUMN];

    // Partition ports on the spine
    logic                  part_rst_n;
    logic                  dsp_valid_in;
    logic [CORE_W-1:0]     dsp_core_in;
    logic [THREAD_W-1:0]   dsp_thread_in;
    logic [ADDR_W-1:0]     dsp_handle_in;
    logic [LEN_W-1:0]      dsp_length_in;
    logic [CLASS_W-1:0]    dsp_class_in;
    logic [OFFSET_W-1:0]   dsp_l2_in;
    logic [OFFSET_W-1:0]   dsp_l3_in;
    logic [OFFSET_W-1:0]   dsp_l4_in;
    logic                  cfg_valid_in;
    logic                  cfg_write_in;
    logic [CFG_ADDR_W-1:0] cfg_addr_in;
    logic [31:0]           cfg_wdata_in;
    logic                  bist_start_in;
    logic                  ret_valid_in;
    logic [TAG_W-1:0]      ret_tag_in;
    logic [LINE_W-1:0]     ret_data_in;
    logic [BANKS-1:0]      req_credit_in;

    logic                  dsp_credit_out;
    logic                  req_valid_out;
    logic [ADDR_W-1:0]     req_addr_out;
    logic [TAG_W-1:0]      req_tag_out;
    logic                  ret_credit_out;
    logic                  rel_valid_out;
    logic [CORE_W-1:0]     rel_core_out;
    logic [THREAD_W-1:0]   rel_thread_out;
    logic                  cfg_rvalid_out;
    logic [31:0]           cfg_rdata_out;
    logic                  bist_done_out;
    logic [MACROS_PER_PART-1:0]   bist_fail_out;
    logic [MACROS_PER_PART*6-1:0] bist_fail_addr_out;
    logic                  bist_idle_out;

    // Registered partition outputs
    logic                  port_dsp_credit;
    logic                  port_rel_valid;
    logic [CORE_W-1:0]     port_rel_core;
    logic [THREAD_W-1:0]   port_rel_thread;
    logic                  port_cfg_rvalid;
    logic [31:0]           port_cfg_rdata;
    logic                  port_bist_done;
    logic [MACROS_PER_PART-1:0]   port_bist_fail;
    logic [MACROS_PER_PART*6-1:0] port_bist_fail_addr;
    logic                  port_bist_idle;
    logic                  port_req_valid;
    logic [ADDR_W-1:0]     port_req_addr;
    logic [TAG_W-1:0]      port_req_tag;
    logic [BANK_W-1:0]     port_req_bank;
    logic                  port_ret_credit;

    pfe_spine_port #(
      .PART (part)
    ) u_port (
      .clk                 (clk),
      .rst_n               (column_rst_n[COLUMN]),
      .bus_dsp_valid       (bus_dsp_valid),
      .bus_dsp_part        (bus_dsp_part),
      .bus_dsp_core        (bus_dsp_core),
      .bus_dsp_thread      (bus_dsp_thread),
      .bus_dsp_handle      (bus_dsp_handle),
      .bus_dsp_length      (bus_dsp_length),
      .bus_dsp_class       (bus_dsp_class),
      .bus_dsp_l2          (bus_dsp_l2),
      .bus_dsp_l3          (bus_dsp_l3),
      .bus_dsp_l4          (bus_dsp_l4),
      .bus_cfg_valid       (bus_cfg_valid),
      .bus_cfg_write       (bus_cfg_write),
      .bus_cfg_part        (bus_cfg_part),
      .bus_cfg_addr        (bus_cfg_addr),
      .bus_cfg_wdata       (bus_cfg_wdata),
      .bus_bist_start      (bus_bist_start),
      .part_rst_n          (part_rst_n),
      .dsp_valid           (dsp_valid_in),
      .dsp_core            (dsp_core_in),
      .dsp_thread          (dsp_thread_in),
      .dsp_handle          (dsp_handle_in),
      .dsp_length          (dsp_length_in),
      .dsp_class           (dsp_class_in),
      .dsp_l2              (dsp_l2_in),
      .dsp_l3              (dsp_l3_in),
      .dsp_l4              (dsp_l4_in),
      .cfg_valid           (cfg_valid_in),
      .cfg_write           (cfg_write_in),
      .cfg_addr            (cfg_addr_in),
      .cfg_wdata           (cfg_wdata_in),
      .bist_start          (bist_start_in),
      .dsp_credit          (dsp_credit_out),
      .req_valid           (req_valid_out),
      .req_addr            (req_addr_out),
      .req_tag             (req_tag_out),
      .ret_credit          (ret_credit_out),
      .rel_valid           (rel_valid_out),
      .rel_core            (rel_core_out),
      .rel_thread          (rel_thread_out),
      .cfg_rvalid          (cfg_rvalid_out),
      .cfg_rdata           (cfg_rdata_out),
      .bist_done           (bist_done_out),
      .bist_fail           (bist_fail_out),
      .bist_fail_addr      (bist_fail_addr_out),
      .bist_idle           (bist_idle_out),
      .west_dsp_credit     (port_dsp_credit),
      .west_rel_valid      (port_rel_valid),
      .west_rel_core       (port_rel_core),
      .west_rel_thread     (port_rel_thread),
      .west_cfg_rvalid     (port_cfg_rvalid),
      .west_cfg_rdata      (port_cfg_rdata),
      .west_bist_done      (port_bist_done),
      .west_bist_fail      (port_bist_fail),
      .west_bist_fail_addr (port_bist_fail_addr),
      .west_bist_idle      (port_bist_idle),
      .east_req_valid      (port_req_valid),
      .east_req_addr       (port_req_addr),
      .east_req_tag        (port_req_tag),
      .east_req_bank       (port_req_bank),
      .east_ret_credit     (port_ret_credit)
    );

    // Westward stages, one per column crossed, indexed by column
    logic [WEST_CTRL_W-1:0] west_ctrl [COLUMN+1];
    logic [WEST_DATA_W-1:0] west_data [COLUMN+1];

    assign west_ctrl[COLUMN] = {port_dsp_credit, port_rel_valid, port_cfg_rvalid, port_bist_done, port_bist_idle};
    assign west_data[COLUMN] = {port_rel_core, port_rel_thread, port_cfg_rdata, port_bist_fail, port_bist_fail_addr};

    for (genvar column = 0; column < COLUMN; column++) begin : g_west
      pfe_spine_stage #(
        .CTRL_W (WEST_CTRL_W),
        .DATA_W (WEST_DATA_W)
      ) u_stage (
        .clk      (clk),
        .rst_n    (column_rst_n[column]),
        .in_ctrl  (west_ctrl[column+1]),
        .in_data  (west_data[column+1]),
        .out_ctrl (west_ctrl[column]),
        .out_data (west_data[column])
      );
    end

    assign {west_dsp_credit[part], west_rel_valid[part], west_cfg_rvalid[part], bist_done[part],
            west_bist_idle[part]} = west_ctrl[0];
    assign {west_rel_core[part*CORE_W +: CORE_W], west_rel_thread[part*THREAD_W +: THREAD_W],
            west_cfg_rdata[part*32 +: 32], bist_fail[part*MACROS_PER_PART +: MACROS_PER_PART],
            bist_fail_addr[part*MACROS_PER_PART*6 +: MACROS_PER_PART*6]} = west_data[0];

    // Eastward to the request crossbar
    logic [EAST_CTRL_W-1:0] east_ctrl [COLUMN:COLUMNS-1];
    logic [EAST_DATA_W-1:0] east_data [COLUMN:COLUMNS-1];

    assign east_ctrl[COLUMN] = {port_req_valid, port_ret_credit};
    assign east_data[COLUMN] = {port_req_addr, port_req_tag, port_req_bank};

    for (genvar column = COLUMN + 1; column < COLUMNS; column++) begin : g_east
      pfe_spine_stage #(
        .CTRL_W (EAST_CTRL_W),
        .DATA_W (EAST_DATA_W)
      ) u_stage (
        .clk      (clk),
        .rst_n    (column_rst_n[column]),
        .in_ctrl  (east_ctrl[column-1]),
        .in_data  (east_data[column-1]),
        .out_ctrl (east_ctrl[column]),
        .out_data (east_data[column])
      );
    end

    assign {east_req_valid[part], east_ret_credit[part]} = east_ctrl[COLUMNS-1];
    assign {east_req_addr[part*ADDR_W +: ADDR_W], east_req_tag[part*TAG_W +: TAG_W],
            east_req_bank[part*BANK_W +: BANK_W]} = east_data[COLUMNS-1];

    // Westward from the return crossbar, whose output registers sit in the east column
    logic [RET_CTRL_W-1:0] ret_ctrl [COLUMN:COLUMNS-1];
    logic [RET_DATA_W-1:0] ret_data [COLUMN:COLUMNS-1];

    assign ret_ctrl[COLUMNS-1] = {xbar_ret_valid[part], xbar_req_credit[part*BANKS +: BANKS]};
    assign ret_data[COLUMNS-1] = {xbar_ret_tag[part*TAG_W +: TAG_W], xbar_ret_data[part*LINE_W +: LINE_W]};

    for (genvar column = COLUMN; column < COLUMNS - 1; column++) begin : g_ret
      pfe_spine_stage #(
        .CTRL_W (RET_CTRL_W),
        .DATA_W (RET_DATA_W)
      ) u_stage (
        .clk      (clk),
        .rst_n    (column_rst_n[column]),
        .in_ctrl  (ret_ctrl[column+1]),
        .in_data  (ret_data[column+1]),
        .out_ctrl (ret_ctrl[column]),
        .out_data (ret_data[column])
      );
    end

    assign {ret_valid_in, req_credit_in} = ret_ctrl[COLUMN];
    assign {ret_tag_in, ret_data_in} = ret_data[COLUMN];

    // Partition
    // test_mode and scan_en reach it without a register, because a scanned
    // register would toggle them during shift.
    pfe_cluster u_cluster (
      .clk            (clk),
      .rst_n          (part_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*part +: 4]),
      .scan_out       (scan_out[4*part +: 4]),
      .core_rd_valid  (core_rd_valid[CORE_LOW +: CORES_PER_PART]),
      .core_rd_ready  (core_rd_ready[CORE_LOW +: CORES_PER_PART]),
      .core_rd_thread (core_rd_thread[CORE_LOW*THREAD_W +: CORES_PER_PART*THREAD_W]),
      .core_rd_addr   (core_rd_addr[CORE_LOW*RD_ADDR_W +: CORES_PER_PART*RD_ADDR_W]),
      .core_rd_tag    (core_rd_tag[CORE_LOW*RD_TAG_W +: CORES_PER_PART*RD_TAG_W]),
      .core_rd_rvalid (core_rd_rvalid[CORE_LOW +: CORES_PER_PART]),
      .core_rd_rdata  (core_rd_rdata[CORE_LOW*RDATA_W +: CORES_PER_PART*RDATA_W]),
      .core_rd_rtag   (core_rd_rtag[CORE_LOW*RD_TAG_W +: CORES_PER_PART*RD_TAG_W]),
      .core_ed_valid  (core_ed_valid[CORE_LOW +: CORES_PER_PART]),
      .core_ed_ready  (core_ed_ready[CORE_LOW +: CORES_PER_PART]),
      .core_ed_thread (core_ed_thread[CORE_LOW*THREAD_W +: CORES_PER_PART*THREAD_W]),
      .core_ed_offset (core_ed_offset[CORE_LOW*OFFSET_W +: CORES_PER_PART*OFFSET_W]),
      .core_ed_delta  (core_ed_delta[CORE_LOW*DELTA_W +: CORES_PER_PART*DELTA_W]),
      .core_ds_valid  (core_ds_valid[CORE_LOW +: CORES_PER_PART]),
      .core_ds_thread (core_ds_thread[CORE_LOW*THREAD_W +: CORES_PER_PART*THREAD_W]),
      .core_ds_handle (core_ds_handle[CORE_LOW*ADDR_W +: CORES_PER_PART*ADDR_W]),
      .core_ds_length (core_ds_length[CORE_LOW*LEN_W +: CORES_PER_PART*LEN_W]),
      .core_ds_class  (core_ds_class[CORE_LOW*CLASS_W +: CORES_PER_PART*CLASS_W]),
      .core_ds_l2     (core_ds_l2[CORE_LOW*OFFSET_W +: CORES_PER_PART*OFFSET_W]),
      .core_ds_l3     (core_ds_l3[CORE_LOW*OFFSET_W +: CORES_PER_PART*OFFSET_W]),
      .core_ds_l4     (core_ds_l4[CORE_LOW*OFFSET_W +: CORES_PER_PART*OFFSET_W]),
      .core_rl_valid  (core_rl_valid[CORE_LOW +: CORES_PER_PART]),
      .core_rl_thread (core_rl_thread[CORE_LOW*THREAD_W +: CORES_PER_PART*THREAD_W]),
      .dsp_valid      (dsp_valid_in),
      .dsp_core       (dsp_core_in),
      .dsp_thread     (dsp_thread_in),
      .dsp_handle     (dsp_handle_in),
      .dsp_length     (dsp_length_in),
      .dsp_class      (dsp_class_in),
      .dsp_l2         (dsp_l2_in),
      .dsp_l3         (dsp_l3_in),
      .dsp_l4         (dsp_l4_in),
      .dsp_credit     (dsp_credit_out),
      .req_valid      (req_valid_out),
      .req_addr       (req_addr_out),
      .req_tag        (req_tag_out),
      .req_credit     (req_credit_in),
      .ret_valid      (ret_valid_in),
      .ret_tag        (ret_tag_in),
      .ret_data       (ret_data_in),
      .ret_credit     (ret_credit_out),
      .rel_valid      (rel_valid_out),
      .rel_core       (rel_core_out),
      .rel_thread     (rel_thread_out),
      .cfg_valid      (cfg_valid_in),
      .cfg_write      (cfg_write_in),
      .cfg_addr       (cfg_addr_in),
      .cfg_wdata      (cfg_wdata_in),
      .cfg_rvalid     (cfg_rvalid_out),
      .cfg_rdata      (cfg_rdata_out),
      .bist_start     (bist_start_in),
      .bist_done      (bist_done_out),
      .bist_fail      (bist_fail_out),
      .bist_fail_addr (bist_fail_addr_out),
      .bist_idle      (bist_idle_out)
    );
  end

  // Crossbars at the east end
  logic [BANKS-1:0] bank_release;
  logic             req_xbar_empty;
  logic             ret_xbar_empty;

  pfe_req_xbar u_req_xbar (
    .clk            (clk),
    .rst_n          (column_rst_n[COLUMNS-1]),
    .scan_en        (scan_en),
    .quiet          (column_quiet[COLUMNS-1]),
    .in_valid       (east_req_valid),
    .in_addr        (east_req_addr),
    .in_tag         (east_req_tag),
    .in_bank        (east_req_bank),
    .credit_pulse   (xbar_req_credit),
    .bank_release   (bank_release),
    .bank_req_valid (bank_req_valid),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .empty          (req_xbar_empty)
  );

  pfe_ret_xbar u_ret_xbar (
    .clk            (clk),
    .rst_n          (column_rst_n[COLUMNS-1]),
    .scan_en        (scan_en),
    .quiet          (column_quiet[COLUMNS-1]),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_tag   (bank_ret_tag),
    .bank_ret_data  (bank_ret_data),
    .bank_release   (bank_release),
    .out_valid      (xbar_ret_valid),
    .out_tag        (xbar_ret_tag),
    .out_data       (xbar_ret_data),
    .credit_return  (east_ret_credit),
    .empty          (ret_xbar_empty)
  );

  // Crossbar state carried west for the idle check
  logic [COLUMNS-1:0] column_xbar_empty;

  always_ff @(posedge clk) begin
    column_xbar_empty[COLUMNS-1] <= req_xbar_empty && ret_xbar_empty;
    for (int column = 0; column < COLUMNS - 1; column++) begin
      column_xbar_empty[column] <= column_xbar_empty[column+1];
    end
  end

  pfe_engine_idle #(
    .FLAGS  (3 + PARTS),
    .SETTLE (16)
  ) u_idle (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .idle_flags  ({dispatcher_empty, cfg_empty, column_xbar_empty[0], west_bist_idle}),
    .engine_idle (engine_idle)
  );

  // The top's own chains are stitched after placement
  assign scan_out[27:24] = '0;

endmodule
