// Partition directed tests

`timescale 1ns / 1ps

module part_cluster_tb;

  import pfe_pkg::*;

  localparam int NCORE = CORES_PER_PART;
  localparam int THREAD_SPACE_TB = 1 << THREAD_W;
  localparam int WINDOW = 256;
  localparam int SPAN = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Connect the partition
  logic [NCORE-1:0]            core_rd_valid = '0;
  logic [NCORE-1:0]            core_rd_ready;
  logic [NCORE*THREAD_W-1:0]   core_rd_thread = '0;
  logic [NCORE*RD_ADDR_W-1:0]  core_rd_addr = '0;
  logic [NCORE*RD_TAG_W-1:0]   core_rd_tag = '0;
  logic [NCORE-1:0]            core_rd_rvalid;
  logic [NCORE*RDATA_W-1:0]    core_rd_rdata;
  logic [NCORE*RD_TAG_W-1:0]   core_rd_rtag;
  logic [NCORE-1:0]            core_ed_valid = '0;
  logic [NCORE-1:0]            core_ed_ready;
  logic [NCORE*THREAD_W-1:0]   core_ed_thread = '0;
  logic [NCORE*OFFSET_W-1:0]   core_ed_offset = '0;
  logic [NCORE*DELTA_W-1:0]    core_ed_delta = '0;
  logic [NCORE-1:0]            core_ds_valid;
  logic [NCORE*THREAD_W-1:0]   core_ds_thread;
  logic [NCORE*ADDR_W-1:0]     core_ds_handle;
  logic [NCORE*LEN_W-1:0]      core_ds_length;
  logic [NCORE*CLASS_W-1:0]    core_ds_class;
  logic [NCORE*OFFSET_W-1:0]   core_ds_l2;
  logic [NCORE*OFFSET_W-1:0]   core_ds_l3;
  logic [NCORE*OFFSET_W-1:0]   core_ds_l4;
  logic [NCORE-1:0]            core_rl_valid = '0;
  logic [NCORE*THREAD_W-1:0]   core_rl_thread = '0;
  logic                        dsp_valid = 1'b0;
  logic [CORE_W-1:0]           dsp_core = '0;
  logic [THREAD_W-1:0]         dsp_thread = '0;
  logic [ADDR_W-1:0]           dsp_handle = '0;
  logic [LEN_W-1:0]            dsp_length = '0;
  logic [CLASS_W-1:0]          dsp_class = '0;
  logic [OFFSET_W-1:0]         dsp_l2 = '0;
  logic [OFFSET_W-1:0]         dsp_l3 = '0;
  logic [OFFSET_W-1:0]         dsp_l4 = '0;
  logic                        dsp_credit;
  logic                        req_valid;
  logic [ADDR_W-1:0]           req_addr;
  logic [TAG_W-1:0]            req_tag;
  logic [BANKS-1:0]            req_credit;
  logic                        ret_valid;
  logic [TAG_W-1:0]            ret_tag;
  logic [LINE_W-1:0]           ret_data;
  logic                        ret_credit;
  logic                        rel_valid;
  logic [CORE_W-1:0]           rel_core;
  logic [THREAD_W-1:0]         rel_thread;
  logic                        cfg_valid = 1'b0;
  logic                        cfg_write = 1'b0;
  logic [CFG_ADDR_W-1:0]       cfg_addr = '0;
  logic [31:0]                 cfg_wdata = '0;
  logic                        cfg_rvalid;
  logic [31:0]                 cfg_rdata;
  logic                        bist_start = 1'b0;
  logic                        bist_done;
  logic [MACROS_PER_PART-1:0]  bist_fail;
  logic [MACROS_PER_PART*MEM_ADDR_W-1:0] bist_fail_addr;
  logic                        bist_idle;
  logic [3:0]                  scan_out;

  pfe_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .core_rd_valid  (core_rd_valid),
    .core_rd_ready  (core_rd_ready),
    .core_rd_thread (core_rd_thread),
    .core_rd_addr   (core_rd_addr),
    .core_rd_tag    (core_rd_tag),
    .core_rd_rvalid (core_rd_rvalid),
    .core_rd_rdata  (core_rd_rdata),
    .core_rd_rtag   (core_rd_rtag),
    .core_ed_valid  (core_ed_valid),
    .core_ed_ready  (core_ed_ready),
    .core_ed_thread (core_ed_thread),
    .core_ed_offset (core_ed_offset),
    .core_ed_delta  (core_ed_delta),
    .core_ds_valid  (core_ds_valid),
    .core_ds_thread (core_ds_thread),
    .core_ds_handle (core_ds_handle),
    .core_ds_length (core_ds_length),
    .core_ds_class  (core_ds_class),
    .core_ds_l2     (core_ds_l2),
    .core_ds_l3     (core_ds_l3),
    .core_ds_l4     (core_ds_l4),
    .core_rl_valid  (core_rl_valid),
    .core_rl_thread (core_rl_thread),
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
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_credit     (req_credit),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit),
    .rel_valid      (rel_valid),
    .rel_core       (rel_core),
    .rel_thread     (rel_thread),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_idle      (bist_idle)
  );

  part_bank_model memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_addr   (req_addr),
    .req_tag    (req_tag),
    .req_credit (req_credit),
    .ret_valid  (ret_valid),
    .ret_tag    (ret_tag),
    .ret_data   (ret_data),
    .ret_credit (ret_credit)
  );

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Keep a reference window for each thread, holding the packet byte
  // position of every window byte, or -1 for an inserted zero
  int     source [NCORE][THREADS][SPAN];
  logic [ADDR_W-1:0] handle_of [NCORE][THREADS];
  bit     edited [NCORE][THREADS];
  int     edit_base [NCORE][THREADS];
  int     edit_zeros [NCORE][THREADS];
  int     edit_shift [NCORE][THREADS];

  // Use the memory model's byte pattern
  function automatic logic [7:0] memory_byte(input longint position);
    logic [31:0] value;
    value = 32'(position);
    return value[7:0] ^ value[15:8] ^ value[23:16] ^ 8'h5a;
  endfunction

  function automatic logic [7:0] expected_byte(input int core, input int thread, input int index);
    if (source[core][thread][index] < 0) begin
      return 8'h00;
    end
    return memory_byte(longint'(handle_of[core][thread]) * 32 + source[core][thread][index]);
  endfunction

  function automatic logic [RDATA_W-1:0] expected_word(input int core, input int thread, input int addr);
    logic [RDATA_W-1:0] word;
    for (int index = 0; index < RDATA_W / 8; index++) begin
      word[8*index +: 8] = expected_byte(core, thread, 16 * addr + index);
    end
    return word;
  endfunction

  function automatic int zero_run(input int core, input int thread);
    int count;
    count = 0;
    while (edit_base[core][thread] + count < SPAN && source[core][thread][edit_base[core][thread] + count] < 0) begin
      count++;
    end
    return count;
  endfunction

  // Apply an edit to the reference as the interface specification states
  int edits_applied = 0;
  int edits_ignored = 0;
  int reads_checked = 0;

  // Compose the record (B, Z, S) first, and ignore a notice outside the
  // zero run or one that takes S outside -512 to 511 or Z above 511
  function automatic bit apply_edit(input int core, input int thread, input int offset, input int delta);
    int updated [SPAN];
    int base;
    int zeros;
    int shift;
    if (edited[core][thread]) begin
      base = edit_base[core][thread];
      zeros = edit_zeros[core][thread];
      shift = edit_shift[core][thread];
    end else begin
      base = offset;
      zeros = 0;
      shift = 0;
    end
    if (offset < base || offset > base + zeros) begin
      edits_ignored++;
      return 0;
    end
    shift = shift + delta;
    zeros = delta > 0 ? zeros + delta : (zeros + delta > offset - base ? zeros + delta : offset - base);
    if (shift < -512 || shift > 511 || zeros > 511) begin
      edits_ignored++;
      return 0;
    end
    edited[core][thread] = 1;
    edit_base[core][thread] = base;
    edit_zeros[core][thread] = zeros;
    edit_shift[core][thread] = shift;
    for (int index = 0; index < SPAN; index++) begin
      if (index < offset) begin
        updated[index] = source[core][thread][index];
      end else if (delta > 0 && index < offset + delta) begin
        updated[index] = -1;
      end else if (index - delta < SPAN) begin
        updated[index] = source[core][thread][index - delta];
      end else begin
        updated[index] = SPAN;
      end
    end
    source[core][thread] = updated;
    edits_applied++;
    if (zero_run(core, thread) != zeros && zeros < SPAN - base) begin
      $display("ERROR: reference zero run %0d, record %0d", zero_run(core, thread), zeros);
      errors++;
    end
    return 1;
  endfunction

  // Collect read answers by tag
  bit                 returned [NCORE][16];
  logic [RDATA_W-1:0] returned_data [NCORE][16];
  longint             returned_cycle [NCORE][16];

  always @(posedge clk) begin
    for (int core = 0; core < NCORE; core++) begin
      if (rst_n && core_rd_rvalid[core]) begin
        int tag;
        tag = int'(core_rd_rtag[core*RD_TAG_W +: RD_TAG_W]);
        if (returned[core][tag]) begin
          fail($sformatf("core %0d tag %0d returned twice", core, tag));
        end
        returned[core][tag] = 1;
        returned_data[core][tag] = core_rd_rdata[core*RDATA_W +: RDATA_W];
        returned_cycle[core][tag] = cycle;
      end
    end
  end

  // Check that read ready is low for at most one cycle at a time, unless the
  // port is closed or all four miss entries wait
  int ready_low [NCORE];
  logic [NCORE-1:0][3:0] miss_valid;

  assign miss_valid = {dut.g_core[5].u_port.miss_valid, dut.g_core[4].u_port.miss_valid,
                       dut.g_core[3].u_port.miss_valid, dut.g_core[2].u_port.miss_valid,
                       dut.g_core[1].u_port.miss_valid, dut.g_core[0].u_port.miss_valid};

  always @(posedge clk) begin
    for (int core = 0; core < NCORE; core++) begin
      if (!rst_n || dut.quiet || dut.bist_active || !dut.reset_n || core_rd_ready[core]
          || miss_valid[core] == '1) begin
        ready_low[core] <= 0;
      end else begin
        ready_low[core] <= ready_low[core] + 1;
        if (ready_low[core] == 1) begin
          fail($sformatf("core %0d read ready low for two cycles", core));
        end
      end
    end
  end

  // Trace requests and returns with +trace
  bit trace;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && req_valid) begin
      $display("%0d request %h tag %h", cycle, req_addr, req_tag);
    end
    if (trace && (dut.u_return.count != 0 || dut.u_return.in_valid)) begin
      $display("%0d buffer in %b write %b read %b count %0d", cycle, dut.u_return.in_valid,
               dut.u_return.write_select, dut.u_return.read_select, dut.u_return.count);
    end
    if (trace && ret_valid) begin
      $display("%0d line %h", cycle, ret_tag);
    end
    if (trace && dut.consume) begin
      $display("%0d return tag %h live %b", cycle, dut.head_tag, dut.return_live);
    end
  end

  // Collect release reports
  bit reported [NCORE][THREADS];

  always @(posedge clk) begin
    if (rst_n && rel_valid) begin
      reported[rel_core][rel_thread] = 1;
    end
  end

  // Follow every slot line from its request to its consumption. A slot has
  // at most one line out, an old line is out only while the slot is stale,
  // and a release is reported only once no line of the thread is out.
  localparam int SLOTS_TB = 1 << SLOT_W;

  logic [NCORE-1:0][THREAD_SPACE_TB-1:0][SLOTS_TB-1:0][1:0] tracker_state;
  logic [NCORE-1:0][THREAD_SPACE_TB-1:0][SLOTS_TB-1:0]      tracker_gen;
  logic [NCORE-1:0][THREAD_SPACE_TB-1:0][SLOTS_TB-1:0]      tracker_stale;
  logic [NCORE-1:0][THREAD_SPACE_TB-1:0][SLOTS_TB-1:0]      tracker_active;

  assign tracker_state = {dut.g_core[5].u_bank.state, dut.g_core[4].u_bank.state,
                          dut.g_core[3].u_bank.state, dut.g_core[2].u_bank.state,
                          dut.g_core[1].u_bank.state, dut.g_core[0].u_bank.state};
  assign tracker_gen = {dut.g_core[5].u_bank.gen, dut.g_core[4].u_bank.gen,
                        dut.g_core[3].u_bank.gen, dut.g_core[2].u_bank.gen,
                        dut.g_core[1].u_bank.gen, dut.g_core[0].u_bank.gen};
  assign tracker_stale = {dut.g_core[5].u_bank.stale, dut.g_core[4].u_bank.stale,
                          dut.g_core[3].u_bank.stale, dut.g_core[2].u_bank.stale,
                          dut.g_core[1].u_bank.stale, dut.g_core[0].u_bank.stale};
  assign tracker_active = {dut.g_core[5].u_bank.active_slots, dut.g_core[4].u_bank.active_slots,
                           dut.g_core[3].u_bank.active_slots, dut.g_core[2].u_bank.active_slots,
                           dut.g_core[1].u_bank.active_slots, dut.g_core[0].u_bank.active_slots};

  // Keep up to two lines per slot, so that a second one is reported and
  // followed. A line is checked from the cycle after it leaves, when the
  // tracker has taken or superseded its fetch.
  int slot_lines [NCORE][THREADS][SLOTS_TB];
  bit line_gen [NCORE][THREADS][SLOTS_TB][2];
  int slot_requests = 0;
  int superseded = 0;
  int dropped = 0;
  int most_lines = 0;

  initial begin
    foreach (slot_lines[core, thread, slot]) begin
      slot_lines[core][thread][slot] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !dut.reset_n) begin
      foreach (slot_lines[core, thread, slot]) begin
        slot_lines[core][thread][slot] = 0;
      end
    end else begin
      // Check the lines out against the slot flags
      for (int core = 0; core < NCORE; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          for (int slot = 0; slot < SLOTS_TB; slot++) begin
            if (dut.issue_valid[core] && dut.issue_thread[core][thread] && dut.issue_slot[core][slot]
                && (tracker_state[core][thread][slot] != 2'd0 || !tracker_active[core][thread][slot])) begin
              superseded++;
            end
            for (int index = 0; index < slot_lines[core][thread][slot]; index++) begin
              bit live;
              live = line_gen[core][thread][slot][index] == tracker_gen[core][thread][slot]
                     && tracker_state[core][thread][slot] == 2'd1;
              if (!live && !tracker_stale[core][thread][slot]) begin
                fail($sformatf("core %0d thread %0d slot %0d: old line of generation %0d out, stale clear",
                               core, thread, slot, line_gen[core][thread][slot][index]));
              end
            end
          end
        end
      end

      // Remove the line consumed in this cycle
      if (dut.consume && !dut.head_align && !dut.head_core_unknown) begin
        int core;
        int thread;
        int slot;
        int found;
        core = int'(dut.head_core);
        thread = int'(dut.head_thread);
        slot = int'(dut.head_slot);
        found = -1;
        for (int index = 0; index < slot_lines[core][thread][slot]; index++) begin
          if (found < 0 && line_gen[core][thread][slot][index] == dut.head_tag[0]) begin
            found = index;
          end
        end
        if (found < 0) begin
          fail($sformatf("core %0d thread %0d slot %0d: line consumed that was not out", core, thread, slot));
        end else begin
          if (found == 0 && slot_lines[core][thread][slot] == 2) begin
            line_gen[core][thread][slot][0] = line_gen[core][thread][slot][1];
          end
          slot_lines[core][thread][slot]--;
          dropped += int'(!dut.return_live[core]);
        end
      end

      // Add the slot line leaving at the pins
      if (req_valid && !req_tag[TAG_KIND]) begin
        int core;
        int thread;
        int slot;
        core = int'(req_tag[TAG_CORE_LSB +: CORE_W]);
        thread = int'(req_tag[TAG_THREAD_LSB +: THREAD_W]);
        slot = int'(req_tag[TAG_INDEX_LSB +: SLOT_W]);
        slot_requests++;
        if (slot_lines[core][thread][slot] != 0) begin
          fail($sformatf("core %0d thread %0d slot %0d: second line of the slot out", core, thread, slot));
        end
        if (slot_lines[core][thread][slot] < 2) begin
          line_gen[core][thread][slot][slot_lines[core][thread][slot]] = req_tag[0];
          slot_lines[core][thread][slot]++;
        end
        most_lines = slot_lines[core][thread][slot] > most_lines ? slot_lines[core][thread][slot] : most_lines;
      end

      // Check a release report against the lines out
      if (rel_valid) begin
        for (int slot = 0; slot < SLOTS_TB; slot++) begin
          if (slot_lines[rel_core][rel_thread][slot] != 0) begin
            fail($sformatf("core %0d thread %0d: release reported with a line of slot %0d out",
                           rel_core, rel_thread, slot));
          end
        end
      end
    end
  end

  final begin
    $display("slot lines: %0d requests, %0d fetches superseded, %0d lines dropped, at most %0d out per slot",
             slot_requests, superseded, dropped, most_lines);
  end

  // Access the template memory
  task automatic cfg_access(input bit write, input int class_index, input int word, input logic [31:0] data,
                            output logic [31:0] rdata);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = CFG_ADDR_W'(class_index * 8 + word);
    cfg_wdata = data;
    step();
    cfg_valid = 1'b0;
    while (!cfg_rvalid) begin
      step();
    end
    rdata = cfg_rdata;
    step();
  endtask

  function automatic logic [31:0] range_word(input int base, input int start, input int length);
    return {1'b1, 2'(base), 10'(start), 9'(length), 10'b0};
  endfunction

  task automatic write_template(input int class_index, input logic [31:0] words [8]);
    logic [31:0] unused;
    for (int word = 0; word < 8; word++) begin
      cfg_access(1, class_index, word, words[word], unused);
    end
  endtask

  // Dispatch a packet and reset the reference
  bit dispatch_busy = 0;
  int dispatch_credits = DSP_CREDITS;

  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_credits <= DSP_CREDITS;
    end else if (dsp_credit && !dsp_valid) begin
      dispatch_credits <= dispatch_credits + 1;
    end else if (dsp_valid && !dsp_credit) begin
      dispatch_credits <= dispatch_credits - 1;
    end
  end

  task automatic dispatch(input int core, input int thread, input logic [ADDR_W-1:0] handle,
                          input int class_index);
    while (dispatch_busy || dispatch_credits == 0) begin
      step();
    end
    dispatch_busy = 1;
    dsp_valid = 1'b1;
    dsp_core = CORE_W'(core);
    dsp_thread = THREAD_W'(thread);
    dsp_handle = handle;
    dsp_length = 14'd512;
    dsp_class = CLASS_W'(class_index);
    dsp_l2 = 8'd14;
    dsp_l3 = 8'd18;
    dsp_l4 = 8'd38;
    step();
    dsp_valid = 1'b0;
    dispatch_busy = 0;
    @(posedge clk);
    @(posedge clk);
    if (core_ds_valid !== NCORE'(1 << core) || core_ds_thread[core*THREAD_W +: THREAD_W] !== THREAD_W'(thread)
        || core_ds_handle[core*ADDR_W +: ADDR_W] !== handle) begin
      fail($sformatf("dispatch notice for core %0d thread %0d missing", core, thread));
    end
    @(negedge clk);
    handle_of[core][thread] = handle;
    edited[core][thread] = 0;
    for (int index = 0; index < SPAN; index++) begin
      source[core][thread][index] = index;
    end
    reported[core][thread] = 0;
  endtask

  // Read one word, and give back the acceptance and answer cycles
  task automatic read(input int core, input int thread, input int addr, input int tag,
                      input bit check, output longint accepted, output longint answered);
    returned[core][tag] = 0;
    core_rd_valid[core] = 1'b1;
    core_rd_thread[core*THREAD_W +: THREAD_W] = THREAD_W'(thread);
    core_rd_addr[core*RD_ADDR_W +: RD_ADDR_W] = RD_ADDR_W'(addr);
    core_rd_tag[core*RD_TAG_W +: RD_TAG_W] = RD_TAG_W'(tag);
    @(posedge clk);
    while (!core_rd_ready[core]) begin
      @(posedge clk);
    end
    accepted = cycle;
    @(negedge clk);
    core_rd_valid[core] = 1'b0;
    while (!returned[core][tag]) begin
      step();
    end
    answered = returned_cycle[core][tag];
    reads_checked += int'(check);
    if (check && returned_data[core][tag] !== expected_word(core, thread, addr)) begin
      fail($sformatf("core %0d thread %0d word %0d: read %h, expected %h", core, thread, addr,
                     returned_data[core][tag], expected_word(core, thread, addr)));
      $display("  sources %0d to %0d, handle %h", source[core][thread][16 * addr],
               source[core][thread][16 * addr + 15], handle_of[core][thread]);
    end
  endtask

  task automatic read_window(input int core, input int thread);
    longint accepted;
    longint answered;
    for (int addr = 0; addr < 16; addr++) begin
      read(core, thread, addr, addr, 1, accepted, answered);
    end
  endtask

  // Send an edit notice
  task automatic edit(input int core, input int thread, input int offset, input int delta);
    core_ed_valid[core] = 1'b1;
    core_ed_thread[core*THREAD_W +: THREAD_W] = THREAD_W'(thread);
    core_ed_offset[core*OFFSET_W +: OFFSET_W] = OFFSET_W'(offset);
    core_ed_delta[core*DELTA_W +: DELTA_W] = DELTA_W'(delta);
    @(posedge clk);
    while (!core_ed_ready[core]) begin
      @(posedge clk);
    end
    @(negedge clk);
    core_ed_valid[core] = 1'b0;
    if (thread < THREADS) begin
      void'(apply_edit(core, thread, offset, delta));
    end
  endtask

  task automatic release_thread(input int core, input int thread);
    core_rl_valid[core] = 1'b1;
    core_rl_thread[core*THREAD_W +: THREAD_W] = THREAD_W'(thread);
    step();
    core_rl_valid[core] = 1'b0;
  endtask

  task automatic wait_cycles_until_idle(input int limit);
    int count;
    count = 0;
    while (!bist_idle && count < limit) begin
      step();
      count++;
    end
    if (!bist_idle) begin
      fail($sformatf("partition not idle: ports %b banks %b return %b expander %b edit %b aligner %b credits %b release %b",
                     dut.port_idle, dut.bank_busy, dut.return_empty, dut.expander_idle, dut.edit_idle,
                     dut.align_busy, dut.credits_home, dut.release_idle));
      $display("expander entries %b ready %b killed %b next %b cand %b head %0d", dut.u_expander.entry_valid,
               dut.u_expander.entry_ready, dut.u_expander.entry_killed, dut.u_expander.next_valid,
               dut.u_expander.cand_valid, dut.u_expander.head);
    end
  endtask

  // Peek at a slot's tracker state
  function automatic logic [1:0] slot_state(input int core, input int thread, input int slot);
    case (core)
      0: return dut.g_core[0].u_bank.state[thread][slot];
      1: return dut.g_core[1].u_bank.state[thread][slot];
      2: return dut.g_core[2].u_bank.state[thread][slot];
      3: return dut.g_core[3].u_bank.state[thread][slot];
      4: return dut.g_core[4].u_bank.state[thread][slot];
      default: return dut.g_core[5].u_bank.state[thread][slot];
    endcase
  endfunction

  task automatic wait_valid(input int core, input int thread, input int slot);
    int count;
    count = 0;
    while (slot_state(core, thread, slot) != 2'd3 && count < 200) begin
      step();
      count++;
    end
    if (slot_state(core, thread, slot) != 2'd3) begin
      fail($sformatf("slot %0d of core %0d thread %0d never valid", slot, core, thread));
    end
  endtask

  // Write class 1 with lines 0 to 3 and class 2 with the whole window
  task automatic setup_templates();
    logic [31:0] words [8];
    logic [31:0] readback;
    foreach (words[index]) words[index] = '0;
    words[0] = range_word(0, 0, 128);
    write_template(1, words);
    words[0] = range_word(0, 0, 256);
    words[3] = range_word(3, -10, 30);
    write_template(2, words);
    cfg_access(0, 2, 3, '0, readback);
    if (readback !== words[3]) begin
      fail($sformatf("template read %h, expected %h", readback, words[3]));
    end
  endtask

  // Check in every cycle after the first reset that no control output is
  // unknown, which only a four-state simulator can show
  bit reset_done = 0;

  always @(posedge clk) begin
    if (reset_done && $isunknown({core_rd_ready, core_rd_rvalid, core_ed_ready, core_ds_valid, dsp_credit,
                                  req_valid, ret_credit, rel_valid, cfg_rvalid, bist_done, bist_fail,
                                  bist_idle, scan_out})) begin
      fail("control output unknown after reset");
    end
  end

  task automatic reset_partition();
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(QUIET_CYCLES + 4);
    reset_done = 1;
  endtask

  // Check hits for five cycles from acceptance and six from presentation,
  // while template lines return in a burst
  task automatic test_hit_latency();
    longint accepted;
    longint answered;
    longint presented;
    $display("test hit_latency");
    dispatch(0, 1, 24'h000400, 1);
    for (int slot = 0; slot < 4; slot++) begin
      wait_valid(0, 1, slot);
    end
    read(0, 1, 3, 1, 1, accepted, answered);
    if (answered - accepted != 5) begin
      fail($sformatf("hit answered %0d cycles after acceptance", answered - accepted));
    end

    // Stream hits while a second packet's lines are written
    dispatch(0, 2, 24'h000800, 2);
    for (int index = 0; index < 40; index++) begin
      presented = cycle;
      read(0, 1, index % 8, index % 16, 1, accepted, answered);
      if (answered - accepted != 5) begin
        fail($sformatf("hit %0d answered %0d cycles after acceptance", index, answered - accepted));
      end
      if (answered - presented > 6) begin
        fail($sformatf("hit %0d answered %0d cycles after presentation", index, answered - presented));
      end
    end
    release_thread(0, 1);
    release_thread(0, 2);
    wait_cycles_until_idle(200);
  endtask

  // Stream back-to-back hits with the port never idle, each checked for
  // the six-cycle bound, while lines are written into the same buffer
  task automatic test_hit_stream();
    longint presented [16];
    longint accepted_at [16];
    int     count;
    $display("test hit_stream");
    dispatch(1, 0, 24'h001000, 1);
    for (int slot = 0; slot < 4; slot++) begin
      wait_valid(1, 0, slot);
    end
    dispatch(1, 2, 24'h002000, 2);
    count = 0;
    for (int index = 0; index < 16; index++) begin
      returned[1][index] = 0;
    end
    core_rd_valid[1] = 1'b1;
    core_rd_thread[1*THREAD_W +: THREAD_W] = 3'd0;
    while (count < 16) begin
      core_rd_addr[1*RD_ADDR_W +: RD_ADDR_W] = RD_ADDR_W'(count % 8);
      core_rd_tag[1*RD_TAG_W +: RD_TAG_W] = RD_TAG_W'(count);
      presented[count] = cycle;
      @(posedge clk);
      while (!core_rd_ready[1]) begin
        @(posedge clk);
      end
      accepted_at[count] = cycle;
      @(negedge clk);
      count++;
    end
    core_rd_valid[1] = 1'b0;
    step(8);
    for (int index = 0; index < 16; index++) begin
      if (!returned[1][index]) begin
        fail($sformatf("stream read %0d not answered", index));
      end else begin
        if (returned_cycle[1][index] - presented[index] > 6) begin
          fail($sformatf("stream read %0d answered %0d cycles after presentation", index,
                         returned_cycle[1][index] - presented[index]));
        end
        if (returned_data[1][index] !== expected_word(1, 0, index % 8)) begin
          fail($sformatf("stream read %0d data", index));
        end
      end
    end
    release_thread(1, 0);
    release_thread(1, 2);
    wait_cycles_until_idle(200);
  endtask

  // Present reads around the cycle in which their line returns, so that one
  // lookup meets the return
  logic forwarded_seen;

  always @(posedge clk) begin
    if (dut.g_core[2].u_bank.lookup_readable && dut.g_core[2].u_port.port_valid
        && dut.g_core[2].u_bank.state[dut.g_core[2].u_port.port_thread][dut.g_core[2].u_port.port_addr[3:1]] == 2'd1) begin
      forwarded_seen <= 1'b1;
    end
  end

  task automatic test_forward();
    longint accepted;
    longint answered;
    int     hits;
    $display("test forward");
    forwarded_seen = 1'b0;
    hits = 0;
    for (int offset = 0; offset < 6; offset++) begin
      int thread;
      thread = offset % THREADS;
      wait_cycles_until_idle(200);
      memory.hold = 1;
      dispatch(2, thread, 24'h003000 + 24'(offset * 64), 1);
      step(12);
      // Release the line of slot 0 and present the read a few cycles later
      memory.send_count = 1;
      step(offset);
      read(2, thread, 0, offset, 1, accepted, answered);
      if (answered - accepted == 5) begin
        hits++;
      end
      memory.hold = 0;
      wait_cycles_until_idle(200);
      release_thread(2, thread);
      step(4);
    end
    if (!forwarded_seen) begin
      fail("no read met its line's return in the lookup cycle");
    end
    $display("forward: %0d of 6 reads answered as hits", hits);
  endtask

  // Release a thread with lines in flight. The slots empty at once, the
  // report waits for the last line, and the next packet sees none of them.
  task automatic test_release_in_flight();
    longint accepted;
    longint answered;
    $display("test release_in_flight");
    wait_cycles_until_idle(200);
    memory.hold = 1;
    dispatch(3, 2, 24'h004000, 2);
    step(20);
    if (memory.pending.size() == 0) begin
      fail("no lines in flight");
    end
    release_thread(3, 2);
    step(2);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_state(3, 2, slot) != 2'd0) begin
        fail($sformatf("slot %0d not empty after release", slot));
      end
    end
    step(30);
    if (reported[3][2]) begin
      fail("release reported with lines in flight");
    end
    memory.hold = 0;
    while (memory.pending.size() != 0) begin
      step();
    end
    step(20);
    if (!reported[3][2]) begin
      fail("release not reported after the last line");
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_state(3, 2, slot) != 2'd0) begin
        fail($sformatf("slot %0d filled by a dropped line", slot));
      end
    end

    // Dispatch the next packet on the thread
    dispatch(3, 2, 24'h005000, 0);
    read(3, 2, 9, 2, 1, accepted, answered);
    read_window(3, 2);
    release_thread(3, 2);
    wait_cycles_until_idle(200);
  endtask

  // Edit end to end with an insertion of 5 bytes at 40, then pops and
  // pushes at the same place, then a removal
  task automatic test_shifted_edit();
    $display("test shifted_edit");
    dispatch(4, 2, 24'h006010, 2);
    for (int slot = 0; slot < 8; slot++) begin
      wait_valid(4, 2, slot);
    end
    edit(4, 2, 40, 5);
    begin
      longint accepted_at;
      accepted_at = cycle;
      while (!core_ed_ready[4]) begin
        step();
      end
      $display("shifted_edit: the edit port was busy for %0d cycles", cycle - accepted_at);
    end
    read_window(4, 2);
    edit(4, 2, 40, 4);
    read_window(4, 2);
    edit(4, 2, 42, -3);
    read_window(4, 2);
    edit(4, 2, 40, -20);
    read_window(4, 2);
    edit(4, 2, 200, 8);
    read_window(4, 2);
    edit(4, 2, 40, 100);
    read_window(4, 2);
    release_thread(4, 2);
    wait_cycles_until_idle(300);

    // Remove bytes first, with lines still in flight
    memory.latency_min = 8;
    dispatch(4, 0, 24'h007000, 1);
    edit(4, 0, 3, -70);
    read_window(4, 0);
    edit(4, 0, 3, 33);
    read_window(4, 0);
    memory.latency_min = 2;
    release_thread(4, 0);
    wait_cycles_until_idle(300);
  endtask

  // Release a thread while the aligner rebuilds it
  task automatic test_release_during_edit();
    int count;
    $display("test release_during_edit");
    dispatch(5, 1, 24'h008000, 2);
    for (int slot = 0; slot < 8; slot++) begin
      wait_valid(5, 1, slot);
    end
    memory.hold = 1;
    edit(5, 1, 40, 5);
    count = 0;
    while (dut.u_aligner.outstanding == 0 && count < 40) begin
      step();
      count++;
    end
    if (dut.u_aligner.outstanding == 0) begin
      fail("aligner sent no fetch");
    end
    release_thread(5, 1);
    step(20);
    if (reported[5][1]) begin
      fail("release reported while the aligner holds lines");
    end
    memory.hold = 0;
    step(40);
    if (!reported[5][1]) begin
      fail("release not reported after the edit's lines returned");
    end
    wait_cycles_until_idle(200);

    // Release 0 to 11 cycles after the edit is taken, so that the release
    // meets each step of the edit unit and of the aligner
    for (int delay = 0; delay < 12; delay++) begin
      dispatch(5, 1, 24'h009000 + 24'(delay) * 24'h100, 2);
      for (int slot = 0; slot < 8; slot++) begin
        wait_valid(5, 1, slot);
      end
      edit(5, 1, 40, 5);
      step(delay);
      release_thread(5, 1);
      count = 0;
      while (!reported[5][1] && count < 100) begin
        step();
        count++;
      end
      if (!reported[5][1]) begin
        fail($sformatf("release %0d cycles after an edit not reported", delay));
      end
      wait_cycles_until_idle(200);
    end
  endtask

  // Follow the slot requests of one thread against the handle of its packet
  bit                watch_armed = 0;
  int                watch_core = 0;
  int                watch_thread = 0;
  logic [ADDR_W-1:0] watch_handle;
  bit                watch_seen [SLOTS_TB];

  always @(posedge clk) begin
    if (watch_armed && req_valid && !req_tag[TAG_KIND] && int'(req_tag[TAG_CORE_LSB +: CORE_W]) == watch_core
        && int'(req_tag[TAG_THREAD_LSB +: THREAD_W]) == watch_thread) begin
      int slot;
      slot = int'(req_tag[TAG_INDEX_LSB +: SLOT_W]);
      if (req_addr !== watch_handle + ADDR_W'(slot)) begin
        fail($sformatf("core %0d thread %0d slot %0d: request for line %h, the packet's line is %h", watch_core,
                       watch_thread, slot, req_addr, watch_handle + ADDR_W'(slot)));
      end else begin
        watch_seen[slot] = 1;
      end
    end
  end

  // Note a release of core 0 thread 0 that meets its run in the expander,
  // either as the dispatch enters the run register or as the run passes a
  // line on with more lines left, and whether a line of thread 1 still
  // waits in the candidate stage as the next packet reaches the tracker
  int late_kills = 0;
  int direct_kills = 0;
  bit stage_held = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_expander.release_hit[0][0]) begin
      if (dut.u_expander.run_take && dut.u_expander.queue_core_select[0]
          && dut.u_expander.queue_thread_select[0] && !dut.u_expander.queue_killed) begin
        late_kills++;
      end
      if (dut.u_expander.next_load && dut.u_expander.run_core_select[0] && dut.u_expander.run_thread_select[0]
          && $countones(dut.u_expander.run_lines) > 1) begin
        direct_kills++;
      end
    end
    if (watch_armed && dut.u_expander.packet_valid && dut.u_expander.packet_core[0]
        && dut.u_expander.packet_thread[0]) begin
      stage_held = dut.u_expander.cand_valid && !dut.u_expander.cand_done && dut.u_expander.cand_core == 0
                   && dut.u_expander.cand_thread == 1;
    end
  end

  localparam int DEMAND_READS = 4;

  // Present reads of the first slots of a thread back to back, and leave
  // them to be answered
  task automatic present_misses(input int core, input int thread, input int count);
    core_rd_valid[core] = 1'b1;
    for (int index = 0; index < count; index++) begin
      returned[core][index] = 0;
      core_rd_thread[core*THREAD_W +: THREAD_W] = THREAD_W'(thread);
      core_rd_addr[core*RD_ADDR_W +: RD_ADDR_W] = RD_ADDR_W'(2 * index);
      core_rd_tag[core*RD_TAG_W +: RD_TAG_W] = RD_TAG_W'(index);
      @(posedge clk);
      while (!core_rd_ready[core]) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    core_rd_valid[core] = 1'b0;
  endtask

  // Release core 0 thread 0 a few cycles after the dispatch of a four-line
  // packet, while demand misses of cores 1 to 5 keep the request port busy
  // and a line of thread 1 waits in the expander's candidate stage. Each
  // release is reported at once, since no line of the packet has left, and
  // the thread is dispatched again with the same class. A line of the
  // former packet that outlived the release would leave afterwards under
  // the new packet's tag and fill slot 0 with the former packet's bytes.
  // The release is swept over ten cycles, which take in the cycle of the
  // run's take and that of its first line's move.
  task automatic test_release_run();
    logic [31:0] words [8];
    int          late_runs;
    int          direct_runs;
    $display("test release_run");

    // Write class 3 with line 0 alone
    foreach (words[index]) words[index] = '0;
    words[0] = range_word(0, 0, 32);
    write_template(3, words);
    late_runs = 0;
    direct_runs = 0;

    for (int delay = 0; delay < 10; delay++) begin
      logic [ADDR_W-1:0] handle_former;
      logic [ADDR_W-1:0] handle_new;
      int                late_before;
      int                direct_before;
      int                errors_before;
      int                count;
      string             variant;
      handle_former = 24'h070000 + 24'(delay) * 24'h200;
      handle_new = 24'h071000 + 24'(delay) * 24'h200 + 24'h5;
      wait_cycles_until_idle(300);
      errors_before = errors;
      memory.hold = 1;

      // Give cores 1 to 5 packets without template lines
      for (int core = 1; core < NCORE; core++) begin
        dispatch(core, 0, 24'h080000 + 24'(delay) * 24'h400 + 24'(core) * 24'h40, 0);
      end
      wait_cycles_until_idle(100);

      // Start the demand misses with the one-line packet of thread 1, then
      // dispatch the four-line packet and release it
      for (int core = 1; core < NCORE; core++) begin
        automatic int worker = core;
        fork
          present_misses(worker, 0, DEMAND_READS);
        join_none
      end
      dispatch(0, 1, 24'h090000 + 24'(delay) * 24'h10, 3);
      late_before = late_kills;
      direct_before = direct_kills;
      // Release no sooner than the core can, a cycle after the dispatch
      // notice
      fork
        dispatch(0, 0, handle_former, 1);
        begin
          @(posedge clk iff (dsp_valid && dsp_core == 0 && dsp_thread == 0));
          repeat (delay + 3) @(negedge clk);
          release_thread(0, 0);
        end
      join
      count = 0;
      while (!reported[0][0] && count < 100) begin
        step();
        count++;
      end
      if (!reported[0][0]) begin
        fail("release of the former packet not reported");
      end

      // Dispatch the thread again and follow its requests
      foreach (watch_seen[slot]) watch_seen[slot] = 0;
      watch_core = 0;
      watch_thread = 0;
      watch_handle = handle_new;
      watch_armed = 1;
      stage_held = 0;
      dispatch(0, 0, handle_new, 1);
      step(40);

      // Return every line, then check the demand reads and the new packet
      memory.hold = 0;
      count = 0;
      while (memory.pending.size() != 0 && count < 200) begin
        step();
        count++;
      end
      step(20);
      for (int core = 1; core < NCORE; core++) begin
        for (int index = 0; index < DEMAND_READS; index++) begin
          if (!returned[core][index]) begin
            fail($sformatf("core %0d demand read %0d not answered", core, index));
          end else if (returned_data[core][index] !== expected_word(core, 0, 2 * index)) begin
            fail($sformatf("core %0d demand read %0d data", core, index));
          end
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (!watch_seen[slot]) begin
          fail($sformatf("line %h of slot %0d of the new packet never requested", handle_new + ADDR_W'(slot), slot));
        end
      end
      read_window(0, 0);
      watch_armed = 0;

      // Tell which cycle of the run the release met
      variant = "";
      if (late_kills != late_before) begin
        variant = " at the run's take";
        late_runs += int'(stage_held);
      end else if (direct_kills != direct_before) begin
        variant = " at a line's move from the run";
        direct_runs += int'(stage_held);
      end
      $display("release_run: release %0d cycles after the dispatch%s, thread 1 %s the candidate stage, %0d errors",
               delay + 3, variant, stage_held ? "still in" : "out of", errors - errors_before);
      for (int core = 0; core < NCORE; core++) begin
        release_thread(core, 0);
      end
      release_thread(0, 1);
    end
    wait_cycles_until_idle(300);
    $display("release_run: %0d releases met the run's take and %0d a line's move, behind a waiting candidate",
             late_runs, direct_runs);
    if (late_runs == 0 || direct_runs == 0) begin
      fail("no release met the run's take, or none a line's move, behind a waiting candidate");
    end
  endtask

  // Read misses on several threads, with random latency
  task automatic test_misses();
    longint accepted;
    longint answered;
    $display("test misses");
    for (int thread = 0; thread < THREADS; thread++) begin
      dispatch(0, thread, 24'h010000 + 24'(thread * 24'h321), 0);
    end
    for (int index = 0; index < 64; index++) begin
      int thread;
      int addr;
      thread = $urandom_range(THREADS - 1, 0);
      addr = $urandom_range(15, 0);
      read(0, thread, addr, index % 16, 1, accepted, answered);
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      release_thread(0, thread);
    end
    wait_cycles_until_idle(300);
  endtask

  // Fill the four miss entries with back-to-back misses, and check that
  // every read is answered once with its own data
  task automatic test_miss_burst();
    $display("test miss_burst");
    for (int thread = 0; thread < 2; thread++) begin
      dispatch(0, thread, 24'h020000 + 24'(thread * 24'h40), 0);
    end
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 16; index++) begin
        returned[0][index] = 0;
      end
      core_rd_valid[0] = 1'b1;
      for (int index = 0; index < 16; index++) begin
        core_rd_thread[0 +: THREAD_W] = THREAD_W'(index % 2);
        core_rd_addr[0 +: RD_ADDR_W] = RD_ADDR_W'((index * 7 + round) % 16);
        core_rd_tag[0 +: RD_TAG_W] = RD_TAG_W'(index);
        @(posedge clk);
        while (!core_rd_ready[0]) begin
          @(posedge clk);
        end
        @(negedge clk);
      end
      core_rd_valid[0] = 1'b0;
      step(60);
      for (int index = 0; index < 16; index++) begin
        if (!returned[0][index]) begin
          fail($sformatf("burst read %0d not answered", index));
        end else if (returned_data[0][index] !== expected_word(0, index % 2, (index * 7 + round) % 16)) begin
          fail($sformatf("burst read %0d data", index));
        end
      end
    end
    release_thread(0, 0);
    release_thread(0, 1);
    wait_cycles_until_idle(200);
  endtask

  // Dispatch four eight-line packets back to back and measure the rate at
  // which their lines go out
  task automatic test_expand_rate();
    longint first;
    longint last;
    int     count;
    $display("test expand_rate");
    wait_cycles_until_idle(200);
    count = memory.requests;
    for (int core = 0; core < 4; core++) begin
      dispatch(core, 0, 24'h030000 + 24'(core * 24'h100), 2);
    end
    first = -1;
    last = 0;
    for (int index = 0; index < 80; index++) begin
      @(posedge clk);
      if (req_valid) begin
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
      end
    end
    @(negedge clk);
    $display("expand_rate: %0d lines in %0d cycles", memory.requests - count, last - first + 1);
    if (memory.requests - count != 32 || last - first + 1 > 40) begin
      fail("template lines go out slower than one per cycle");
    end
    for (int core = 0; core < 4; core++) begin
      release_thread(core, 0);
    end
    wait_cycles_until_idle(200);
  endtask

  // Dispatch four-line packets at one per six cycles, the partition's share
  // of one header per cycle, and check that none waits for a credit. The
  // top's part of the credit loop is a fixed delay here: 11 cycles from the
  // pick to the east column's pins and 4 from the credit at the pins to the
  // next pick.
  localparam int TOP_LOOP = 15;
  localparam int CREDIT_LATENCY = 7;

  task automatic test_dispatch_credit();
    int                  credits;
    int                  sent;
    int                  waits;
    int                  due;
    int                  first_credit;
    logic [TOP_LOOP-1:0] returning;
    $display("test dispatch_credit");
    wait_cycles_until_idle(200);
    credits = DSP_CREDITS;
    sent = 0;
    waits = 0;
    due = 0;
    first_credit = -1;
    returning = '0;

    // Offer the packets, one a core in turn
    for (int step_index = 0; sent < NCORE * THREADS || step_index < due + 40; step_index++) begin
      dsp_valid = 1'b0;
      if (sent < NCORE * THREADS && step_index >= due) begin
        if (credits == 0) begin
          waits++;
        end else begin
          int core;
          int thread;
          core = sent % NCORE;
          thread = sent / NCORE;
          dsp_valid = 1'b1;
          dsp_core = CORE_W'(core);
          dsp_thread = THREAD_W'(thread);
          dsp_handle = 24'h050000 + 24'(sent * 24'h45);
          dsp_length = 14'd512;
          dsp_class = CLASS_W'(1);
          handle_of[core][thread] = dsp_handle;
          edited[core][thread] = 0;
          for (int index = 0; index < SPAN; index++) begin
            source[core][thread][index] = index;
          end
          reported[core][thread] = 0;
          credits--;
          sent++;
          due = step_index + 6;
        end
      end
      step();

      // Return each credit through the modelled top
      if (dsp_credit && first_credit < 0) begin
        first_credit = step_index;
      end
      if (returning[TOP_LOOP-1]) begin
        credits++;
      end
      returning = {returning[TOP_LOOP-2:0], dsp_credit};
    end
    dsp_valid = 1'b0;

    $display("dispatch_credit: first credit %0d cycles after its dispatch, %0d cycles waited over %0d dispatches",
             first_credit, waits, NCORE * THREADS);
    if (first_credit > CREDIT_LATENCY) begin
      fail($sformatf("dispatch credit came back after %0d cycles, not %0d", first_credit, CREDIT_LATENCY));
    end
    if (waits != 0) begin
      fail("a dispatch waited for its credit at one header in six cycles");
    end

    // Read a line of each packet, then release them all
    for (int index = 0; index < NCORE * THREADS; index++) begin
      longint accepted;
      longint answered;
      read(index % NCORE, index / NCORE, 6, 6, 1, accepted, answered);
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int core = 0; core < NCORE; core++) begin
        release_thread(core, thread);
      end
    end
    wait_cycles_until_idle(300);
  endtask

  // Wake three misses of one line and, a cycle later, a miss in a lower
  // entry. The three must leave first, oldest first, or the lower entry
  // would overtake them.
  task automatic test_oldest_woken();
    int addr [5] = '{0, 2, 3, 2, 2};
    int thread [5] = '{0, 1, 1, 1, 0};
    $display("test oldest_woken");
    wait_cycles_until_idle(200);
    memory.hold = 1;
    dispatch(0, 0, 24'h060000, 0);
    dispatch(0, 1, 24'h060100, 0);

    // Fill the entries: thread 0 slot 0, then three reads of thread 1 slot 1
    for (int tag = 0; tag < 5; tag++) begin
      returned[0][tag] = 0;
    end
    for (int tag = 0; tag < 4; tag++) begin
      core_rd_valid[0] = 1'b1;
      core_rd_thread[0 +: THREAD_W] = THREAD_W'(thread[tag]);
      core_rd_addr[0 +: RD_ADDR_W] = RD_ADDR_W'(addr[tag]);
      core_rd_tag[0 +: RD_TAG_W] = RD_TAG_W'(tag);
      @(posedge clk);
      while (!core_rd_ready[0]) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    core_rd_valid[0] = 1'b0;
    step(12);

    // Answer the first entry, and put a read of thread 0 slot 1 in its place
    memory.send_count = 1;
    while (!returned[0][0]) begin
      step();
    end
    core_rd_valid[0] = 1'b1;
    core_rd_thread[0 +: THREAD_W] = THREAD_W'(thread[4]);
    core_rd_addr[0 +: RD_ADDR_W] = RD_ADDR_W'(addr[4]);
    core_rd_tag[0 +: RD_TAG_W] = RD_TAG_W'(4);
    @(posedge clk);
    while (!core_rd_ready[0]) begin
      @(posedge clk);
    end
    @(negedge clk);
    core_rd_valid[0] = 1'b0;
    step(12);
    if (memory.pending.size() != 2) begin
      fail($sformatf("%0d lines pending, expected 2", memory.pending.size()));
    end

    // Return the two lines in consecutive cycles
    memory.send_count = 2;
    step(40);
    for (int tag = 0; tag < 5; tag++) begin
      if (!returned[0][tag]) begin
        fail($sformatf("read %0d not answered", tag));
      end else if (returned_data[0][tag] !== expected_word(0, thread[tag], addr[tag])) begin
        fail($sformatf("read %0d data", tag));
      end
    end
    $display("oldest_woken: the three reads of one line answered at 0, %0d and %0d, the later miss at %0d",
             returned_cycle[0][2] - returned_cycle[0][1], returned_cycle[0][3] - returned_cycle[0][1],
             returned_cycle[0][4] - returned_cycle[0][1]);
    for (int tag = 1; tag < 4; tag++) begin
      if (returned_cycle[0][4] < returned_cycle[0][tag]) begin
        fail($sformatf("the later miss overtook read %0d", tag));
      end
    end
    memory.hold = 0;
    release_thread(0, 0);
    release_thread(0, 1);
    wait_cycles_until_idle(200);
  endtask

  // Take notices up to the record's limits and past them. A notice that
  // would take the zero run above 511 or the shift below -512 is accepted
  // and ignored, and the window keeps its former bytes.
  task automatic test_edit_limits();
    int ignored;
    $display("test edit_limits");
    dispatch(3, 1, 24'h00c000, 2);
    for (int slot = 0; slot < 8; slot++) begin
      wait_valid(3, 1, slot);
    end
    ignored = edits_ignored;
    edit(3, 1, 10, 255);
    edit(3, 1, 10, 255);
    edit(3, 1, 12, 2);
    if (edits_ignored != ignored + 1) begin
      fail("zero run of 512 not ignored by the reference");
    end
    read_window(3, 1);
    edit(3, 1, 12, -256);
    edit(3, 1, 12, -256);
    read_window(3, 1);
    edit(3, 1, 12, 1);
    read_window(3, 1);
    $display("edit_limits: record (%0d, %0d, %0d) after the insertions", edit_base[3][1], edit_zeros[3][1],
             edit_shift[3][1]);
    release_thread(3, 1);
    wait_cycles_until_idle(300);

    dispatch(3, 2, 24'h00d000, 1);
    ignored = edits_ignored;
    edit(3, 2, 5, -256);
    edit(3, 2, 5, -256);
    read_window(3, 2);
    edit(3, 2, 5, -1);
    if (edits_ignored != ignored + 1) begin
      fail("shift of -513 not ignored by the reference");
    end
    read_window(3, 2);
    edit(3, 2, 5, 3);
    read_window(3, 2);
    $display("edit_limits: record (%0d, %0d, %0d) after the removals", edit_base[3][2], edit_zeros[3][2],
             edit_shift[3][2]);
    release_thread(3, 2);
    wait_cycles_until_idle(300);
  endtask

  // Stage words 0 to 6 under one class and commit them with word 7 of
  // another. The staging line is shared, so the second class gets them.
  task automatic test_template_staging();
    logic [31:0] words [8];
    logic [31:0] readback;
    logic [31:0] unused;
    longint      accepted;
    longint      answered;
    int          count;
    $display("test template_staging");
    foreach (words[index]) words[index] = '0;
    words[0] = range_word(0, 64, 32);
    words[5] = range_word(0, 160, 1);
    for (int word = 0; word < 7; word++) begin
      cfg_access(1, 5, word, words[word], unused);
    end
    words[7] = range_word(0, 224, 32);
    cfg_access(1, 9, 7, words[7], unused);
    for (int word = 0; word < 8; word++) begin
      cfg_access(0, 9, word, '0, readback);
      if (readback !== words[word]) begin
        fail($sformatf("class 9 word %0d read %h, expected %h", word, readback, words[word]));
      end
    end
    if (dut.u_expander.class_valid[5] !== 1'b0 || dut.u_expander.class_valid[9] !== 1'b1) begin
      fail("class 5 valid or class 9 invalid after the staged commit");
    end

    // Dispatch class 9, which fetches lines 2, 5 and 7, and class 5, which
    // fetches nothing
    wait_cycles_until_idle(200);
    count = memory.requests;
    dispatch(4, 1, 24'h00e000, 9);
    dispatch(4, 2, 24'h00f000, 5);
    step(40);
    if (memory.requests - count != 3) begin
      fail($sformatf("staged templates fetched %0d lines, expected 3", memory.requests - count));
    end
    for (int slot = 0; slot < 8; slot++) begin
      if ((slot_state(4, 1, slot) == 2'd3) != (slot == 2 || slot == 5 || slot == 7)) begin
        fail($sformatf("class 9 slot %0d state %0d", slot, slot_state(4, 1, slot)));
      end
    end
    read(4, 1, 14, 0, 1, accepted, answered);
    release_thread(4, 1);
    release_thread(4, 2);
    wait_cycles_until_idle(200);
  endtask

  // Use a thread at or above THREADS. Its reads are answered at once, and
  // its notices and releases change nothing.
  task automatic test_absent();
    longint accepted;
    longint answered;
    int     count;
    int     absent;
    $display("test absent");
    absent = THREAD_SPACE_TB - 1;
    if (THREADS >= THREAD_SPACE_TB) begin
      $display("absent: THREADS is %0d, every thread exists", THREADS);
      return;
    end
    wait_cycles_until_idle(200);
    count = memory.requests;
    read(5, absent, 6, 3, 0, accepted, answered);
    if (answered - accepted != 5) begin
      fail($sformatf("read of thread %0d answered %0d cycles after acceptance", absent, answered - accepted));
    end
    edit(5, absent, 20, 4);
    core_rl_valid[5] = 1'b1;
    core_rl_thread[5*THREAD_W +: THREAD_W] = THREAD_W'(absent);
    step();
    core_rl_valid[5] = 1'b0;
    for (int index = 0; index < 40; index++) begin
      @(posedge clk);
      if (rel_valid) begin
        fail($sformatf("release of thread %0d reported", absent));
      end
    end
    @(negedge clk);
    read(5, absent, 2, 4, 0, accepted, answered);
    if (answered - accepted != 5) begin
      fail($sformatf("read of thread %0d after a notice answered %0d cycles after acceptance", absent,
                     answered - accepted));
    end
    if (memory.requests != count) begin
      fail($sformatf("thread %0d sent %0d requests", absent, memory.requests - count));
    end
    wait_cycles_until_idle(200);
    $display("absent: thread %0d answered in 5 cycles, notice and release had no effect", absent);
  endtask

  // Run BIST on every macro
  task automatic test_bist();
    int count;
    $display("test bist");

    // Leave a packet with an edit on core 1 thread 1, whose record BIST
    // clears and whose packet it keeps
    dispatch(1, 1, 24'h011000, 2);
    for (int slot = 0; slot < 8; slot++) begin
      wait_valid(1, 1, slot);
    end
    edit(1, 1, 40, 5);
    read_window(1, 1);
    wait_cycles_until_idle(200);
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    count = 0;
    while (!bist_done && count < 1000) begin
      step();
      count++;
    end
    if (!bist_done) begin
      fail("BIST did not finish");
    end
    $display("bist: done after %0d cycles, fail %b", count, bist_fail);

    // Expect a stuck bit placed with +stuck_macro in macro +expect_macro at
    // +stuck_addr
    begin
      int expect_macro;
      int stuck_addr;
      if ($value$plusargs("expect_macro=%d", expect_macro)) begin
        void'($value$plusargs("stuck_addr=%d", stuck_addr));
        if (bist_fail !== MACROS_PER_PART'(1 << expect_macro)
            || bist_fail_addr[MEM_ADDR_W*expect_macro +: MEM_ADDR_W] !== MEM_ADDR_W'(stuck_addr)) begin
          fail($sformatf("expected macro %0d to fail at %0d", expect_macro, stuck_addr));
        end
      end else if (bist_fail !== '0) begin
        fail("BIST failed without a fault");
      end
    end

    // Check that every slot is empty and every class invalid
    if (dut.u_expander.class_valid !== '0) begin
      fail("class valid after BIST");
    end
    for (int core = 0; core < NCORE; core++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (slot_state(core, thread, slot) != 2'd0) begin
            fail("slot not empty after BIST");
          end
        end
      end
    end
    setup_templates();

    // Read the kept packet unedited, then edit it at another place, which
    // composes as a first notice
    if (!$test$plusargs("stuck_macro")) begin
      edited[1][1] = 0;
      for (int index = 0; index < SPAN; index++) begin
        source[1][1][index] = index;
      end
      read_window(1, 1);
      edit(1, 1, 100, 7);
      read_window(1, 1);
      $display("bist: packet kept without its edit record");
    end
    release_thread(1, 1);
    wait_cycles_until_idle(200);
  endtask

  // Reset in mid-traffic. The ports stay closed through the quiet window,
  // and the first access after it is served.
  task automatic test_reset();
    longint accepted;
    longint answered;
    int     count;
    $display("test reset");
    dispatch(2, 0, 24'h00a000, 2);
    step(6);
    edit(2, 0, 10, 7);
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    count = 0;
    step();
    while (!core_rd_ready[0] && count < 100) begin
      if (core_ed_ready != '0 || core_rd_ready != '0 || req_valid) begin
        fail("port open in the quiet window");
      end
      step();
      count++;
    end
    if (count < QUIET_CYCLES) begin
      fail($sformatf("quiet window of %0d cycles", count));
    end
    $display("reset: ports closed for %0d cycles", count);
    setup_templates();
    dispatch(2, 0, 24'h00b000, 1);
    read(2, 0, 0, 0, 1, accepted, answered);
    read_window(2, 0);
    release_thread(2, 0);
    wait_cycles_until_idle(200);
  endtask

  // Run random dispatches, reads, edits and releases on all six cores, each
  // core in order and the cores side by side
  task automatic core_worker(input int core, input int operations);
    bit     live [THREADS];
    bit     used [THREADS];
    longint accepted;
    longint answered;
    int     tag;
    tag = 0;
    foreach (live[index]) begin
      live[index] = 0;
      used[index] = 0;
    end
    for (int operation = 0; operation < operations; operation++) begin
      int choice;
      int thread;
      choice = $urandom_range(99, 0);
      thread = $urandom_range(THREADS - 1, 0);
      if (!live[thread]) begin
        if (used[thread]) begin
          int count;
          count = 0;
          while (!reported[core][thread] && count < 200) begin
            step();
            count++;
          end
          if (!reported[core][thread]) begin
            fail($sformatf("core %0d thread %0d release not reported", core, thread));
          end
        end
        dispatch(core, thread, 24'($urandom_range(24'hfffff0, 0)), $urandom_range(2, 0));
        live[thread] = 1;
        used[thread] = 1;
      end else if (choice < 60) begin
        read(core, thread, $urandom_range(15, 0), tag, 1, accepted, answered);
        tag = (tag + 1) % 16;
      end else if (choice < 85) begin
        int offset;
        int delta;
        offset = edited[core][thread] && $urandom_range(1, 0) == 1
                 ? edit_base[core][thread] + $urandom_range(zero_run(core, thread), 0)
                 : $urandom_range(255, 0);
        delta = $urandom_range(1, 0) == 1 ? $urandom_range(64, 1) : -$urandom_range(64, 1);
        if (offset < 256) begin
          edit(core, thread, offset, delta);
        end
      end else begin
        release_thread(core, thread);
        live[thread] = 0;
      end
    end
    foreach (live[index]) begin
      if (live[index]) begin
        release_thread(core, index);
      end
    end
  endtask

  int workers_left;

  task automatic test_stress();
    int operations;
    $display("test stress");
    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 300;
    end
    workers_left = NCORE;
    for (int core = 0; core < NCORE; core++) begin
      automatic int worker = core;
      fork
        begin
          core_worker(worker, operations);
          workers_left--;
        end
      join_none
    end
    while (workers_left != 0) begin
      step();
    end
    wait_cycles_until_idle(500);
    $display("stress: %0d operations on each core, %0d reads, %0d edits applied, %0d ignored",
             operations, reads_checked, edits_applied, edits_ignored);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    reset_partition();
    setup_templates();
    if (name == "all" || name == "hit_latency") test_hit_latency();
    if (name == "all" || name == "hit_stream") test_hit_stream();
    if (name == "all" || name == "forward") test_forward();
    if (name == "all" || name == "release") test_release_in_flight();
    if (name == "all" || name == "shifted_edit") test_shifted_edit();
    if (name == "all" || name == "release_during_edit") test_release_during_edit();
    if (name == "all" || name == "release_run") test_release_run();
    if (name == "all" || name == "misses") test_misses();
    if (name == "all" || name == "miss_burst") test_miss_burst();
    if (name == "all" || name == "expand_rate") test_expand_rate();
    if (name == "all" || name == "dispatch_credit") test_dispatch_credit();
    if (name == "all" || name == "oldest_woken") test_oldest_woken();
    if (name == "all" || name == "edit_limits") test_edit_limits();
    if (name == "all" || name == "template_staging") test_template_staging();
    if (name == "all" || name == "absent") test_absent();
    if (name == "all" || name == "stress") test_stress();
    if (name == "all" || name == "reset") test_reset();
    if (name == "all" || name == "bist") test_bist();
    errors += memory.errors;
    if (errors == 0) begin
      $display("PASS part_cluster_tb %s (%0d requests)", name, memory.requests);
    end else begin
      $display("FAIL part_cluster_tb %s: %0d errors", name, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL part_cluster_tb: timeout");
    $finish;
  end

endmodule
