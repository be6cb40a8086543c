// Bingley-PFE top-level testbench

`timescale 1ns/1ps

module pfe_tb;

  import pfe_tb_pkg::*;

  localparam int CORES = 36;
  localparam int PARTS = 6;
  localparam int BANKS = 8;
  localparam int THREADS = pfe_pkg::THREADS;
  localparam int SLOTS = 8;
  localparam int WORDS = 16;
  localparam int READ_TAGS = 16;
  localparam int QUIET_CYCLES = pfe_pkg::QUIET_CYCLES;

  // A clk reset window lasts from rst_n falling until 16 to 24 cycles after
  // it rises. Bank requests stop within 3 cycles of the assertion and core
  // ports within 8, and the partitions' outputs in those 8 cycles are
  // ignored. The first edge that sees rst_n change is cycle 0 of these
  // counts, since rst_n may change anywhere between edges.
  localparam int QUIET_MAX = 24;
  localparam int REQUEST_STOP = 3;
  localparam int CORE_STOP = 8;

  // The bench cannot see the local buffers, so it takes a read as a hit when
  // its line reached the bank port this many cycles before the read was
  // first presented, with no edit or release of the thread since, and the
  // banks returned no more than PLANNED_LOAD lines in the first HIT_AGE
  // cycles after it.
  localparam int HIT_AGE = 32;
  localparam int PLANNED_LOAD = BANKS * HIT_AGE / 2;
  localparam int HIT_LATENCY = 6;
  localparam int HIT_ACCEPT_LATENCY = 5;
  localparam int MISS_ENTRIES = 4;

  localparam int MODE_WORKLOAD = 0;
  localparam int MODE_RELEASE = 1;
  localparam int MODE_HOLD = 2;

  localparam int HEADERS_NONE = 0;
  localparam int HEADERS_WORKLOAD = 1;
  localparam int HEADERS_ALIGNED = 2;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TMPL_SEL = 12'h00C;
  localparam logic [11:0] REG_DISPATCH_COUNT = 12'h010;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5046_4501;

  function automatic logic [11:0] reg_bist_addr(input int macro);
    return 12'h100 + 12'(4 * macro);
  endfunction

  function automatic logic [11:0] reg_thread_en(input int index);
    return 12'h200 + 12'(4 * index);
  endfunction

  function automatic logic [11:0] reg_rule(input int rule, input int word);
    return 12'h400 + 12'(16 * rule + 4 * word);
  endfunction

  function automatic logic [11:0] reg_template(input int class_id, input int word);
    return 12'h800 + 12'(32 * class_id + 4 * word);
  endfunction

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  real period_ns = 0.6666;
  real hclk_phase_ns = 0.0;
  real tck_phase_ns = 0.0;

  // design ports
  logic           hdr_valid;
  logic           hdr_ready;
  logic [511:0]   hdr_data;
  logic [23:0]    hdr_handle;
  logic [13:0]    hdr_length;

  logic [35:0]    core_rd_valid;
  logic [35:0]    core_rd_ready;
  logic [107:0]   core_rd_thread;
  logic [143:0]   core_rd_addr;
  logic [143:0]   core_rd_tag;
  logic [35:0]    core_rd_rvalid;
  logic [4607:0]  core_rd_rdata;
  logic [143:0]   core_rd_rtag;
  logic [35:0]    core_ed_valid;
  logic [35:0]    core_ed_ready;
  logic [107:0]   core_ed_thread;
  logic [287:0]   core_ed_offset;
  logic [323:0]   core_ed_delta;
  logic [35:0]    core_ds_valid;
  logic [107:0]   core_ds_thread;
  logic [863:0]   core_ds_handle;
  logic [503:0]   core_ds_length;
  logic [215:0]   core_ds_class;
  logic [287:0]   core_ds_l2;
  logic [287:0]   core_ds_l3;
  logic [287:0]   core_ds_l4;
  logic [35:0]    core_rl_valid;
  logic [107:0]   core_rl_thread;

  logic [7:0]     bank_req_valid;
  logic [191:0]   bank_req_addr;
  logic [119:0]   bank_req_tag;
  logic [7:0]     bank_ret_valid;
  logic [119:0]   bank_ret_tag;
  logic [2047:0]  bank_ret_data;

  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;

  logic           tap_tms;
  logic           tap_tdi;
  logic           tap_tdo;

  logic           scan_en;
  logic [27:0]    scan_in;
  logic [27:0]    scan_out;

  // design under test
  pfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_handle      (hdr_handle),
    .hdr_length      (hdr_length),
    .core_rd_valid   (core_rd_valid),
    .core_rd_ready   (core_rd_ready),
    .core_rd_thread  (core_rd_thread),
    .core_rd_addr    (core_rd_addr),
    .core_rd_tag     (core_rd_tag),
    .core_rd_rvalid  (core_rd_rvalid),
    .core_rd_rdata   (core_rd_rdata),
    .core_rd_rtag    (core_rd_rtag),
    .core_ed_valid   (core_ed_valid),
    .core_ed_ready   (core_ed_ready),
    .core_ed_thread  (core_ed_thread),
    .core_ed_offset  (core_ed_offset),
    .core_ed_delta   (core_ed_delta),
    .core_ds_valid   (core_ds_valid),
    .core_ds_thread  (core_ds_thread),
    .core_ds_handle  (core_ds_handle),
    .core_ds_length  (core_ds_length),
    .core_ds_class   (core_ds_class),
    .core_ds_l2      (core_ds_l2),
    .core_ds_l3      (core_ds_l3),
    .core_ds_l4      (core_ds_l4),
    .core_rl_valid   (core_rl_valid),
    .core_rl_thread  (core_rl_thread),
    .bank_req_valid  (bank_req_valid),
    .bank_req_addr   (bank_req_addr),
    .bank_req_tag    (bank_req_tag),
    .bank_ret_valid  (bank_ret_valid),
    .bank_ret_tag    (bank_ret_tag),
    .bank_ret_data   (bank_ret_data),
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Loops over the cores run to this variable, which keeps the simulator
  // from unrolling them 36 times.
  int core_total = CORES;

  // cycle count and reset state
  int cycle = 0;
  int reset_low_count = 0;
  int reset_high_count = 0;
  int reset_fall_count = 0;
  int low_now;
  int high_now;
  int fall_now;
  logic no_transfer;
  logic core_draining;
  logic no_request;
  logic exempt;
  logic checks_on = 1'b0;
  logic scan_window = 1'b0;
  logic port_checks;

  assign low_now = rst_n ? 0 : reset_low_count + 1;
  assign high_now = rst_n ? reset_high_count + 1 : 0;
  assign no_transfer = !rst_n || high_now - 1 < QUIET_CYCLES;

  // A pulse of rst_n shorter than CORE_STOP cycles is counted on from its
  // assertion after the release, since the ports may drain until then.
  assign fall_now = !rst_n ? low_now
                    : (reset_fall_count > 0 && reset_fall_count <= CORE_STOP) ? reset_fall_count + 1 : 0;
  assign core_draining = fall_now > 0 && fall_now - 1 <= CORE_STOP;
  assign no_request = !(fall_now > 0 && fall_now - 1 <= REQUEST_STOP) && (!rst_n || high_now - 1 < QUIET_CYCLES);
  assign exempt = !rst_n || high_now - 1 <= QUIET_MAX;

  // Core, header and bank ports carry no defined traffic in test mode
  assign port_checks = checks_on && !scan_window;

  // models
  int ret_issue [BANKS];
  logic [23:0] ret_addr [BANKS];
  pfe_tb_memory u_memory (
    .clk              (clk),
    .cycle            (cycle),
    .in_reset         (!rst_n),
    .check_enable     (port_checks),
    .bank_req_valid   (bank_req_valid),
    .bank_req_addr    (bank_req_addr),
    .bank_req_tag     (bank_req_tag),
    .bank_ret_valid   (bank_ret_valid),
    .bank_ret_tag     (bank_ret_tag),
    .bank_ret_data    (bank_ret_data),
    .ret_issue        (ret_issue),
    .ret_addr         (ret_addr)
  );

  pfe_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // The bench is the only master, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  pfe_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // configuration as the bench has written it
  rule_t        rules [64];
  logic [255:0] templates [64];
  logic         template_valid [64];
  logic         thread_enable [CORES][8];
  logic         dispatch_enable = 1'b1;

  // header source
  logic [511:0] header_queue [$];
  logic [23:0]  handle_queue [$];
  logic [13:0]  length_queue [$];
  logic [31:0]  expect_queue [$];
  int           header_mode = HEADERS_NONE;
  int           header_gap = 0;
  int           gap_count = 0;
  logic [31:0]  presented_expect = '0;
  int unsigned  headers_accepted = 0;
  int           first_header_after_reset = -1;
  int unsigned  handle_counter = 0;
  logic [23:0]  aligned_base = '0;

  // expected dispatch notices, by handle
  typedef struct packed {
    logic [13:0] length;
    logic [5:0]  class_id;
    logic [7:0]  l2;
    logic [7:0]  l3;
    logic [7:0]  l4;
    int          sequence_number;
    int          accept_cycle;
  } dispatch_t;

  dispatch_t expected [int];
  int dispatch_core [int];
  int dispatch_thread [int];
  int last_sequence [CORES];
  int sequence_core [int];
  int sequence_thread [int];

  // thread state
  bit           thread_busy     [CORES][8];
  logic [23:0]  thread_handle   [CORES][8];
  logic [5:0]   thread_class    [CORES][8];
  edit_record_t thread_edit     [CORES][8];
  int           thread_edits    [CORES][8];
  int           thread_releases [CORES][8];
  int           thread_epoch    [CORES][8];
  logic [7:0]   thread_template [CORES][8];
  logic [7:0]   thread_demand   [CORES][8];
  logic [7:0]   thread_fetched  [CORES][8];
  int           thread_read_at  [CORES][8];
  int           thread_reads    [CORES][8];
  int           line_cycle      [CORES][8][SLOTS];
  bit           line_load_ok    [CORES][8][SLOTS];
  logic [127:0] last_rdata      [CORES][8][WORDS];

  // bank load over the last HIT_AGE cycles, and lines waiting for theirs
  localparam int ARRIVALS = 512;
  int load_ring [HIT_AGE] = '{default: 0};
  int load_total = 0;
  int arrival_line [ARRIVALS];
  int arrival_cycle [ARRIVALS];
  int arrival_head = 0;
  int arrival_count = 0;

  // core behaviour
  int core_mode [CORES];
  int extra_reads = 0;
  int read_limit = 12;

  // Share of workload threads that start reading HIT_AGE cycles late, so
  // that their reads are judged as hits. The throughput runs keep none.
  int late_read_percent = 0;

  // read port
  // Per-core FIFOs are fixed rings, because pop_front on an element of an
  // array of queues empties the queue in Verilator 5.046.
  localparam int RING = 256;
  int           read_ring      [CORES][RING];
  int           read_head      [CORES];
  int           read_count     [CORES];
  logic [15:0]  tag_busy       [CORES];
  int           tag_pointer    [CORES];
  int           present_thread [CORES];
  int           present_addr   [CORES];
  int           present_tag    [CORES];
  int           present_cycle  [CORES];
  int           present_flags  [CORES];
  bit           ready_low      [CORES];
  int           outstanding    [CORES];
  // Cycles in which ready was low for a second cycle in a row, kept until
  // the reads then outstanding show whether four of them were misses
  localparam int SUSPECTS = 16;
  bit           suspect_valid  [CORES][SUSPECTS];
  int           suspect_cycle  [CORES][SUSPECTS];
  int           suspect_misses [CORES][SUSPECTS];
  logic [15:0]  suspect_tags   [CORES][SUSPECTS];

  bit           read_valid     [CORES][READ_TAGS];
  int           read_thread    [CORES][READ_TAGS];
  int           read_addr      [CORES][READ_TAGS];
  int           read_accept    [CORES][READ_TAGS];
  int           read_present   [CORES][READ_TAGS];
  bit           read_hit       [CORES][READ_TAGS];
  int           read_age       [CORES][READ_TAGS];
  int           read_flags     [CORES][READ_TAGS];
  int           read_edits     [CORES][READ_TAGS];
  int           read_releases  [CORES][READ_TAGS];
  logic [127:0] read_expected  [CORES][READ_TAGS];
  // acceptance cycle of each read that the last clk reset dropped, else -1
  int           dropped_accept [CORES][READ_TAGS];

  localparam int FLAG_UNDEFINED = 1;
  localparam int FLAG_PROBE = 2;

  // edit and release ports
  int release_ring  [CORES][16];
  int release_head  [CORES];
  int release_count [CORES];
  int edit_thread   [CORES];
  int edit_offset   [CORES];
  int edit_delta    [CORES];
  bit edit_request  [CORES];
  int request_thread [CORES];
  int request_offset [CORES];
  int request_delta  [CORES];
  int edits_accepted [CORES];

  // figures
  int unsigned reads_answered = 0;
  int unsigned hits_answered = 0;
  int unsigned hits_over_load = 0;
  int hit_latency_max = 0;
  int return_to_data_min = 1000000;
  int return_to_data_max = 0;
  int unsigned outputs_in_reset = 0;
  int read_latency_max = 0;
  int unsigned notices_refused = 0;
  int unsigned idle_thread_requests = 0;
  int probe_accept_cycle [CORES];
  int edit_probe_cycle [CORES];
  int unsigned transfers_dropped = 0;
  int ready_return [CORES];
  int reset_rise_cycle = 0;
  int reset_fall_cycle = 0;
  bit bist_window = 0;
  int window_start = -1;
  int window_end = -1;
  int unsigned window_headers = 0;
  int unsigned window_stalls = 0;
  int unsigned window_stalls_credit = 0;
  longint unsigned window_threads = 0;
  int threads_held = 0;
  int unsigned template_lines = 0;
  int watchdog_cycles = 20000;
  int trace_core = -1;
  string test_name = "workload";

  // Per steady cycle in which a header waits: free threads, and headers
  // accepted but not yet notified, by partition
  localparam int WINDOW_MAX = 4096;
  bit window_stalled [WINDOW_MAX];
  int stall_free [WINDOW_MAX][PARTS];
  int stall_in_flight [WINDOW_MAX][PARTS];

  // initial state of the bench
  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_handle = '0;
    hdr_length = '0;
    core_rd_valid = '0;
    core_rd_thread = '0;
    core_rd_addr = '0;
    core_rd_tag = '0;
    core_ed_valid = '0;
    core_ed_thread = '0;
    core_ed_offset = '0;
    core_ed_delta = '0;
    core_rl_valid = '0;
    core_rl_thread = '0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_configuration();
    for (int core = 0; core < core_total; core++) begin
      core_mode[core] = MODE_WORKLOAD;
      last_sequence[core] = -1;
      probe_accept_cycle[core] = -1;
      edit_probe_cycle[core] = -1;
      ready_return[core] = -1;
      edits_accepted[core] = 0;
      for (int thread = 0; thread < 8; thread++) begin
        thread_releases[core][thread] = 0;
        for (int word = 0; word < WORDS; word++) begin
          last_rdata[core][thread][word] = '0;
        end
      end
    end
    reset_bench_state();
  end

  `include "pfe_tb_core.svh"
  `include "pfe_tb_tests.svh"

  // clocks
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6666;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    hclk_phase_ns = 0.1 + real'(random_below(1800)) / 1000.0;
    tck_phase_ns = 1.0 + real'(random_below(17000)) / 1000.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #1.0 hclk = ~hclk;
      end
      // The TAP driver may lengthen a low phase of tck to place an update
      // edge at a chosen time.
      begin
        #(tck_phase_ns);
        forever begin
          #10.0;
          if (u_tap.stretch_ns > 0.0) begin
            #(u_tap.stretch_ns);
            u_tap.stretch_ns = 0.0;
          end
          tck = 1'b1;
          #10.0;
          tck = 1'b0;
        end
      end
    join_none
  end

  // cycle and reset counters
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_low_count <= low_now;
    reset_fall_count <= fall_now;
    reset_high_count <= (high_now > 100000) ? 100000 : high_now;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      report_and_finish();
    end
    if (errors > error_limit) begin
      $display("stopping after %0d errors", errors);
      report_and_finish();
    end
  end

  // test selection
  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_core=%d", trace_core));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    progress($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    // Hold the design's assertions off until the first reset has reached
    // its registers. From a random start the reset fan-out holds a released
    // reset for the first cycles, with every register anywhere.
    $assertoff(0, dut);
    fork
      begin
        repeat (8) @(posedge clk);
        $asserton(0, dut);
      end
    join_none
    apply_first_reset(test_name == "tap");
    case (test_name)
      "workload":    test_workload();
      "aligned_2k":  test_aligned();
      "parse":       test_parse();
      "edits":       test_edits();
      "misses":      test_misses();
      "ahb":         test_ahb();
      "tap":         test_tap();
      "bist":        test_bist();
      "bist_fault":  test_bist_fault();
      "reset_clk":   test_reset_clk();
      "reset_hclk":  test_reset_hclk();
      "reset_tck":   test_reset_tck();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
