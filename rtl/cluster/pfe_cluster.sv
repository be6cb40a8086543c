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

  // Leave scan_out low until the layout flow stitches the chains
  assign scan_out = '0;

  // Register the reset at its pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Hold the ports closed for the quiet window after reset
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);

  logic [QUIET_W-1:0] quiet_count;
  logic               quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= QUIET_W'(QUIET_CYCLES);
    end else if (quiet) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  assign quiet = quiet_count != '0;

  // Run March C- on the seven macros
  logic                                       bist_active;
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
    .clear          (bist_clear),
    .mem_ce         (bist_ce),
    .mem_we         (bist_we),
    .mem_addr       (bist_addr),
    .mem_wdata      (bist_wdata),
    .mem_rdata      (macro_rdata)
  );

  assign bist_fail_addr = fail_addr;

  logic block;

  assign block = quiet || bist_active;

  // Register releases at the core pins
  logic [CORES_PER_PART-1:0]               release_valid;
  logic [CORES_PER_PART-1:0][THREAD_W-1:0] release_thread;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= core_rl_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_thread <= core_rl_thread;
  end

  // Expand templates into line requests
  logic                            packet_valid;
  logic [CORE_W-1:0]               packet_core;
  logic [THREAD_W-1:0]             packet_thread;
  logic [ADDR_W-1:0]               packet_handle;
  logic                            expand_valid;
  logic [CORE_W-1:0]               expand_core;
  logic [THREAD_W-1:0]             expand_thread;
  logic [SLOT_W-1:0]               expand_slot;
  logic [CORE_W-1:0]               check_core;
  logic [THREAD_SPACE-1:0]         check_thread_select;
  logic [SLOTS-1:0]                check_slot_select;
  logic [ADDR_W-1:0]               expand_addr;
  logic [BANK_W-1:0]               expand_bank;
  logic                            expand_done;
  logic                            expander_idle;

  pfe_expander u_expander (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .clear          (bist_clear),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .template_rdata (macro_rdata[MACROS_PER_PART-1]),
    .dsp_valid      (dsp_valid),
    .dsp_core       (dsp_core),
    .dsp_thread     (dsp_thread),
    .dsp_handle     (dsp_handle),
    .dsp_length     (dsp_length),
    .dsp_class      (dsp_class),
    .dsp_l2         (dsp_l2),
    .dsp_l3         (dsp_l3),
    .dsp_l4         (dsp_l4),
    .dsp_credit     (dsp_credit),
    .packet_valid   (packet_valid),
    .packet_core    (packet_core),
    .packet_thread  (packet_thread),
    .packet_handle  (packet_handle),
    .core_ds_valid  (core_ds_valid),
    .core_ds_thread (core_ds_thread),
    .core_ds_handle (core_ds_handle),
    .core_ds_length (core_ds_length),
    .core_ds_class  (core_ds_class),
    .core_ds_l2     (core_ds_l2),
    .core_ds_l3     (core_ds_l3),
    .core_ds_l4     (core_ds_l4),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .cand_valid     (expand_valid),
    .cand_core      (expand_core),
    .cand_thread    (expand_thread),
    .cand_slot      (expand_slot),
    .check_core          (check_core),
    .check_thread_select (check_thread_select),
    .check_slot_select   (check_slot_select),
    .cand_addr      (expand_addr),
    .cand_bank      (expand_bank),
    .cand_done      (expand_done),
    .release_valid  (release_valid),
    .release_thread (release_thread),
    .idle           (expander_idle)
  );

  // Take edit notices and update edit records
  logic [CORES_PER_PART-1:0]               hold_valid;
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] hold_thread;
  logic [CORES_PER_PART-1:0][SLOTS-1:0]    hold_slots;
  logic [CORE_W-1:0]              record_core;
  logic [THREAD_W-1:0]            record_thread;
  logic [CORES_PER_PART-1:0][REC_W-1:0]    bank_record;
  logic [CORES_PER_PART-1:0]               bank_record_active;
  logic [CORES_PER_PART-1:0][ADDR_W-1:0]   bank_record_handle;
  logic                           squash_valid;
  logic [CORE_W-1:0]              squash_core;
  logic [THREAD_W-1:0]            squash_thread;
  logic [SLOT_W-1:0]              squash_first;
  logic [REC_W-1:0]               squash_record;
  logic                           align_start;
  logic [ADDR_W-1:0]              align_handle;
  logic                           align_busy;
  logic                           edit_idle;

  pfe_edit_unit u_edit (
    .clk            (clk),
    .rst_n          (reset_n),
    .block          (block),
    .core_ed_valid  (core_ed_valid),
    .core_ed_ready  (core_ed_ready),
    .core_ed_thread (core_ed_thread),
    .core_ed_offset (core_ed_offset),
    .core_ed_delta  (core_ed_delta),
    .release_valid  (release_valid),
    .release_thread (release_thread),
    .hold_valid     (hold_valid),
    .hold_thread    (hold_thread),
    .hold_slots     (hold_slots),
    .record_core    (record_core),
    .record_thread  (record_thread),
    .record         (bank_record[record_core]),
    .record_active  (bank_record_active[record_core]),
    .record_handle  (bank_record_handle[record_core]),
    .squash_valid   (squash_valid),
    .squash_core    (squash_core),
    .squash_thread  (squash_thread),
    .squash_first   (squash_first),
    .squash_record  (squash_record),
    .align_start    (align_start),
    .align_handle   (align_handle),
    .align_busy     (align_busy),
    .idle           (edit_idle)
  );

  // Rebuild shifted lines
  logic [CORE_W-1:0]   align_core;
  logic [THREAD_W-1:0] align_thread;
  logic                align_fetch_valid;
  logic [STAGE_W-1:0]  align_fetch_entry;
  logic [ADDR_W-1:0]   align_fetch_addr;
  logic [BANK_W-1:0]   align_fetch_bank;
  logic                align_fetch_issued;
  logic                align_ret;
  logic                align_line_valid;
  logic [SLOT_W-1:0]   align_line_slot;
  logic [LINE_W-1:0]   align_line_data;
  logic                align_write;

  logic              head_valid;
  logic [TAG_W-1:0]  head_tag;
  logic [LINE_W-1:0] head_data;

  pfe_edit_aligner u_aligner (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (align_start),
    .start_core     (squash_core),
    .start_thread   (squash_thread),
    .start_handle   (align_handle),
    .start_first    (squash_first),
    .start_record   (squash_record),
    .release_valid  (release_valid),
    .release_thread (release_thread),
    .busy           (align_busy),
    .busy_core      (align_core),
    .busy_thread    (align_thread),
    .fetch_valid    (align_fetch_valid),
    .fetch_entry    (align_fetch_entry),
    .fetch_addr     (align_fetch_addr),
    .fetch_bank     (align_fetch_bank),
    .fetch_issued   (align_fetch_issued),
    .ret_valid      (align_ret),
    .ret_entry      (head_tag[TAG_INDEX_LSB +: STAGE_W]),
    .ret_data       (head_data),
    .line_valid     (align_line_valid),
    .line_slot      (align_line_slot),
    .line_data      (align_line_data),
    .line_taken     (align_write)
  );

  // Buffer returned lines
  logic [CORES_PER_PART-1:0] queue_space;
  logic [CORES_PER_PART-1:0] slot_return;
  logic [CORES_PER_PART-1:0] return_live;
  logic             consume;
  logic             return_empty;
  logic             head_align;
  logic [CORE_W-1:0]   head_core;
  logic [THREAD_W-1:0] head_thread;
  logic [SLOT_W-1:0]   head_slot;
  logic                head_gen;

  pfe_return_path u_return (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .ret_valid  (ret_valid),
    .ret_tag    (ret_tag),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_data  (head_data),
    .consume    (consume),
    .empty      (return_empty)
  );

  assign head_align = head_tag[TAG_KIND];
  assign head_core = head_tag[TAG_CORE_LSB +: CORE_W];
  assign head_thread = head_tag[TAG_THREAD_LSB +: THREAD_W];
  assign head_slot = head_tag[TAG_INDEX_LSB +: SLOT_W];
  assign head_gen = head_tag[TAG_GEN];

  // Give the write bus to a rebuilt line before a returned slot line. Hold
  // slot lines while the aligner has a line, so the choice comes from flops.
  // Send aligner lines straight to the staging store, and drop lines of
  // unknown cores.
  assign align_write = align_line_valid && queue_space[align_core];
  assign align_ret = head_valid && head_align;

  always_comb begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      slot_return[core] = head_valid && !head_align && head_core == CORE_W'(core)
                          && queue_space[core] && !align_line_valid;
    end
    consume = align_ret || slot_return != '0
              || (head_valid && !head_align && head_core >= CORE_W'(CORES_PER_PART));
  end

  // Drive the shared write bus into the write queues
  logic [LINE_W-1:0]  line_data;
  logic [WORD_W-1:0]  line_word;

  assign line_data = align_line_valid ? align_line_data : head_data;
  assign line_word = align_line_valid ? {align_thread, align_line_slot} : {head_thread, head_slot};

  // Choose one line request per cycle
  logic [CORES_PER_PART-1:0]               demand_valid;
  logic [CORES_PER_PART-1:0][THREAD_W-1:0] demand_thread;
  logic [CORES_PER_PART-1:0][SLOT_W-1:0]   demand_slot;
  logic [CORES_PER_PART-1:0]               demand_gen;
  logic [CORES_PER_PART-1:0][ADDR_W-1:0]   demand_addr;
  logic [CORES_PER_PART-1:0][BANK_W-1:0]   demand_bank;
  logic [CORES_PER_PART-1:0]               expand_fetchable;
  logic [CORES_PER_PART-1:0]               expand_wait;
  logic [CORES_PER_PART-1:0]               expand_gen;
  logic                           issue_valid;
  logic [CORE_W-1:0]              issue_core;
  logic [THREAD_W-1:0]            issue_thread;
  logic [SLOT_W-1:0]              issue_slot;
  logic                           credits_home;

  pfe_request_arbiter u_arbiter (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .block                  (block),
    .demand_valid           (demand_valid),
    .demand_thread          (demand_thread),
    .demand_slot            (demand_slot),
    .demand_gen             (demand_gen),
    .demand_addr            (demand_addr),
    .demand_bank            (demand_bank),
    .align_valid            (align_fetch_valid),
    .align_core             (align_core),
    .align_thread           (align_thread),
    .align_entry            (align_fetch_entry),
    .align_addr             (align_fetch_addr),
    .align_bank             (align_fetch_bank),
    .align_issued           (align_fetch_issued),
    .expand_valid           (expand_valid),
    .expand_core            (expand_core),
    .expand_thread          (expand_thread),
    .expand_slot            (expand_slot),
    .expand_addr            (expand_addr),
    .expand_bank            (expand_bank),
    .expand_check_fetchable (expand_fetchable[check_core]),
    .expand_check_wait      (expand_wait[check_core]),
    .expand_check_gen       (expand_gen[check_core]),
    .expand_done            (expand_done),
    .release_valid          (release_valid),
    .release_thread         (release_thread),
    .issue_valid            (issue_valid),
    .issue_core             (issue_core),
    .issue_thread           (issue_thread),
    .issue_slot             (issue_slot),
    .req_credit             (req_credit),
    .req_valid              (req_valid),
    .req_addr               (req_addr),
    .req_tag                (req_tag),
    .credits_home           (credits_home)
  );

  // Build a tracker bank and a read port for each core
  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] thread_clean;
  logic [CORES_PER_PART-1:0]                   bank_busy;
  logic [CORES_PER_PART-1:0]                   port_idle;

  for (genvar core = 0; core < CORES_PER_PART; core++) begin : g_core
    logic [THREAD_SPACE-1:0]          lookup_thread;
    logic [SLOTS-1:0]                 lookup_slot;
    logic                             lookup_readable;
    logic [THREAD_W-1:0]              handle_thread;
    logic [ADDR_W-1:0]                handle;
    logic [MISS-1:0][THREAD_SPACE-1:0] wake_thread;
    logic [MISS-1:0][SLOTS-1:0]       wake_slot;
    logic [MISS-1:0]                  wake_readable;
    logic [MISS-1:0]                  wake_fetchable;
    logic [THREAD_SPACE-1:0]          check_thread;
    logic [SLOTS-1:0]                 check_slot;
    logic                             check_fetchable;
    logic                             check_gen;
    logic                             line_push;

    pfe_tracker_bank u_bank (
      .clk              (clk),
      .rst_n            (reset_n),
      .clear            (bist_clear),
      .lookup_thread    (lookup_thread),
      .lookup_slot      (lookup_slot),
      .lookup_readable  (lookup_readable),
      .wake_thread      (wake_thread),
      .wake_slot        (wake_slot),
      .wake_readable    (wake_readable),
      .wake_fetchable   (wake_fetchable),
      .demand_thread    (check_thread),
      .demand_slot      (check_slot),
      .demand_fetchable (check_fetchable),
      .demand_gen       (check_gen),
      .expand_thread    (check_thread_select),
      .expand_slot      (check_slot_select),
      .expand_fetchable (expand_fetchable[core]),
      .expand_wait      (expand_wait[core]),
      .expand_gen       (expand_gen[core]),
      .handle_thread    (handle_thread),
      .handle           (handle),
      .issue_valid      (issue_valid && issue_core == CORE_W'(core)),
      .issue_thread     (issue_thread),
      .issue_slot       (issue_slot),
      .ret_valid        (slot_return[core]),
      .ret_thread       (head_thread),
      .ret_slot         (head_slot),
      .ret_gen          (head_gen),
      .ret_live         (return_live[core]),
      .hold_valid       (hold_valid[core]),
      .hold_thread      (hold_thread[core]),
      .hold_slots       (hold_slots[core]),
      .squash_valid     (squash_valid && squash_core == CORE_W'(core)),
      .squash_thread    (squash_thread),
      .squash_first     (squash_first),
      .squash_record    (squash_record),
      .align_valid      (align_write && align_core == CORE_W'(core)),
      .align_thread     (align_thread),
      .align_slot       (align_line_slot),
      .release_valid    (release_valid[core]),
      .release_thread   (release_thread[core]),
      .dispatch_valid   (packet_valid && packet_core == CORE_W'(core)),
      .dispatch_thread  (packet_thread),
      .dispatch_handle  (packet_handle),
      .record_thread    (record_thread),
      .record           (bank_record[core]),
      .record_active    (bank_record_active[core]),
      .record_handle    (bank_record_handle[core]),
      .thread_clean     (thread_clean[core]),
      .busy             (bank_busy[core])
    );

    assign line_push = (align_write && align_core == CORE_W'(core))
                       || (slot_return[core] && return_live[core]);

    pfe_read_port u_port (
      .clk                 (clk),
      .rst_n               (reset_n),
      .test_mode           (test_mode),
      .scan_en             (scan_en),
      .block               (block),
      .core_rd_valid       (core_rd_valid[core]),
      .core_rd_ready       (core_rd_ready[core]),
      .core_rd_thread      (core_rd_thread[core*THREAD_W +: THREAD_W]),
      .core_rd_addr        (core_rd_addr[core*RD_ADDR_W +: RD_ADDR_W]),
      .core_rd_tag         (core_rd_tag[core*RD_TAG_W +: RD_TAG_W]),
      .core_rd_rvalid      (core_rd_rvalid[core]),
      .core_rd_rdata       (core_rd_rdata[core*RDATA_W +: RDATA_W]),
      .core_rd_rtag        (core_rd_rtag[core*RD_TAG_W +: RD_TAG_W]),
      .lookup_thread       (lookup_thread),
      .lookup_slot         (lookup_slot),
      .lookup_readable     (lookup_readable),
      .handle_thread       (handle_thread),
      .handle              (handle),
      .wake_thread         (wake_thread),
      .wake_slot           (wake_slot),
      .wake_readable       (wake_readable),
      .wake_fetchable      (wake_fetchable),
      .demand_check_thread (check_thread),
      .demand_check_slot   (check_slot),
      .demand_fetchable    (check_fetchable),
      .demand_gen          (check_gen),
      .demand_valid        (demand_valid[core]),
      .demand_thread       (demand_thread[core]),
      .demand_slot         (demand_slot[core]),
      .demand_tag_gen      (demand_gen[core]),
      .demand_addr         (demand_addr[core]),
      .demand_bank         (demand_bank[core]),
      .line_push           (line_push),
      .line_word           (line_word),
      .line_data           (line_data),
      .queue_space         (queue_space[core]),
      .bist_active         (bist_active),
      .bist_ce             (bist_ce),
      .bist_we             (bist_we),
      .bist_addr           (bist_addr),
      .bist_wdata          (bist_wdata),
      .buffer_rdata        (macro_rdata[core]),
      .idle                (port_idle[core])
    );
  end

  // Report released threads
  logic release_idle;

  pfe_release_report u_release (
    .clk            (clk),
    .rst_n          (reset_n),
    .release_valid  (release_valid),
    .release_thread (release_thread),
    .thread_clean   (thread_clean),
    .issue_valid    (issue_valid),
    .issue_core     (issue_core),
    .issue_thread   (issue_thread),
    .align_busy     (align_busy),
    .align_core     (align_core),
    .align_thread   (align_thread),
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
                   && !issue_valid && !req_valid;
    end
  end

endmodule
