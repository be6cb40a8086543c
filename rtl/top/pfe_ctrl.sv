// Control block

module pfe_ctrl
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_sync_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    tck,
  input  logic                    trst_n,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  input  logic                    tap_tms,
  input  logic                    tap_tdi,
  output logic                    tap_tdo,
  output logic                    test_mode,

  output logic                    dispatch_enable,
  output logic [CORES*8-1:0]      thread_enable,

  output logic                    rule_write,
  output logic                    rule_read,
  output logic [7:0]              rule_addr,
  output logic [31:0]             rule_wdata,
  input  logic                    rule_rvalid,
  input  logic [31:0]             rule_rdata,

  output logic                    tmpl_valid,
  output logic                    tmpl_write,
  output logic [PART_W-1:0]       tmpl_part,
  output logic [CFG_ADDR_W-1:0]   tmpl_addr,
  output logic [31:0]             tmpl_wdata,
  input  logic                    tmpl_done,
  input  logic [31:0]             tmpl_rdata,

  output logic                    bist_start,
  output logic                    bist_running,
  input  logic [PARTS-1:0]        bist_done,
  input  logic [MACROS-1:0]       bist_fail,
  input  logic [MACROS*6-1:0]     bist_fail_addr,

  input  logic                    engine_idle,
  input  logic                    quiet,
  input  logic                    hdr_accepted
);

  localparam int STATUS_BITS = 4 + MACROS * 7;

  logic                   hrst_n;

  logic                   ahb_request;
  logic [11:2]            ahb_request_addr;
  logic                   ahb_request_write;
  logic [31:0]            ahb_request_wdata;
  logic                   ahb_acknowledge;
  logic                   ahb_link_up;
  logic [31:0]            ahb_response_rdata;

  logic                   ahb_bist_request;
  logic                   refused_clear;
  logic                   status_done;
  logic                   status_refused;
  logic                   status_pass;
  logic [MACROS-1:0]      fail_flags;
  logic [MACROS*6-1:0]    fail_addrs;

  logic                   tap_start_request;
  logic                   tap_start_acknowledge;
  logic                   tap_status_request;
  logic                   tap_status_acknowledge;
  logic [STATUS_BITS-1:0] tap_status;

  // Test mode into clk
  logic                   test_mode_sync;

  pfe_sync u_test_mode_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .async_in (test_mode),
    .sync_out (test_mode_sync)
  );

  // AHB reset. The fabric releases hresetn on an hclk edge, as AMBA AHB
  // requires, so it is the hclk logic's synchronous reset as it stands. A
  // synchronizer here would hold the slave in reset for the first transfer.
  assign hrst_n = hresetn;

  // AHB side
  pfe_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .clk_rst_n      (rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (ahb_request),
    .request_addr   (ahb_request_addr),
    .request_write  (ahb_request_write),
    .request_wdata  (ahb_request_wdata),
    .acknowledge    (ahb_acknowledge),
    .link_up        (ahb_link_up),
    .response_rdata (ahb_response_rdata)
  );

  // Registers
  pfe_cfg_regs u_cfg_regs (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .request             (ahb_request),
    .request_addr        (ahb_request_addr),
    .request_write       (ahb_request_write),
    .request_wdata       (ahb_request_wdata),
    .acknowledge         (ahb_acknowledge),
    .link_up             (ahb_link_up),
    .response_rdata      (ahb_response_rdata),
    .dispatch_enable     (dispatch_enable),
    .thread_enable       (thread_enable),
    .rule_write          (rule_write),
    .rule_read           (rule_read),
    .rule_addr           (rule_addr),
    .rule_wdata          (rule_wdata),
    .rule_rvalid         (rule_rvalid),
    .rule_rdata          (rule_rdata),
    .tmpl_valid          (tmpl_valid),
    .tmpl_write          (tmpl_write),
    .tmpl_part           (tmpl_part),
    .tmpl_addr           (tmpl_addr),
    .tmpl_wdata          (tmpl_wdata),
    .tmpl_done           (tmpl_done),
    .tmpl_rdata          (tmpl_rdata),
    .bist_request        (ahb_bist_request),
    .refused_clear       (refused_clear),
    .bist_running        (bist_running),
    .bist_status_done    (status_done),
    .bist_status_refused (status_refused),
    .bist_status_pass    (status_pass),
    .bist_fail_flags     (fail_flags),
    .bist_fail_addrs     (fail_addrs),
    .engine_idle         (engine_idle),
    .quiet               (quiet),
    .test_mode           (test_mode_sync),
    .hdr_accepted        (hdr_accepted)
  );

  // BIST
  pfe_bist_seq u_bist_seq (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .ahb_start              (ahb_bist_request),
    .refused_clear          (refused_clear),
    .dispatch_enable        (dispatch_enable),
    .engine_idle            (engine_idle),
    .test_mode              (test_mode_sync),
    .tap_start_request      (tap_start_request),
    .tap_start_acknowledge  (tap_start_acknowledge),
    .tap_status_request     (tap_status_request),
    .tap_status_acknowledge (tap_status_acknowledge),
    .tap_status             (tap_status),
    .bist_start             (bist_start),
    .bist_running           (bist_running),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_fail_addr         (bist_fail_addr),
    .status_done            (status_done),
    .status_refused         (status_refused),
    .status_pass            (status_pass),
    .fail_flags             (fail_flags),
    .fail_addrs             (fail_addrs)
  );

  // TAP
  pfe_tap #(
    .STATUS_BITS (STATUS_BITS)
  ) u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .test_mode          (test_mode),
    .start_request      (tap_start_request),
    .start_acknowledge  (tap_start_acknowledge),
    .status_request     (tap_status_request),
    .status_acknowledge (tap_status_acknowledge),
    .status_snapshot    (tap_status)
  );

endmodule
