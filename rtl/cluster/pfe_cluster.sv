// Bingley-PFE partition

module pfe_cluster
  import pfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [3:0]                            scan_in,
  output logic [3:0]                            scan_out,

  // Core ports, core 0 in the least significant field
  input  logic [CORES_PER_PART-1:0]             core_rd_valid,
  output logic [CORES_PER_PART-1:0]             core_rd_ready,
  input  logic [CORES_PER_PART*THREAD_W-1:0]    core_rd_thread,
  input  logic [CORES_PER_PART*RD_ADDR_W-1:0]   core_rd_addr,
  input  logic [CORES_PER_PART*RD_TAG_W-1:0]    core_rd_tag,
  output logic [CORES_PER_PART-1:0]             core_rd_rvalid,
  output logic [CORES_PER_PART*RDATA_W-1:0]     core_rd_rdata,
  output logic [CORES_PER_PART*RD_TAG_W-1:0]    core_rd_rtag,
  input  logic [CORES_PER_PART-1:0]             core_ed_valid,
  output logic [CORES_PER_PART-1:0]             core_ed_ready,
  input  logic [CORES_PER_PART*THREAD_W-1:0]    core_ed_thread,
  input  logic [CORES_PER_PART*OFFSET_W-1:0]    core_ed_offset,
  input  logic [CORES_PER_PART*DELTA_W-1:0]     core_ed_delta,
  output logic [CORES_PER_PART-1:0]             core_ds_valid,
  output logic [CORES_PER_PART*THREAD_W-1:0]    core_ds_thread,
  output logic [CORES_PER_PART*ADDR_W-1:0]      core_ds_handle,
  output logic [CORES_PER_PART*LEN_W-1:0]       core_ds_length,
  output logic [CORES_PER_PART*CLASS_W-1:0]     core_ds_class,
  output logic [CORES_PER_PART*OFFSET_W-1:0]    core_ds_l2,
  output logic [CORES_PER_PART*OFFSET_W-1:0]    core_ds_l3,
  output logic [CORES_PER_PART*OFFSET_W-1:0]    core_ds_l4,
  input  logic [CORES_PER_PART-1:0]             core_rl_valid,
  input  logic [CORES_PER_PART*THREAD_W-1:0]    core_rl_thread,

  // Spine ports
  input  logic                                  dsp_valid,
  input  logic [CORE_W-1:0]                     dsp_core,
  input  logic [THREAD_W-1:0]                   dsp_thread,
  input  logic [ADDR_W-1:0]                     dsp_handle,
  input  logic [LEN_W-1:0]                      dsp_length,
  input  logic [CLASS_W-1:0]                    dsp_class,
  input  logic [OFFSET_W-1:0]                   dsp_l2,
  input  logic [OFFSET_W-1:0]                   dsp_l3,
  input  logic [OFFSET_W-1:0]                   dsp_l4,
  output logic                                  dsp_credit,
  output logic                                  req_valid,
  output logic [ADDR_W-1:0]                     req_addr,
  output logic [TAG_W-1:0]                      req_tag,
  input  logic [BANKS-1:0]                      req_credit,
  input  logic                                  ret_valid,
  input  logic [TAG_W-1:0]                      ret_tag,
  input  logic [LINE_W-1:0]                     ret_data,
  output logic                                  ret_credit,
  output logic                                  rel_valid,
  output logic [CORE_W-1:0]                     rel_core,
  output logic [THREAD_W-1:0]                   rel_thread,
  input  logic                                  cfg_valid,
  input  logic                                  cfg_write,
  input  logic [CFG_ADDR_W-1:0]                 cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_rvalid,
  output logic [31:0]                           cfg_rdata,
  input  logic                                  bist_start,
  output logic                                  bist_done,
  output logic [MACROS_PER_PART-1:0]            bist_fail,
  output logic [MACROS_PER_PART*MEM_ADDR_W-1:0] bist_fail_addr,
  output logic                                  bist_idle
);

  localparam int MISS = pfe_cluster_pkg::MISS_ENTRIES;
  localparam int THREAD_SPACE = pfe_cluster_pkg::THREAD_SPACE;
  localparam int WORD_W = pfe_cluster_pkg::WORD_W;
  localparam int REC_W = pfe_cluster_pkg::REC_W;
  localparam int STAGE_W = pfe_cluster_pkg::STAGE_W;
  localparam int UPPER_W = pfe_cluster_pkg::UPPER_W;

  // Leave scan_out low until the layout flow stitches the chains
  assign scan_out = '0;

  // Register the reset at its pin, and a copy for each block to split its
  // fan-out
  logic                      reset_n;
  logic                      reset_edit;
  logic                      reset_align;
  logic                      reset_return;
  logic                      reset_arbiter;
  logic                      reset_release;
  logic [CORES_PER_PART-1:0] reset_core;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    reset_edit <= reset_n;
    reset_align <= reset_n;
    reset_return <= reset_n;
    reset_arbiter <= reset_n;
    reset_release <= reset_n;
    reset_core <= {CORES_PER_PART{reset_n}};
  end

  // Hold the ports closed for the quiet window after reset
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);

  logic [QUIET_W-1:0] quiet_count;
  logic               quiet;
  logic               quiet_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= QUIET_W'(QUIET_CYCLES);
    end else if (quiet) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  assign quiet = quiet_count != '0;
  assign quiet_next = !reset_n || (quiet && quiet_count != QUIET_W'(1));

  // Run March C- on the seven macros
  logic                                       bist_active;
  logic                                       bist_active_next;
  logic                                       bist_clear;
  logic                                       bist_ce;
  logic                                       bist_we;
  logic [MEM_ADDR_W-1:0]                      bist_addr;
  logic [LINE_W-1:0]                          bist_wdata;
  logic [MACROS_PER_PART-1:0][LINE_W-1:0]     macro_rdata;
  logic [MACROS_PER_PART-1:0][MEM_ADDR_W-1:0] fail_addr;

  pfe_mbist_engine u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (fail_addr),
    .active         (bist_active),
    .active_next    (bist_active_next),
    .clear          (bist_clear),
    .mem_ce         (bist_ce),
    .mem_we         (bist_we),
    .mem_addr       (bist_addr),
    .mem_wdata      (bist_wdata),
    .mem_rdata      (macro_rdata)
  );

  assign bist_fail_addr = fail_addr;

  // Close the ports in the quiet window and while BIST runs. The closure is
  // registered from the next state, in a copy for each block that reads it.
  logic                      block_next;
  logic                      block_edit;
  logic                      block_arbiter;
  logic [CORES_PER_PART-1:0] block_port;

  assign block_next = quiet_next || bist_active_next;

  always_ff @(posedge clk) begin
    block_edit <= block_next;
    block_arbiter <= block_next;
    block_port <= {CORES_PER_PART{block_next}};
  end

  // Register releases at the core pins, with the thread one-hot
  logic [CORES_PER_PART-1:0]                   release_valid;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] release_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= core_rl_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      release_select[core] <= THREAD_SPACE'(1) << core_rl_thread[core*THREAD_W +: THREAD_W];
    end
  end

  // Grants of slot fetches, on their way into the tracker, for each core
  logic [CORES_PER_PART-1:0]                   issue_valid;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] issue_thread;
  logic [CORES_PER_PART-1:0][SLOTS-1:0]        issue_slot;

  // Expand templates into line requests
  logic                                     packet_valid;
  logic [CORES_PER_PART-1:0]                packet_core;
  logic [THREAD_SPACE-1:0]                  packet_thread;
  logic [ADDR_W-1:0]                        packet_handle;
  logic [UPPER_W-1:0]                       packet_upper;
  logic                                     expand_valid;
  logic [CORE_W-1:0]                        expand_core;
  logic [CORES_PER_PART-1:0]                expand_core_select;
  logic [THREAD_W-1:0]                      expand_thread;
  logic [THREAD_SPACE-1:0]                  expand_thread_select;
  logic [SLOT_W-1:0]                        expand_slot;
  logic [SLOTS-1:0]                         expand_slot_select;
  logic [ADDR_W-1:0]                        expand_addr;
  logic [BANKS-1:0]                         expand_bank;
  logic                                     expand_fetchable;
  logic                                     expand_wait;
  logic                                     expand_gen;
  logic                                     expand_done;
  logic [1:0][THREAD_SPACE-1:0]             check_thread;
  logic [1:0][SLOTS-1:0]                    check_slot;
  logic [CORES_PER_PART-1:0][1:0]           check_fetchable;
  logic [CORES_PER_PART-1:0][1:0]           check_wait;
  logic [CORES_PER_PART-1:0][1:0]           check_gen;
  logic                                     expander_idle;

  pfe_expander u_expander (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .clear              (bist_clear),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .template_rdata     (macro_rdata[MACROS_PER_PART-1]),
    .dsp_valid          (dsp_valid),
    .dsp_core           (dsp_core),
    .dsp_thread         (dsp_thread),
    .dsp_handle         (dsp_handle),
    .dsp_length         (dsp_length),
    .dsp_class          (dsp_class),
    .dsp_l2             (dsp_l2),
    .dsp_l3             (dsp_l3),
    .dsp_l4             (dsp_l4),
    .dsp_credit         (dsp_credit),
    .packet_valid       (packet_valid),
    .packet_core        (packet_core),
    .packet_thread      (packet_thread),
    .packet_handle      (packet_handle),
    .packet_upper       (packet_upper),
    .core_ds_valid      (core_ds_valid),
    .core_ds_thread     (core_ds_thread),
    .core_ds_handle     (core_ds_handle),
    .core_ds_length     (core_ds_length),
    .core_ds_class      (core_ds_class),
    .core_ds_l2         (core_ds_l2),
    .core_ds_l3         (core_ds_l3),
    .core_ds_l4         (core_ds_l4),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .cand_valid         (expand_valid),
    .cand_core          (expand_core),
    .cand_core_select   (expand_core_select),
    .cand_thread        (expand_thread),
    .cand_thread_select (expand_thread_select),
    .cand_slot          (expand_slot),
    .cand_slot_select   (expand_slot_select),
    .cand_addr          (expand_addr),
    .cand_bank          (expand_bank),
    .cand_fetchable     (expand_fetchable),
    .cand_wait          (expand_wait),
    .cand_gen           (expand_gen),
    .cand_done          (expand_done),
    .check_thread       (check_thread),
    .check_slot         (check_slot),
    .check_fetchable    (check_fetchable),
    .check_wait         (check_wait),
    .check_gen          (check_gen),
    .issue_valid        (issue_valid),
    .issue_thread       (issue_thread),
    .issue_slot         (issue_slot),
    .release_valid      (release_valid),
    .release_select     (release_select),
    .idle               (expander_idle)
  );

  // Take edit notices and update edit records
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0][SLOTS-1:0] hold;
  logic [CORES_PER_PART-1:0]                   record_core;
  logic [THREAD_SPACE-1:0]                     record_thread;
  logic [CORES_PER_PART-1:0][REC_W-1:0]        bank_record;
  logic [CORES_PER_PART-1:0]                   bank_record_active;
  logic [CORES_PER_PART-1:0][ADDR_W-1:0]       bank_record_handle;
  logic [REC_W-1:0]                            record;
  logic                                        record_active;
  logic [ADDR_W-1:0]                           record_handle;
  logic                                        squash_valid;
  logic [CORE_W-1:0]                           squash_core;
  logic [CORES_PER_PART-1:0]                   squash_core_select;
  logic [THREAD_W-1:0]                         squash_thread;
  logic [THREAD_SPACE-1:0]                     squash_thread_select;
  logic [SLOT_W-1:0]                           squash_first;
  logic [SLOTS-1:0]                            squash_slots;
  logic [REC_W-1:0]                            squash_record;
  logic                                        align_start;
  logic [ADDR_W-1:0]                           align_handle;
  logic                                        align_busy;
  logic                                        edit_idle;

  always_comb begin
    record = '0;
    record_active = 1'b0;
    record_handle = '0;
    for (int core = 0; core < CORES_PER_PART; core++) begin
      record = record | (bank_record[core] & {REC_W{record_core[core]}});
      record_active = record_active | (bank_record_active[core] & record_core[core]);
      record_handle = record_handle | (bank_record_handle[core] & {ADDR_W{record_core[core]}});
    end
  end

  pfe_edit_unit u_edit (
    .clk                  (clk),
    .rst_n                (reset_edit),
    .scan_en              (scan_en),
    .block                (block_edit),
    .core_ed_valid        (core_ed_valid),
    .core_ed_ready        (core_ed_ready),
    .core_ed_thread       (core_ed_thread),
    .core_ed_offset       (core_ed_offset),
    .core_ed_delta        (core_ed_delta),
    .release_valid        (release_valid),
    .release_select       (release_select),
    .hold                 (hold),
    .record_core          (record_core),
    .record_thread        (record_thread),
    .record               (record),
    .record_active        (record_active),
    .record_handle        (record_handle),
    .squash_valid         (squash_valid),
    .squash_core          (squash_core),
    .squash_core_select   (squash_core_select),
    .squash_thread        (squash_thread),
    .squash_thread_select (squash_thread_select),
    .squash_first         (squash_first),
    .squash_slots         (squash_slots),
    .squash_record        (squash_record),
    .align_start          (align_start),
    .align_handle         (align_handle),
    .align_busy           (align_busy),
    .idle                 (edit_idle)
  );

  // Rebuild shifted lines
  logic [CORE_W-1:0]         align_core;
  logic [CORES_PER_PART-1:0] align_core_select;
  logic [THREAD_W-1:0]       align_thread;
  logic [THREAD_SPACE-1:0]   align_thread_select;
  logic                      align_fetch_valid;
  logic [STAGE_W-1:0]        align_fetch_entry;
  logic [ADDR_W-1:0]         align_fetch_addr;
  logic [BANKS-1:0]          align_fetch_bank;
  logic                      align_fetch_issued;
  logic                      align_ret;
  logic                      align_line_valid;
  logic [SLOT_W-1:0]         align_line_slot;
  logic [SLOTS-1:0]          align_line_slot_select;
  logic [LINE_W-1:0]         align_line_data;
  logic                      align_write;

  logic              head_valid;
  logic [TAG_W-1:0]  head_tag;
  logic [LINE_W-1:0] head_data;

  pfe_edit_aligner u_aligner (
    .clk                 (clk),
    .rst_n               (reset_align),
    .scan_en             (scan_en),
    .start               (align_start),
    .start_core          (squash_core),
    .start_core_select   (squash_core_select),
    .start_thread        (squash_thread),
    .start_thread_select (squash_thread_select),
    .start_handle        (align_handle),
    .start_first         (squash_first),
    .start_record        (squash_record),
    .release_valid       (release_valid),
    .release_select      (release_select),
    .busy                (align_busy),
    .busy_core           (align_core),
    .busy_core_select    (align_core_select),
    .busy_thread         (align_thread),
    .busy_thread_select  (align_thread_select),
    .fetch_valid         (align_fetch_valid),
    .fetch_entry         (align_fetch_entry),
    .fetch_addr          (align_fetch_addr),
    .fetch_bank          (align_fetch_bank),
    .fetch_issued        (align_fetch_issued),
    .ret_valid           (align_ret),
    .ret_entry           (head_tag[TAG_INDEX_LSB +: STAGE_W]),
    .ret_data            (head_data),
    .line_valid          (align_line_valid),
    .line_slot           (align_line_slot),
    .line_slot_select    (align_line_slot_select),
    .line_data           (align_line_data),
    .line_taken          (align_write)
  );

  // Split the head tag, which the return buffer also gives decoded. A tag
  // names core 6 or 7 only by fault.
  logic                                        head_align;
  logic [CORE_W-1:0]                           head_core;
  logic [CORES_PER_PART-1:0]                   head_core_select;
  logic                                        head_core_unknown;
  logic [THREAD_W-1:0]                         head_thread;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] head_thread_select;
  logic [SLOT_W-1:0]                           head_slot;
  logic [CORES_PER_PART-1:0][SLOTS-1:0]        head_slot_select;
  logic [CORES_PER_PART-1:0]                   head_gen;

  // Buffer returned lines
  logic [CORES_PER_PART-1:0] queue_space;
  logic [CORES_PER_PART-1:0] slot_return;
  logic [CORES_PER_PART-1:0] return_live;
  logic                      consume;
  logic                      return_empty;

  pfe_return_path u_return (
    .clk         (clk),
    .rst_n       (reset_return),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_core   (head_core_select),
    .head_thread (head_thread_select),
    .head_slot   (head_slot_select),
    .head_gen    (head_gen),
    .head_data   (head_data),
    .consume     (consume),
    .empty       (return_empty)
  );

  assign head_align = head_tag[TAG_KIND];
  assign head_core = head_tag[TAG_CORE_LSB +: CORE_W];
  assign head_core_unknown = head_core >= CORE_W'(CORES_PER_PART);
  assign head_thread = head_tag[TAG_THREAD_LSB +: THREAD_W];
  assign head_slot = head_tag[TAG_INDEX_LSB +: SLOT_W];

  // Give the write bus to a rebuilt line before a returned slot line. Hold
  // slot lines while the aligner has a line, so the choice comes from flops.
  // Send aligner lines straight to the staging store, and drop lines of
  // unknown cores.
  assign align_write = align_line_valid && (align_core_select & queue_space) != '0;
  assign align_ret = head_valid && head_align;
  assign slot_return = {CORES_PER_PART{head_valid && !head_align && !align_line_valid}}
                       & head_core_select & queue_space;
  assign consume = align_ret || slot_return != '0 || (head_valid && !head_align && head_core_unknown);

  // Drive the shared write bus into the write queues
  logic [LINE_W-1:0] line_data;
  logic [WORD_W-1:0] line_word;

  assign line_data = align_line_valid ? align_line_data : head_data;
  assign line_word = align_line_valid ? {align_thread, align_line_slot} : {head_thread, head_slot};

  // Choose one line request per cycle
  logic [CORES_PER_PART-1:0]                   demand_valid;
  logic [CORES_PER_PART-1:0][THREAD_W-1:0]     demand_thread;
  logic [CORES_PER_PART-1:0][SLOT_W-1:0]       demand_slot;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] demand_thread_select;
  logic [CORES_PER_PART-1:0][SLOTS-1:0]        demand_slot_select;
  logic [CORES_PER_PART-1:0]                   demand_gen;
  logic [CORES_PER_PART-1:0][ADDR_W-1:0]       demand_addr;
  logic [CORES_PER_PART-1:0][BANKS-1:0]        demand_bank;
  logic                                        credits_home;

  pfe_request_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (reset_arbiter),
    .block                (block_arbiter),
    .demand_valid         (demand_valid),
    .demand_thread        (demand_thread),
    .demand_slot          (demand_slot),
    .demand_thread_select (demand_thread_select),
    .demand_slot_select   (demand_slot_select),
    .demand_gen           (demand_gen),
    .demand_addr          (demand_addr),
    .demand_bank          (demand_bank),
    .align_valid          (align_fetch_valid),
    .align_core           (align_core),
    .align_thread         (align_thread),
    .align_entry          (align_fetch_entry),
    .align_addr           (align_fetch_addr),
    .align_bank           (align_fetch_bank),
    .align_issued         (align_fetch_issued),
    .expand_valid         (expand_valid),
    .expand_core          (expand_core),
    .expand_core_select   (expand_core_select),
    .expand_thread        (expand_thread),
    .expand_thread_select (expand_thread_select),
    .expand_slot          (expand_slot),
    .expand_slot_select   (expand_slot_select),
    .expand_addr          (expand_addr),
    .expand_bank          (expand_bank),
    .expand_fetchable     (expand_fetchable),
    .expand_wait          (expand_wait),
    .expand_gen           (expand_gen),
    .expand_done          (expand_done),
    .issue_valid          (issue_valid),
    .issue_thread         (issue_thread),
    .issue_slot           (issue_slot),
    .req_credit           (req_credit),
    .req_valid            (req_valid),
    .req_addr             (req_addr),
    .req_tag              (req_tag),
    .credits_home         (credits_home)
  );

  // Build a tracker bank and a read port for each core
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] thread_clean;
  logic [CORES_PER_PART-1:0]                   bank_busy;
  logic [CORES_PER_PART-1:0]                   port_idle;

  for (genvar core = 0; core < CORES_PER_PART; core++) begin : g_core
    logic [THREAD_SPACE-1:0]           lookup_thread;
    logic [SLOTS-1:0]                  lookup_slot;
    logic                              lookup_readable;
    logic [THREAD_SPACE-1:0]           handle_thread;
    logic [ADDR_W-1:0]                 handle;
    logic [UPPER_W-1:0]                handle_upper;
    logic [MISS-1:0][THREAD_SPACE-1:0] wake_thread;
    logic [MISS-1:0][SLOTS-1:0]        wake_slot;
    logic [MISS-1:0]                   wake_readable;
    logic [MISS-1:0]                   wake_fetchable;
    logic [THREAD_SPACE-1:0]           check_demand_thread;
    logic [SLOTS-1:0]                  check_demand_slot;
    logic                              check_demand_fetchable;
    logic                              check_demand_gen;
    logic                              line_push;

    pfe_tracker_bank u_bank (
      .clk              (clk),
      .rst_n            (reset_core[core]),
      .clear            (bist_clear),
      .lookup_thread    (lookup_thread),
      .lookup_slot      (lookup_slot),
      .lookup_readable  (lookup_readable),
      .wake_thread      (wake_thread),
      .wake_slot        (wake_slot),
      .wake_readable    (wake_readable),
      .wake_fetchable   (wake_fetchable),
      .demand_thread    (check_demand_thread),
      .demand_slot      (check_demand_slot),
      .demand_fetchable (check_demand_fetchable),
      .demand_gen       (check_demand_gen),
      .expand_thread    (check_thread),
      .expand_slot      (check_slot),
      .expand_fetchable (check_fetchable[core]),
      .expand_wait      (check_wait[core]),
      .expand_gen       (check_gen[core]),
      .handle_thread    (handle_thread),
      .handle           (handle),
      .handle_upper     (handle_upper),
      .issue_valid      (issue_valid[core]),
      .issue_thread     (issue_thread[core]),
      .issue_slot       (issue_slot[core]),
      .ret_valid        (slot_return[core]),
      .ret_thread       (head_thread_select[core]),
      .ret_slot         (head_slot_select[core]),
      .ret_gen          (head_gen[core]),
      .ret_live         (return_live[core]),
      .hold             (hold[core]),
      .squash_valid     (squash_valid && squash_core_select[core]),
      .squash_thread    (squash_thread_select),
      .squash_slots     (squash_slots),
      .squash_record    (squash_record),
      .align_valid      (align_write && align_core_select[core]),
      .align_thread     (align_thread_select),
      .align_slot       (align_line_slot_select),
      .release_valid    (release_valid[core]),
      .release_thread   (release_select[core]),
      .dispatch_valid   (packet_valid && packet_core[core]),
      .dispatch_thread  (packet_thread),
      .dispatch_handle  (packet_handle),
      .dispatch_upper   (packet_upper),
      .record_thread    (record_thread),
      .record           (bank_record[core]),
      .record_active    (bank_record_active[core]),
      .record_handle    (bank_record_handle[core]),
      .thread_clean     (thread_clean[core]),
      .busy             (bank_busy[core])
    );

    assign line_push = (align_write && align_core_select[core]) || (slot_return[core] && return_live[core]);

    pfe_read_port u_port (
      .clk                  (clk),
      .rst_n                (reset_core[core]),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .block                (block_port[core]),
      .core_rd_valid        (core_rd_valid[core]),
      .core_rd_ready        (core_rd_ready[core]),
      .core_rd_thread       (core_rd_thread[core*THREAD_W +: THREAD_W]),
      .core_rd_addr         (core_rd_addr[core*RD_ADDR_W +: RD_ADDR_W]),
      .core_rd_tag          (core_rd_tag[core*RD_TAG_W +: RD_TAG_W]),
      .core_rd_rvalid       (core_rd_rvalid[core]),
      .core_rd_rdata        (core_rd_rdata[core*RDATA_W +: RDATA_W]),
      .core_rd_rtag         (core_rd_rtag[core*RD_TAG_W +: RD_TAG_W]),
      .lookup_thread        (lookup_thread),
      .lookup_slot          (lookup_slot),
      .lookup_readable      (lookup_readable),
      .handle_thread        (handle_thread),
      .handle               (handle),
      .handle_upper         (handle_upper),
      .wake_thread          (wake_thread),
      .wake_slot            (wake_slot),
      .wake_readable        (wake_readable),
      .wake_fetchable       (wake_fetchable),
      .demand_check_thread  (check_demand_thread),
      .demand_check_slot    (check_demand_slot),
      .demand_fetchable     (check_demand_fetchable),
      .demand_gen           (check_demand_gen),
      .demand_valid         (demand_valid[core]),
      .demand_thread        (demand_thread[core]),
      .demand_slot          (demand_slot[core]),
      .demand_thread_select (demand_thread_select[core]),
      .demand_slot_select   (demand_slot_select[core]),
      .demand_tag_gen       (demand_gen[core]),
      .demand_addr          (demand_addr[core]),
      .demand_bank          (demand_bank[core]),
      .issue_valid          (issue_valid[core]),
      .issue_thread         (issue_thread[core]),
      .issue_slot           (issue_slot[core]),
      .release_valid        (release_valid[core]),
      .release_thread       (release_select[core]),
      .line_push            (line_push),
      .line_word            (line_word),
      .line_data            (line_data),
      .queue_space          (queue_space[core]),
      .bist_active          (bist_active),
      .bist_ce              (bist_ce),
      .bist_we              (bist_we),
      .bist_addr            (bist_addr),
      .bist_wdata           (bist_wdata),
      .buffer_rdata         (macro_rdata[core]),
      .idle                 (port_idle[core])
    );
  end

  // Report released threads
  logic release_idle;

  pfe_release_report u_release (
    .clk            (clk),
    .rst_n          (reset_release),
    .release_valid  (release_valid),
    .release_select (release_select),
    .thread_clean   (thread_clean),
    .issue_valid    (issue_valid),
    .issue_thread   (issue_thread),
    .align_busy     (align_busy),
    .align_core     (align_core_select),
    .align_thread   (align_thread_select),
    .rel_valid      (rel_valid),
    .rel_core       (rel_core),
    .rel_thread     (rel_thread),
    .idle           (release_idle)
  );

  // Flag idle for a BIST start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= port_idle == '1 && bank_busy == '0 && return_empty && expander_idle
                   && edit_idle && !align_busy && credits_home && release_idle
                   && issue_valid == '0 && !req_valid;
    end
  end

endmodule
