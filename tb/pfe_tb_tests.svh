// Test sequences of the testbench

  string figure_names [$];
  string figure_values [$];

  function automatic void add_figure(input string name, input string value);
    figure_names.push_back(name);
    figure_values.push_back(value);
  endfunction

  function automatic void report_and_finish();
    int ready_latest;
    ready_latest = -1;
    for (int core = 0; core < core_total; core++) begin
      if (ready_return[core] > ready_latest) begin
        ready_latest = ready_return[core];
      end
    end
    add_figure("cycles", $sformatf("%0d", cycle));
    add_figure("read_ready_after_reset", $sformatf("%0d", ready_latest));
    add_figure("reads", $sformatf("%0d", reads_answered));
    add_figure("hits", $sformatf("%0d", hits_answered));
    add_figure("hit_latency_max", $sformatf("%0d", hit_latency_max));
    add_figure("read_latency_max", $sformatf("%0d", read_latency_max));
    if (return_to_data_max > 0) begin
      add_figure("return_to_data_min", $sformatf("%0d", return_to_data_min));
      add_figure("return_to_data_max", $sformatf("%0d", return_to_data_max));
    end
    add_figure("hits_past_planned_load", $sformatf("%0d", hits_over_load));
    if (outputs_in_reset > 0) begin
      add_figure("outputs_during_reset", $sformatf("%0d", outputs_in_reset));
    end
    if (transfers_dropped > 0) begin
      add_figure("transfers_dropped_in_reset", $sformatf("%0d", transfers_dropped));
    end
    add_figure("bank_outstanding_max", $sformatf("%0d", u_memory.max_outstanding));
    add_figure("bank_requests", $sformatf("%0d", u_memory.requests));
    add_figure("ahb_wait_max", $sformatf("%0d", u_ahb.max_waits));
    add_figure("requests_for_free_threads", $sformatf("%0d", idle_thread_requests));
    foreach (figure_names[index]) begin
      $display("FIGURE %s %s", figure_names[index], figure_values[index]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // resets at the start of every run
  bit first_start_sent;

  // Ask for BIST from the TAP once it leaves its reset, while clk is still
  // in its first reset.
  task automatic start_in_first_reset();
    wait (trst_n);
    repeat (2) @(posedge tck);
    u_tap.request_bist();
    repeat (4) @(posedge tck);
    first_start_sent = 1'b1;
  endtask

  task automatic apply_first_reset(input bit tap_start = 1'b0);
    // Give the asynchronous resets a falling edge ahead of the first clock
    // edge. From a random start a simulator may see none at time 0, and the
    // reset synchronizers would then hold a released reset for a cycle.
    first_start_sent = !tap_start;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(period_ns / 8.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    if (tap_start) begin
      fork
        start_in_first_reset();
      join_none
    end
    fork
      begin
        repeat (20) @(posedge clk);
        if (!first_start_sent) begin
          wait (first_start_sent);
          @(posedge clk);
        end
        #(period_ns / 3.0);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(posedge hclk);
        #(u_ahb.DRIVE_DELAY);
        hresetn = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #5.0;
        trst_n = 1'b1;
        u_tap.move(1'b0);
      end
    join
    wait_for_window_end();
    progress("resets released");
  endtask

  task automatic wait_for_window_end();
    while (exempt) begin
      @(posedge clk);
    end
  endtask

  // configuration writes
  task automatic write_rule(input int rule, input rule_t value);
    u_ahb.list_write = '{default: 1'b1};
    u_ahb.list_size = '{default: 3'd2};
    u_ahb.list_addr[0] = reg_rule(rule, 0);
    u_ahb.list_wdata[0] = value.value[31:0];
    u_ahb.list_addr[1] = reg_rule(rule, 1);
    u_ahb.list_wdata[1] = {24'b0, value.value[39:32]};
    u_ahb.list_addr[2] = reg_rule(rule, 2);
    u_ahb.list_wdata[2] = value.mask[31:0];
    u_ahb.list_addr[3] = reg_rule(rule, 3);
    u_ahb.list_wdata[3] = {value.valid, 17'b0, value.class_id, value.mask[39:32]};
    u_ahb.run_list(4);
    for (int index = 0; index < 4; index++) begin
      if (u_ahb.list_error[index]) begin
        fail($sformatf("AHB write of rule %0d got an ERROR response", rule));
      end
    end
    rules[rule] = value;
  endtask

  task automatic write_template(input int class_id, input logic [255:0] words);
    u_ahb.list_write = '{default: 1'b1};
    u_ahb.list_size = '{default: 3'd2};
    for (int word = 0; word < 8; word++) begin
      u_ahb.list_addr[word] = reg_template(class_id, word);
      u_ahb.list_wdata[word] = words[32*word +: 32];
    end
    u_ahb.run_list(8);
    for (int word = 0; word < 8; word++) begin
      if (u_ahb.list_error[word]) begin
        fail($sformatf("AHB write of template %0d word %0d got an ERROR response", class_id, word));
      end
    end
    templates[class_id] = words;
    template_valid[class_id] = 1'b1;
  endtask

  // The bench checks that no header is accepted with dispatch_enable 0 from
  // a few cycles after the write, since hdr_ready is registered.
  task automatic set_dispatch(input bit enable);
    if (enable) begin
      dispatch_enable = 1'b1;
    end
    u_ahb.write(REG_CTRL, {31'b0, enable});
    if (!enable) begin
      wait_cycles(4);
      dispatch_enable = 1'b0;
    end
  endtask

  task automatic write_thread_enable(input int index, input logic [31:0] value);
    u_ahb.write(reg_thread_en(index), value);
    for (int core = 4 * index; core < 4 * index + 4; core++) begin
      for (int thread = 0; thread < 8; thread++) begin
        thread_enable[core][thread] = value[8 * (core % 4) + thread] && thread < THREADS;
      end
    end
  endtask

  // Enable exactly one thread of the block.
  task automatic enable_only(input int core, input int thread);
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, (index == core / 4) ? 32'(1) << (8 * (core % 4) + thread) : 32'h0);
    end
  endtask

  task automatic enable_all_threads();
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, 32'hFFFF_FFFF);
    end
  endtask

  // rules and four-line templates of the workload
  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_L2 = 2'd1;
  localparam logic [1:0] BASE_L3 = 2'd2;
  localparam logic [1:0] BASE_L4 = 2'd3;

  function automatic rule_t make_rule(input logic [5:0] class_id, input logic [39:0] value, input logic [39:0] mask);
    rule_t rule;
    rule.valid = 1'b1;
    rule.class_id = class_id;
    rule.value = value;
    rule.mask = mask;
    return rule;
  endfunction

  task automatic program_workload();
    logic [255:0] words;

    // two MPLS labels, then IPv6 without tags, then IPv4 TCP
    write_rule(0, make_rule(6'd3, 40'h02_0000_0000 << 1, 40'h0E_0000_0000));
    write_rule(1, make_rule(6'd2, {2'd2, 2'd0, 36'h0}, {4'hF, 36'h0}));
    write_rule(2, make_rule(6'd1, {2'd1, 14'h0, 8'd6, 16'h0}, {2'h3, 14'h0, 8'hFF, 16'h0}));

    // window lines 0 to 3
    words = '0;
    words[31:0] = template_range(1'b1, BASE_ZERO, 0, 128);
    write_template(0, words);

    // lines 0, 1, 5 and 6 for IPv4 TCP
    words = '0;
    words[31:0] = template_range(1'b1, BASE_ZERO, 0, 64);
    words[63:32] = template_range(1'b1, BASE_L3, 150, 40);
    write_template(1, words);

    // lines 0, 1, 2 and 7 for IPv6
    words = '0;
    words[31:0] = template_range(1'b1, BASE_L3, -14, 54);
    words[63:32] = template_range(1'b1, BASE_L4, 10, 22);
    words[255:224] = template_range(1'b1, BASE_ZERO, 224, 32);
    write_template(2, words);

    // lines 0, 1, 3 and 4 for MPLS
    words = '0;
    words[31:0] = template_range(1'b1, BASE_L4, -42, 64);
    words[95:64] = template_range(1'b1, BASE_L2, 82, 50);
    write_template(3, words);
  endtask

  task automatic set_core_mode(input int mode);
    for (int core = 0; core < core_total; core++) begin
      core_mode[core] = mode;
    end
  endtask

  function automatic bit cores_idle(input bit include_busy);
    for (int core = 0; core < core_total; core++) begin
      if (read_count[core] != 0 || outstanding[core] != 0 || release_count[core] != 0 ||
          core_ed_valid[core] || core_rl_valid[core]) begin
        return 1'b0;
      end
      if (include_busy && core_mode[core] == MODE_WORKLOAD) begin
        for (int thread = 0; thread < 8; thread++) begin
          if (thread_busy[core][thread]) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit memory_idle();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (u_memory.outstanding[bank] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Stop offering headers and wait until every one is dispatched and every
  // read, release and line has completed.
  task automatic drain(input int limit = 3000);
    int waited;
    header_mode = HEADERS_NONE;
    waited = 0;
    while (waited < limit && (header_queue.size() != 0 || hdr_valid || expected.size() != 0 ||
                              !cores_idle(1'b1) || !memory_idle())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d headers queued, %0d not dispatched, cores %s, memory %s",
                     limit, header_queue.size() + int'(hdr_valid), expected.size(),
                     cores_idle(1'b1) ? "idle" : "busy", memory_idle() ? "idle" : "busy"));
      show_waiting_cores();
    end
  endtask

  // Print the first few cores that still wait on something.
  function automatic void show_waiting_cores();
    int shown;
    shown = 0;
    for (int core = 0; core < core_total && shown < 4; core++) begin
      string threads;
      threads = "";
      for (int thread = 0; thread < 8; thread++) begin
        if (thread_busy[core][thread]) begin
          threads = {threads, $sformatf(" %0d(reads %0d, fetched %b)", thread, thread_reads[core][thread],
                                        thread_fetched[core][thread])};
        end
      end
      if (read_count[core] != 0 || outstanding[core] != 0 || release_count[core] != 0) begin
        $display("  core %0d: %0d reads queued, %0d outstanding, %0d releases queued, ready %b, busy threads%s",
                 core, read_count[core], outstanding[core], release_count[core],
                 core_rd_ready[core], threads);
        for (int tag = 0; tag < READ_TAGS; tag++) begin
          if (read_valid[core][tag]) begin
            $display("    tag %0d: thread %0d word %0d accepted at cycle %0d", tag, read_thread[core][tag],
                     read_addr[core][tag], read_accept[core][tag]);
          end
        end
        shown++;
      end
    end
  endfunction

  task automatic finish_run();
    drain();
    if (expected.size() != 0) begin
      fail($sformatf("%0d accepted headers never gave a dispatch notice", expected.size()));
    end
    report_and_finish();
  endtask

  // Offer one header and wait for its dispatch notice.
  task automatic dispatch_header(input int kind, output int core, output int thread, output logic [23:0] handle);
    int waited;
    handle = 24'(random_word());
    while (expected.exists(int'(handle)) || dispatch_core.exists(int'(handle))) begin
      handle = 24'(random_word());
    end
    queue_header(make_header(kind), handle, 14'(random_range(64, 1518)));
    waited = 0;
    while (!dispatch_core.exists(int'(handle)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!dispatch_core.exists(int'(handle))) begin
      fail($sformatf("header 0x%06h got no dispatch notice", handle));
      core = 0;
      thread = 0;
      return;
    end
    core = dispatch_core[int'(handle)];
    thread = dispatch_thread[int'(handle)];
  endtask

  function automatic void queue_all_words(input int core, input int thread);
    int words [$];
    for (int word = 0; word < WORDS; word++) begin
      words.push_back(word);
    end
    words.shuffle();
    foreach (words[index]) begin
      push_read(core, 16 * thread + words[index]);
    end
  endfunction

  task automatic wait_reads(input int core, input int limit = 2000);
    int waited;
    waited = 0;
    while ((read_count[core] != 0 || outstanding[core] != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("core %0d reads not answered after %0d cycles", core, limit));
    end
  endtask

  task automatic read_all(input int core, input int thread);
    queue_all_words(core, thread);
    wait_reads(core);
  endtask

  // Present an edit notice and wait for it to be accepted.
  task automatic send_edit(input int core, input int thread, input int offset, input int delta);
    int accepted;
    int waited;
    while (edit_request[core] || core_ed_valid[core]) begin
      @(posedge clk);
    end
    accepted = edits_accepted[core];
    request_thread[core] = thread;
    request_offset[core] = offset;
    request_delta[core] = delta;
    edit_request[core] = 1'b1;
    waited = 0;
    while (edits_accepted[core] == accepted && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("core %0d edit notice not accepted after 2000 cycles", core));
    end
  endtask

  task automatic release_thread(input int core, input int thread);
    push_release(core, thread);
    while (thread_busy[core][thread]) begin
      @(posedge clk);
    end
  endtask

  // Check that the expander fetched every line of a thread's template.
  function automatic void expect_template_fetched(input int core, input int thread);
    if ((thread_template[core][thread] & ~thread_fetched[core][thread]) != 0) begin
      fail($sformatf("core %0d thread %0d template slots %b not fetched", core, thread,
                     thread_template[core][thread] & ~thread_fetched[core][thread]));
    end
  endfunction

  task automatic read_register_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    u_ahb.expect_read(addr, value, mask);
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '0;
    while (!status[0] && tries < 100) begin
      u_ahb.read(REG_STATUS, status);
      tries++;
    end
    if (!status[0]) begin
      fail("STATUS.idle not set with dispatch disabled and nothing outstanding");
    end
  endtask

  task automatic wait_bist_done(output logic [31:0] status);
    int tries;
    tries = 0;
    status = '0;
    while (!(status[0] && !status[1]) && tries < 200) begin
      wait_cycles(40);
      u_ahb.read(REG_BIST_STATUS, status);
      tries++;
    end
    if (!(status[0] && !status[1])) begin
      fail("BIST did not finish");
    end
  endtask

  // Templates are invalid after BIST and after a clk reset.
  function automatic void invalidate_templates();
    for (int class_id = 0; class_id < 64; class_id++) begin
      template_valid[class_id] = 1'b0;
    end
  endfunction

  // After BIST every thread keeps its packet but holds no line and no edit.
  function automatic void forget_lines();
    for (int core = 0; core < core_total; core++) begin
      for (int thread = 0; thread < 8; thread++) begin
        thread_edit[core][thread] = NO_EDIT;
        thread_edits[core][thread] = 0;
        thread_epoch[core][thread] = cycle;
        thread_demand[core][thread] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          line_cycle[core][thread][slot] = -1;
        end
      end
    end
  endfunction

  // workload
  task automatic run_workload(input int mode, input int warm, input int length, input string figure);
    real start_ns;
    program_workload();
    set_core_mode(MODE_WORKLOAD);
    header_mode = mode;
    progress("traffic started");
    wait_cycles(warm);
    window_start = cycle;
    window_end = cycle + length;
    start_ns = $realtime;
    progress($sformatf("steady window from cycle %0d", window_start));
    wait_cycles(length);
    add_figure(figure, $sformatf("%0d", window_headers * 1000 / length));
    add_figure("steady_start_ns", $sformatf("%0.1f", start_ns));
    add_figure("steady_end_ns", $sformatf("%0.1f", $realtime));
    progress($sformatf("%0d headers in %0d cycles, header refused in %0d cycles (%0d with a bank at its credit limit), %0.1f threads held on average",
                       window_headers, length, window_stalls, window_stalls_credit, real'(window_threads) / real'(length)));
    drain();
    add_figure("template_lines_per_header", $sformatf("%0.2f", real'(template_lines) / real'(headers_accepted)));
    report_stalls(length);
  endtask

  // Print, for the steady cycles in which a header waited, how often each
  // partition had no free thread or DSP_CREDITS headers still to notify,
  // and the fewest free threads and most such headers seen then.
  function automatic void report_stalls(input int length);
    int no_thread [PARTS];
    int no_credit [PARTS];
    int fewest_free [PARTS];
    int most_in_flight [PARTS];
    int all_blocked;
    int runs;
    int longest;
    int run_length;
    all_blocked = 0;
    runs = 0;
    longest = 0;
    run_length = 0;
    for (int part = 0; part < PARTS; part++) begin
      no_thread[part] = 0;
      no_credit[part] = 0;
      fewest_free[part] = 6 * THREADS;
      most_in_flight[part] = 0;
    end
    for (int offset = 0; offset < length && offset < WINDOW_MAX; offset++) begin
      if (window_stalled[offset]) begin
        int blocked;
        blocked = 0;
        run_length++;
        for (int part = 0; part < PARTS; part++) begin
          no_thread[part] += int'(stall_free[offset][part] == 0);
          no_credit[part] += int'(stall_in_flight[offset][part] >= pfe_pkg::DSP_CREDITS);
          blocked += int'(stall_free[offset][part] == 0 || stall_in_flight[offset][part] >= pfe_pkg::DSP_CREDITS);
          if (stall_free[offset][part] < fewest_free[part]) begin
            fewest_free[part] = stall_free[offset][part];
          end
          if (stall_in_flight[offset][part] > most_in_flight[part]) begin
            most_in_flight[part] = stall_in_flight[offset][part];
          end
        end
        all_blocked += int'(blocked == PARTS);
      end else if (run_length > 0) begin
        runs++;
        longest = (run_length > longest) ? run_length : longest;
        run_length = 0;
      end
    end
    if (window_stalls == 0) begin
      return;
    end
    for (int part = 0; part < PARTS; part++) begin
      progress($sformatf("partition %0d: no free thread in %0d, %0d headers unnotified in %0d, fewest free threads %0d, most headers unnotified %0d",
                         part, no_thread[part], pfe_pkg::DSP_CREDITS, no_credit[part], fewest_free[part],
                         most_in_flight[part]));
    end
    progress($sformatf("%0d waiting cycles in %0d runs, the longest %0d, every partition blocked in %0d",
                       window_stalls, runs, longest, all_blocked));
  endfunction

  task automatic test_workload();
    run_workload(HEADERS_WORKLOAD, 600, 2000, "dispatch_permille");
  endtask

  task automatic test_aligned();
    aligned_base = 24'(random_word()) & ~24'h7;
    run_workload(HEADERS_ALIGNED, 500, 1200, "dispatch_aligned_permille");
  endtask

  // parse vectors and rules from the reference model
  task automatic test_parse();
    string rules_file;
    string vectors_file;
    logic [95:0] rule_lines [64];
    logic [583:0] vector_lines [4096];
    int file;
    int count;
    int disagreements;
    int first_sequence;
    int checked;

    rules_file = "tests/cases/rules.hex";
    vectors_file = "tests/cases/parse_vectors.hex";
    void'($value$plusargs("rules=%s", rules_file));
    void'($value$plusargs("vectors=%s", vectors_file));
    file = $fopen(rules_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", rules_file));
      return;
    end
    $fclose(file);
    file = $fopen(vectors_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", vectors_file));
      return;
    end
    $fclose(file);
    foreach (rule_lines[index]) begin
      rule_lines[index] = '0;
    end
    foreach (vector_lines[index]) begin
      vector_lines[index] = '1;
    end
    $readmemh(rules_file, rule_lines);
    $readmemh(vectors_file, vector_lines);
    count = 0;
    while (count < 4096 && vector_lines[count] !== '1) begin
      count++;
    end
    if (count == 0) begin
      fail($sformatf("%s holds no vector", vectors_file));
      return;
    end
    progress($sformatf("%0d vectors, writing rules", count));

    // rules in the order of the file
    for (int rule = 0; rule < 64; rule++) begin
      if (rule_lines[rule][88]) begin
        rule_t value;
        value.valid = 1'b1;
        value.class_id = rule_lines[rule][85:80];
        value.value = rule_lines[rule][79:40];
        value.mask = rule_lines[rule][39:0];
        write_rule(rule, value);
      end
    end

    // vectors, the first 72 spaced so that no partition runs out of credit
    set_core_mode(MODE_RELEASE);
    disagreements = 0;
    first_sequence = int'(headers_accepted);
    for (int index = 0; index < count; index++) begin
      logic [583:0] line;
      parse_result_t own;
      line = vector_lines[index];
      own = parse_header(line[583:72]);
      if (own.l2 != line[71:64] || own.l3 != line[63:56] || own.l4 != line[55:48] || own.key != line[47:8]) begin
        disagreements++;
      end
      queue_header(line[583:72], 24'h40_0000 + 24'(index), 14'(64 + index % 1400),
                   {1'b1, 1'b0, line[5:0], line[71:64], line[63:56], line[55:48]});
    end
    header_gap = 4;
    while (int'(headers_accepted) < first_sequence + 2 * CORES && int'(headers_accepted) < first_sequence + count) begin
      @(posedge clk);
    end
    header_gap = 0;
    drain(10 * count + 2000);
    if (disagreements != 0) begin
      $display("NOTE: the bench's own parser disagrees with %0d of %0d vectors", disagreements, count);
    end
    add_figure("parse_vectors", $sformatf("%0d", count));

    // Check the picker over the spaced headers, partition 0 core 0 first.
    // Each core has released its thread before the next round reaches it.
    checked = 0;
    for (int index = 0; index < 2 * CORES && index < count; index++) begin
      int core;
      int expected_core;
      core = sequence_core[first_sequence + index];
      expected_core = 6 * (index % 6) + (index / 6) % 6;
      if (core != expected_core || sequence_thread[first_sequence + index] != 0) begin
        fail($sformatf("header %0d after reset went to core %0d thread %0d, expected core %0d thread 0", index, core,
                       sequence_thread[first_sequence + index], expected_core));
      end
      checked++;
    end
    progress($sformatf("picker order checked over %0d headers", checked));
  endtask

  // edits
  task automatic test_edits();
    localparam int CASES = 12;
    int case_offset [CASES][3];
    int case_delta [CASES][3];
    int case_count [CASES];
    int case_core [CASES];
    int case_thread [CASES];
    logic [23:0] case_handle [CASES];
    logic [255:0] words;
    int core;
    int thread;
    logic [23:0] handle;
    logic [23:0] reuse_handle;
    int pending;

    case_count = '{1, 1, 1, 1, 1, 2, 1, 1, 1, 2, 3, 3};
    case_offset = '{'{40, 0, 0}, '{64, 0, 0}, '{100, 0, 0}, '{14, 0, 0}, '{14, 0, 0}, '{12, 12, 0},
                    '{0, 0, 0}, '{255, 0, 0}, '{0, 0, 0}, '{12, 60, 0}, '{20, 24, 20}, '{3, 3, 3}};
    case_delta = '{'{5, 0, 0}, '{32, 0, 0}, '{-7, 0, 0}, '{-32, 0, 0}, '{-40, 0, 0}, '{4, 4, 0},
                   '{16, 0, 0}, '{8, 0, 0}, '{-256, 0, 0}, '{4, -3, 0}, '{8, -4, -6}, '{1, 1, 1}};

    // every line of the window
    words = '0;
    words[31:0] = template_range(1'b1, BASE_ZERO, 0, 256);
    write_template(0, words);
    set_core_mode(MODE_HOLD);

    // one packet for each case
    for (int index = 0; index < CASES; index++) begin
      case_handle[index] = 24'(random_word());
      queue_header(make_header(KIND_IPV4_TCP), case_handle[index], 14'd1500);
    end
    for (int index = 0; index < CASES; index++) begin
      while (!dispatch_core.exists(int'(case_handle[index]))) begin
        @(posedge clk);
      end
      case_core[index] = dispatch_core[int'(case_handle[index])];
      case_thread[index] = dispatch_thread[int'(case_handle[index])];
    end
    wait_cycles(60);
    for (int index = 0; index < CASES; index++) begin
      expect_template_fetched(case_core[index], case_thread[index]);
      queue_all_words(case_core[index], case_thread[index]);
    end
    for (int index = 0; index < CASES; index++) begin
      wait_reads(case_core[index]);
    end
    progress("packets read before the edits");

    // notices of all cases presented together, one round at a time
    for (int round = 0; round < 3; round++) begin
      pending = 1;
      while (pending != 0) begin
        pending = 0;
        for (int index = 0; index < CASES; index++) begin
          core = case_core[index];
          thread = case_thread[index];
          if (round < case_count[index] && !edit_request[core] && !core_ed_valid[core] &&
              thread_edits[core][thread] == round) begin
            request_thread[core] = thread;
            request_offset[core] = case_offset[index][round];
            request_delta[core] = case_delta[index][round];
            edit_request[core] = 1'b1;
          end
          if (round < case_count[index] && thread_edits[core][thread] <= round) begin
            pending++;
          end
        end
        @(posedge clk);
      end
    end
    progress($sformatf("edit notices accepted, %0d ignored as outside the edit record", notices_refused));
    if (notices_refused != 1) begin
      fail($sformatf("bench error: expected exactly one ignored notice, counted %0d", notices_refused));
    end

    // reads after the notices see the edited window
    for (int index = 0; index < CASES; index++) begin
      queue_all_words(case_core[index], case_thread[index]);
    end
    for (int index = 0; index < CASES; index++) begin
      wait_reads(case_core[index]);
    end
    if (last_rdata[case_core[5]][case_thread[5]][6][39:32] != packet_byte(case_handle[5], 92)) begin
      fail("after two +4 notices at 12, window byte 100 is not memory byte 92");
    end
    progress("edited windows read back");
    for (int index = 0; index < CASES; index++) begin
      release_thread(case_core[index], case_thread[index]);
    end

    // release during an edit, then the same thread for a new packet
    enable_only(20, 1);
    dispatch_header(KIND_IPV4_TCP, core, thread, handle);
    if (core != 20 || thread != 1) begin
      fail($sformatf("packet went to core %0d thread %0d with only core 20 thread 1 enabled", core, thread));
    end
    wait_cycles(30);
    send_edit(core, thread, 50, 3);
    push_release(core, thread);
    dispatch_header(KIND_IPV6_UDP, core, thread, reuse_handle);
    read_all(core, thread);
    progress("thread reused after a release during its edit");

    // edits while the template lines are still in flight
    release_thread(core, thread);
    dispatch_header(KIND_IPV4_TCP, core, thread, handle);
    send_edit(core, thread, 33, 7);
    send_edit(core, thread, 33, -2);
    read_all(core, thread);
    release_thread(core, thread);
    progress("edits with lines in flight done");
    zero_lines_before_fetches();
    progress("zero lines rebuilt ahead of their dropped fetches");

    release_while_edits_wait();
    progress("notices waiting behind other edits dropped by their release");
    edit_beside_held_thread();
    enable_all_threads();
    progress("hits of a thread beside an edited one checked");
  endtask

  // A notice that inserts bytes from the start of a line up to byte 254
  // turns every line it covers into zeros, which the aligner writes without
  // a fetch. Presented while the template fetches are still out, it gets
  // those lines written ahead of their template lines, which must then be
  // dropped. The delay after the dispatch notice is swept because the
  // meeting is not visible at the ports.
  task automatic zero_lines_before_fetches();
    localparam int CORE = 32;
    int core;
    int thread;
    logic [23:0] handle;
    int rounds;

    rounds = 0;
    for (int thread_index = 0; thread_index < THREADS; thread_index++) begin
      enable_only(CORE, thread_index);
      for (int line = 0; line < 8; line += 4) begin
        for (int delay = 4; delay < 14; delay++) begin
          dispatch_header(KIND_IPV4_TCP, core, thread, handle);
          if (core != CORE || thread != thread_index) begin
            fail($sformatf("packet went to core %0d thread %0d with only core %0d thread %0d enabled", core,
                           thread, CORE, thread_index));
            return;
          end
          wait_cycles(delay);
          send_edit(core, thread, 32 * line, 255 - 32 * line);
          read_all(core, thread);
          release_thread(core, thread);
          rounds++;
        end
      end
    end
    progress($sformatf("core %0d: %0d packets read after zero lines were inserted", CORE, rounds));
  endtask

  // Every core holds packets on thread 0 and its last thread. Thread 0 is
  // edited, which must leave the last thread's lines in place, so its reads
  // are hits. With no miss waiting and no line arriving for the core, the
  // stream of hits must find ready high in every cycle.
  int ready_drops [CORES];
  bit counting_drops = 1'b0;

  task automatic count_ready_drops();
    while (counting_drops) begin
      @(posedge clk);
      for (int core = 0; core < core_total; core++) begin
        ready_drops[core] += int'(core_rd_valid[core] && core_rd_ready[core] !== 1'b1);
      end
    end
  endtask

  // Present a notice for one thread of every core at once, and wait until
  // every edit has ended.
  task automatic send_edits_everywhere(input int thread, input int offset, input int delta);
    int accepted [CORES];
    int pending;
    for (int core = 0; core < core_total; core++) begin
      accepted[core] = edits_accepted[core];
      request_thread[core] = thread;
      request_offset[core] = offset;
      request_delta[core] = delta;
      edit_request[core] = 1'b1;
    end
    pending = 1;
    while (pending != 0) begin
      @(posedge clk);
      pending = 0;
      for (int core = 0; core < core_total; core++) begin
        pending += int'(edits_accepted[core] == accepted[core] || core_ed_ready[core] !== 1'b1);
      end
    end
    wait_cycles(40);
  endtask

  task automatic edit_beside_held_thread();
    localparam int LAST = THREADS - 1;
    logic [23:0] handles [$];
    logic [7:0] threads;

    // packets on thread 0 and the last thread of every core
    threads = 8'(1 | (1 << LAST));
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, {4{threads}});
    end
    for (int index = 0; index < 2 * CORES; index++) begin
      handles.push_back(queue_fresh_header(KIND_IPV4_TCP));
    end
    wait_dispatched(handles);
    wait_cycles(40);
    send_edits_everywhere(0, 20, -4);

    // every word of the last thread, back to back
    ready_drops = '{default: 0};
    counting_drops = 1'b1;
    fork
      count_ready_drops();
    join_none
    for (int core = 0; core < core_total; core++) begin
      queue_all_words(core, LAST);
    end
    for (int core = 0; core < core_total; core++) begin
      wait_reads(core);
    end
    counting_drops = 1'b0;
    for (int core = 0; core < core_total; core++) begin
      if (ready_drops[core] != 0) begin
        fail($sformatf("core %0d dropped ready %0d times under a stream of hits with no miss waiting", core,
                       ready_drops[core]));
      end
    end

    // The last thread's first notice, away from thread 0's edit point,
    // must start a record of its own.
    send_edits_everywhere(LAST, 40, 6);
    for (int core = 0; core < core_total; core++) begin
      queue_all_words(core, LAST);
    end
    for (int core = 0; core < core_total; core++) begin
      wait_reads(core);
      push_release(core, 0);
      push_release(core, LAST);
    end
    wait_cycles(40);
  endtask

  // Give a header a handle that is neither expected nor dispatched, and
  // queue it.
  function automatic logic [23:0] queue_fresh_header(input int kind);
    logic [23:0] handle;
    handle = 24'(random_word());
    while (expected.exists(int'(handle)) || dispatch_core.exists(int'(handle))) begin
      handle = 24'(random_word());
    end
    queue_header(make_header(kind), handle, 14'(random_range(64, 1518)));
    return handle;
  endfunction

  task automatic wait_dispatched(input logic [23:0] handles [$]);
    int waited;
    waited = 0;
    foreach (handles[index]) begin
      while (!dispatch_core.exists(int'(handles[index])) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (waited >= 2000) begin
      fail("headers got no dispatch notice after 2000 cycles");
    end
  endtask

  // In every partition, cores 0 to 3 present notices in the same cycle, so
  // that core 3's notice waits behind three edits. Its thread is released
  // meanwhile and given a new packet, which must read unedited, because
  // the waiting notice belonged to the former packet.
  localparam int WAITING_CORE = 3;

  task automatic release_while_edits_wait();
    logic [23:0] handles [$];
    logic [23:0] fresh [$];
    logic [31:0] enables [9];
    int accepted [CORES];
    int core;
    int pending;

    // thread 0 of cores 0 to 3 in each partition, each with a packet
    enables = '{default: 32'h0};
    for (core = 0; core < core_total; core++) begin
      if (core % 6 <= WAITING_CORE) begin
        enables[core / 4][8 * (core % 4)] = 1'b1;
      end
    end
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, enables[index]);
    end
    for (int index = 0; index < PARTS * (WAITING_CORE + 1); index++) begin
      handles.push_back(queue_fresh_header(KIND_IPV4_TCP));
    end
    wait_dispatched(handles);
    wait_cycles(40);

    // present all notices at once
    for (core = 0; core < core_total; core++) begin
      accepted[core] = edits_accepted[core];
      if (core % 6 <= WAITING_CORE) begin
        request_thread[core] = 0;
        request_offset[core] = 20;
        request_delta[core] = 8;
        edit_request[core] = 1'b1;
      end
    end
    pending = 1;
    while (pending != 0) begin
      @(posedge clk);
      pending = 0;
      for (core = 0; core < core_total; core++) begin
        pending += int'(core % 6 <= WAITING_CORE && edits_accepted[core] == accepted[core]);
      end
    end

    // release the waiting core's thread, with a header ready for it
    for (int part = 0; part < PARTS; part++) begin
      fresh.push_back(queue_fresh_header(KIND_VLAN_IPV4_UDP));
      push_release(6 * part + WAITING_CORE, 0);
    end
    wait_dispatched(fresh);
    foreach (fresh[index]) begin
      core = dispatch_core[int'(fresh[index])];
      if (core % 6 != WAITING_CORE || dispatch_thread[int'(fresh[index])] != 0) begin
        fail($sformatf("header 0x%06h went to core %0d, not to a released thread", fresh[index], core));
      end
      queue_all_words(core, 0);
    end
    for (core = 0; core < core_total; core++) begin
      wait_reads(core);
    end
    for (core = 0; core < core_total; core++) begin
      if (core % 6 <= WAITING_CORE) begin
        push_release(core, 0);
      end
    end
    wait_cycles(40);
  endtask

  // Partition 0 alone

  // Enable every thread of partition 0 and none elsewhere.
  task automatic enable_partition_zero();
    logic [7:0] threads;
    threads = 8'((1 << THREADS) - 1);
    write_thread_enable(0, {4{threads}});
    write_thread_enable(1, {16'h0, threads, threads});
    for (int index = 2; index < 9; index++) begin
      write_thread_enable(index, 32'h0);
    end
  endtask

  task automatic enable_partition_zero_threads(input logic [7:0] threads);
    write_thread_enable(0, {4{threads}});
    write_thread_enable(1, {16'h0, threads, threads});
    for (int index = 2; index < 9; index++) begin
      write_thread_enable(index, 32'h0);
    end
  endtask

  function automatic logic [23:0] unused_handle();
    logic [23:0] handle;
    do begin
      handle = 24'(random_word());
    end while (expected.exists(int'(handle)) || dispatch_core.exists(int'(handle)));
    return handle;
  endfunction

  // headers offered together, with the core and thread that each was given
  localparam int BATCH_MAX = 48;
  logic [23:0] batch_handle [BATCH_MAX];
  int          batch_core   [BATCH_MAX];
  int          batch_thread [BATCH_MAX];

  bit batch_ok = 1'b1;

  task automatic dispatch_batch(input int kind, input int count, input int limit = 400);
    int waited;
    int notified;
    for (int index = 0; index < count; index++) begin
      batch_handle[index] = unused_handle();
      queue_header(make_header(kind), batch_handle[index], 14'd1500);
    end
    waited = 0;
    notified = 0;
    while (notified < count && waited < limit) begin
      @(posedge clk);
      waited++;
      notified = 0;
      for (int index = 0; index < count; index++) begin
        notified += int'(dispatch_core.exists(int'(batch_handle[index])));
      end
    end
    if (notified < count) begin
      fail($sformatf("%0d of %0d headers dispatched after %0d cycles", notified, count, limit));
      show_waiting_cores();
      batch_ok = 1'b0;
      return;
    end
    for (int index = 0; index < count; index++) begin
      batch_core[index] = dispatch_core[int'(batch_handle[index])];
      batch_thread[index] = dispatch_thread[int'(batch_handle[index])];
    end
  endtask

  // Read every word of the batch once its template lines are in. One
  // partition's return port takes a line a cycle, so the lines of a whole
  // batch come in over more than HIT_AGE cycles.
  task automatic read_batch(input int count);
    for (int index = 0; index < count; index++) begin
      wait_template_fetched(batch_core[index], batch_thread[index], 300);
    end
    wait_cycles(40);
    for (int index = 0; index < count; index++) begin
      queue_all_words(batch_core[index], batch_thread[index]);
    end
    for (int core = 0; core < 6; core++) begin
      wait_reads(core);
    end
  endtask

  task automatic release_batch(input int count);
    int waited;
    bit busy;
    for (int index = 0; index < count; index++) begin
      push_release(batch_core[index], batch_thread[index]);
    end
    waited = 0;
    busy = 1'b1;
    while (busy && waited < 100) begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int index = 0; index < count; index++) begin
        busy |= thread_busy[batch_core[index]][batch_thread[index]];
      end
    end
  endtask

  // Offer headers back to back and release each thread of the first cores
  // of partition 0 between one and latest cycles after its dispatch notice,
  // so that releases meet dispatches still queued for expansion and lines
  // still in flight.
  task automatic release_storm(input int cores, input int count, input int latest);
    int release_at [6][8];
    int waited;
    bit pending;
    for (int core = 0; core < 6; core++) begin
      for (int thread = 0; thread < 8; thread++) begin
        release_at[core][thread] = -1;
      end
    end
    for (int index = 0; index < count; index++) begin
      queue_header(make_header(KIND_IPV4_TCP), unused_handle(), 14'd1500);
    end
    waited = 0;
    pending = 1'b1;
    while (pending && waited < 20 * count) begin
      @(posedge clk);
      waited++;
      pending = header_queue.size() != 0 || hdr_valid || expected.size() != 0;
      for (int core = 0; core < cores; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          if (release_at[core][thread] == -1 && thread_busy[core][thread]) begin
            release_at[core][thread] = cycle + random_range(1, latest);
          end else if (release_at[core][thread] == cycle) begin
            push_release(core, thread);
            release_at[core][thread] = -2;
          end else if (release_at[core][thread] == -2 && !thread_busy[core][thread]) begin
            release_at[core][thread] = -1;
          end
          pending |= release_at[core][thread] != -1;
        end
      end
    end
    if (pending) begin
      fail($sformatf("%0d headers with early releases not done after %0d cycles", count, waited));
      show_waiting_cores();
      batch_ok = 1'b0;
    end
  endtask

  // Wait until every template line of a thread has been requested.
  task automatic wait_template_fetched(input int core, input int thread, input int limit);
    int waited;
    waited = 0;
    while ((thread_template[core][thread] & ~thread_fetched[core][thread]) != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    expect_template_fetched(core, thread);
  endtask

  // Dispatch a packet to every thread of core 0, release the last one at
  // its notice while the others are still being expanded ahead of it, and
  // give its thread the next packet. With one more packet after them, a
  // round takes five entries of the expander's queue.
  task automatic release_behind_expansion();
    logic [23:0] last;
    int waited;

    for (int index = 0; index < THREADS; index++) begin
      last = unused_handle();
      queue_header(make_header(KIND_IPV4_TCP), last, 14'd1500);
    end
    waited = 0;
    while (!dispatch_core.exists(int'(last)) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!dispatch_core.exists(int'(last))) begin
      fail($sformatf("header 0x%06h got no dispatch notice", last));
      batch_ok = 1'b0;
      return;
    end
    push_release(0, dispatch_thread[int'(last)]);
    dispatch_batch(KIND_IPV4_TCP, 1);
    if (!batch_ok) begin
      return;
    end
    wait_cycles(10);
    for (int thread = 0; thread < THREADS; thread++) begin
      if (thread_busy[0][thread]) begin
        push_release(0, thread);
      end
    end
    dispatch_batch(KIND_IPV4_TCP, 1);
    if (!batch_ok) begin
      return;
    end
    release_batch(1);
    wait_cycles(20);
  endtask

  task automatic partition_zero_checks();
    int held_core [BATCH_MAX];
    int held_thread [BATCH_MAX];
    int held_count;

    enable_partition_zero();
    set_core_mode(MODE_HOLD);

    // early releases, then every thread given a packet again
    release_storm(6, 36, 12);
    if (!batch_ok) begin
      return;
    end
    wait_cycles(40);
    dispatch_batch(KIND_IPV4_TCP, 6 * THREADS);
    if (!batch_ok) begin
      return;
    end
    read_batch(6 * THREADS);
    release_batch(6 * THREADS);
    progress("threads of partition 0 free again after early releases");

    // Notices and reads for released threads must leave their next packets
    // unedited.
    wait_cycles(30);
    for (int index = 0; index < 6 * THREADS; index++) begin
      send_edit(batch_core[index], batch_thread[index], 40, 4);
      for (int slot = 0; slot < SLOTS; slot++) begin
        push_read(batch_core[index], 128 * FLAG_UNDEFINED + 16 * batch_thread[index] + 2 * slot);
      end
    end
    for (int core = 0; core < 6; core++) begin
      wait_reads(core);
    end
    wait_cycles(30);
    dispatch_batch(KIND_IPV4_TCP, 6 * THREADS);
    if (!batch_ok) begin
      return;
    end
    read_batch(6 * THREADS);
    progress("notices and reads for released threads ignored");

    // Cores 1 to 5 keep their packets, so that core 0 alone takes new ones.
    held_count = 0;
    for (int index = 0; index < 6 * THREADS; index++) begin
      if (batch_core[index] == 0) begin
        push_release(0, batch_thread[index]);
      end else begin
        held_core[held_count] = batch_core[index];
        held_thread[held_count] = batch_thread[index];
        held_count++;
      end
    end
    wait_cycles(40);
    for (int round = 0; round < pfe_pkg::DSP_CREDITS && batch_ok; round++) begin
      release_behind_expansion();
    end
    for (int index = 0; index < held_count; index++) begin
      batch_core[index] = held_core[index];
      batch_thread[index] = held_thread[index];
    end
    release_batch(held_count);
    wait_cycles(40);
    progress("releases behind queued dispatches checked");

    // template fetches while demand fetches take the request port, with
    // class 1 (IPv6) fetching line 0 and the reads asking for lines 1 to 7
    dispatch_batch(KIND_IPV6_UDP, 6);
    if (!batch_ok) begin
      return;
    end
    for (int index = 0; index < 6; index++) begin
      held_core[index] = batch_core[index];
      held_thread[index] = batch_thread[index];
      for (int word = 2; word < WORDS; word++) begin
        push_read(held_core[index], 16 * held_thread[index] + word);
      end
    end
    dispatch_batch(KIND_IPV4_TCP, 6);
    if (!batch_ok) begin
      return;
    end
    for (int index = 0; index < 6; index++) begin
      wait_template_fetched(batch_core[index], batch_thread[index], 200);
    end
    for (int core = 0; core < 6; core++) begin
      wait_reads(core);
    end
    release_batch(6);
    for (int index = 0; index < 6; index++) begin
      batch_core[index] = held_core[index];
      batch_thread[index] = held_thread[index];
    end
    release_batch(6);
    wait_cycles(40);
    progress("templates fetched behind demand fetches");
  endtask

  // Ignored notices ahead of template fetches

  // Enable the threads of cores 0 and 1 of one partition and none
  // elsewhere, writing only the registers that change.
  task automatic enable_first_cores(input int part);
    for (int index = 0; index < 9; index++) begin
      logic [31:0] value;
      logic [31:0] current;
      value = '0;
      current = '0;
      for (int slot = 0; slot < 4; slot++) begin
        int core;
        core = 4 * index + slot;
        for (int thread = 0; thread < THREADS; thread++) begin
          current[8 * slot + thread] = thread_enable[core][thread];
          value[8 * slot + thread] = core == 6 * part || core == 6 * part + 1;
        end
      end
      if (value != current) begin
        write_thread_enable(index, value);
      end
    end
  endtask

  // Six packets reach the partition back to back, alternating between
  // cores 0 and 1, so the last packet of core 1 is expanded well after its
  // dispatch notice. That thread first gets a notice at line 7, then one at
  // offset 0, which lies outside its record and is ignored. The second
  // notice waits behind a long edit of core 0, so the template lines meet
  // slots that the notice holds. Lines 0 to 6 keep their bytes and must
  // still be fetched.
  localparam int FIRST_OFFSET = 250;

  task automatic ignored_notice_round(input int part);
    int last;
    int blocker;
    int cores [2];
    int accepted [2];
    int waited;
    logic [7:0] missing;

    dispatch_batch(KIND_IPV4_TCP, 6);
    if (!batch_ok) begin
      return;
    end
    last = -1;
    blocker = -1;
    for (int index = 0; index < 6; index++) begin
      if (batch_core[index] == 6 * part + 1) begin
        last = index;
      end else if (blocker < 0) begin
        blocker = index;
      end
    end
    if (last < 0 || blocker < 0) begin
      fail($sformatf("partition %0d packets did not reach both cores 0 and 1", part));
      batch_ok = 1'b0;
      return;
    end
    send_edit(batch_core[last], batch_thread[last], FIRST_OFFSET, 1);

    // present both notices in one cycle
    cores[0] = batch_core[last];
    cores[1] = batch_core[blocker];
    foreach (cores[index]) begin
      accepted[index] = edits_accepted[cores[index]];
    end
    request_thread[cores[0]] = batch_thread[last];
    request_offset[cores[0]] = 0;
    request_delta[cores[0]] = 4;
    edit_request[cores[0]] = 1'b1;
    request_thread[cores[1]] = batch_thread[blocker];
    request_offset[cores[1]] = 14;
    request_delta[cores[1]] = -40;
    edit_request[cores[1]] = 1'b1;
    waited = 0;
    while (waited < 400 && (edits_accepted[cores[0]] == accepted[0] || edits_accepted[cores[1]] == accepted[1])) begin
      @(posedge clk);
      waited++;
    end

    // check the unedited lines
    missing = 8'hFF;
    while (waited < 400 && missing != 0) begin
      missing = thread_template[cores[0]][batch_thread[last]] & ~thread_fetched[cores[0]][batch_thread[last]]
                & ~(8'hFF << (FIRST_OFFSET / 32));
      @(posedge clk);
      waited++;
    end
    if (missing != 0) begin
      fail($sformatf("core %0d thread %0d: template slots %b not fetched after an ignored notice",
                     cores[0], batch_thread[last], missing));
    end
    release_batch(6);
    wait_cycles(20);
  endtask

  // Two queued writes of one word

  localparam int STREAM_THREAD = 0;
  localparam int REUSED_THREAD = 1;

  bit streaming = 1'b0;

  // Keep a hit of the stream thread presented on every core of partition 0
  // in every cycle, so that the buffer memory has no free cycle for a
  // queued write.
  task automatic stream_hits();
    while (streaming) begin
      @(posedge clk);
      for (int core = 0; core < 6; core++) begin
        if (read_count[core] < 2) begin
          push_read(core, 16 * STREAM_THREAD + random_below(WORDS));
        end
      end
    end
  endtask

  // Under the stream, a packet's line 0 waits in the write queue. The
  // thread is released and given a new packet, whose line 0 goes into the
  // queue for the same word. A read of it in the cycles around its arrival
  // finds both entries and must return the new bytes. The delay from the
  // bank return to the read is swept, since the arrival is not visible,
  // and each round leaves the queue head where it found it.
  task automatic same_word_round(input int delay);
    logic [5:0] pushed;
    int waited;

    dispatch_batch(KIND_IPV6_UDP, 6);
    if (!batch_ok) begin
      return;
    end
    for (int index = 0; index < 6; index++) begin
      if (batch_thread[index] != REUSED_THREAD) begin
        fail($sformatf("core %0d packet went to thread %0d, expected thread %0d", batch_core[index],
                       batch_thread[index], REUSED_THREAD));
        batch_ok = 1'b0;
        return;
      end
    end
    wait_cycles(30);
    release_batch(6);

    // give the thread a new packet and read around its line's arrival
    dispatch_batch(KIND_IPV6_UDP, 6);
    if (!batch_ok) begin
      return;
    end
    pushed = 0;
    waited = 0;
    while (pushed != 6'h3F && waited < 200) begin
      @(posedge clk);
      waited++;
      for (int core = 0; core < 6; core++) begin
        if (!pushed[core] && line_cycle[core][REUSED_THREAD][0] >= 0
            && cycle >= line_cycle[core][REUSED_THREAD][0] + delay) begin
          push_read(core, 16 * REUSED_THREAD);
          pushed[core] = 1'b1;
        end
      end
    end
    if (pushed != 6'h3F) begin
      fail("line 0 of the reused threads not returned after 200 cycles");
      batch_ok = 1'b0;
    end
    wait_cycles(20);
    release_batch(6);
  endtask

  task automatic same_word_writes();
    enable_partition_zero_threads(8'h03);
    dispatch_batch(KIND_IPV4_TCP, 6);
    if (!batch_ok) begin
      return;
    end
    for (int index = 0; index < 6; index++) begin
      queue_all_words(batch_core[index], batch_thread[index]);
    end
    for (int core = 0; core < 6; core++) begin
      wait_reads(core);
    end
    streaming = 1'b1;
    fork
      stream_hits();
    join_none
    for (int pass = 0; pass < 2 && batch_ok; pass++) begin
      for (int delay = 4; delay <= 8 && batch_ok; delay++) begin
        same_word_round(delay);
      end

      // One more line per core flips the queue head for the second pass.
      if (pass == 0) begin
        dispatch_batch(KIND_IPV6_UDP, 6);
        wait_cycles(30);
        release_batch(6);
      end
    end
    streaming = 1'b0;
    for (int core = 0; core < 6; core++) begin
      wait_reads(core);
    end
    for (int core = 0; core < 6; core++) begin
      push_release(core, STREAM_THREAD);
    end
    wait_cycles(40);
    progress("reads between two queued writes of one word checked");
  endtask

  // misses
  task automatic test_misses();
    logic [255:0] words;
    int core;
    int thread;
    int hit_core;
    int hit_thread;
    int miss_core;
    int miss_thread;
    logic [23:0] handle;
    int miss_cores [6];
    int miss_threads [6];

    late_read_percent = 25;

    // class 0 fetches the whole window, class 1 (IPv6) only line 0
    words = '0;
    words[31:0] = template_range(1'b1, BASE_ZERO, 0, 256);
    write_template(0, words);
    words = '0;
    words[31:0] = template_range(1'b1, BASE_ZERO, 0, 32);
    write_template(1, words);
    write_rule(0, make_rule(6'd1, {2'd2, 38'h0}, {2'h3, 38'h0}));
    set_core_mode(MODE_HOLD);

    // demand fetches on six cores at once
    for (int index = 0; index < 6; index++) begin
      dispatch_header(KIND_IPV6_UDP, miss_cores[index], miss_threads[index], handle);
    end
    wait_cycles(30);
    for (int index = 0; index < 6; index++) begin
      expect_template_fetched(miss_cores[index], miss_threads[index]);
      queue_all_words(miss_cores[index], miss_threads[index]);
    end
    for (int index = 0; index < 6; index++) begin
      wait_reads(miss_cores[index]);
      if (thread_fetched[miss_cores[index]][miss_threads[index]] != 8'hFF) begin
        fail($sformatf("core %0d thread %0d: reads of every slot fetched only %b", miss_cores[index],
                       miss_threads[index], thread_fetched[miss_cores[index]][miss_threads[index]]));
      end
      release_thread(miss_cores[index], miss_threads[index]);
    end
    progress("demand misses answered");

    // a miss among hits on every cycle
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, (index == 2) ? 32'h0000_0300 : 32'h0);
    end
    dispatch_header(KIND_IPV4_TCP, hit_core, hit_thread, handle);
    dispatch_header(KIND_IPV6_UDP, miss_core, miss_thread, handle);
    if (hit_core != 9 || miss_core != 9 || hit_thread != 0 || miss_thread != 1) begin
      fail($sformatf("packets went to core %0d thread %0d and core %0d thread %0d, expected core 9 threads 0 and 1",
                     hit_core, hit_thread, miss_core, miss_thread));
    end
    wait_cycles(60);
    expect_template_fetched(hit_core, hit_thread);
    for (int index = 0; index < 160; index++) begin
      push_read(hit_core, 16 * hit_thread + index % 16);
      if (index == 10 || index == 60) begin
        push_read(hit_core, 16 * miss_thread + 10 + index / 30);
      end
    end
    wait_reads(hit_core);
    release_thread(hit_core, hit_thread);
    release_thread(miss_core, miss_thread);
    progress($sformatf("misses among hits answered, %0d hits so far", hits_answered));

    // release with lines in flight, then the thread again with a smaller template
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, (index == 2) ? 32'h0000_0100 : 32'h0);
    end
    core_mode[9] = MODE_RELEASE;
    dispatch_header(KIND_IPV4_TCP, core, thread, handle);
    core_mode[9] = MODE_HOLD;
    dispatch_header(KIND_IPV6_UDP, core, thread, handle);
    read_all(core, thread);
    release_thread(core, thread);
    progress("thread reused after a release with lines in flight");

    // repeated edits while lines are in flight
    dispatch_header(KIND_IPV4_TCP, core, thread, handle);
    send_edit(core, thread, 0, 32);
    send_edit(core, thread, 0, 32);
    send_edit(core, thread, 0, -5);
    read_all(core, thread);
    release_thread(core, thread);
    dispatch_header(KIND_IPV4_TCP, core, thread, handle);
    send_edit(core, thread, 64, -32);
    send_edit(core, thread, 64, 32);
    read_all(core, thread);
    release_thread(core, thread);
    progress("repeated edits with lines in flight done");

    // threads that do not exist answer at once and ignore notices
    if (THREADS < 8) begin
      dispatch_header(KIND_IPV4_TCP, core, thread, handle);
      wait_cycles(40);
      push_read(core, 128 * FLAG_UNDEFINED + 16 * 7 + 3);
      wait_reads(core);
      send_edit(core, 7, 10, 4);
      push_release(core, 7);
      wait_cycles(4);
      read_all(core, thread);
      release_thread(core, thread);
      progress("threads at and above THREADS checked");
    end

    // demand traffic on every core
    enable_all_threads();
    set_core_mode(MODE_WORKLOAD);
    extra_reads = 3;
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(800);
    drain();
    extra_reads = 0;
    progress("mixed traffic done");

    partition_zero_checks();

    // ignored notices in every partition
    set_core_mode(MODE_HOLD);
    for (int part = 0; part < PARTS && batch_ok; part++) begin
      enable_first_cores(part);
      ignored_notice_round(part);
    end
    progress("template lines fetched behind ignored notices");

    same_word_writes();
  endtask

  // registers
  function automatic logic [31:0] rule_pattern(input int rule);
    return (32'(rule) * 32'h0104_1041) ^ 32'hA5C3_0F96;
  endfunction

  task automatic test_ahb();
    logic [31:0] data;
    logic error;
    logic [31:0] count_before;
    logic [255:0] first_words;
    logic [255:0] second_words;
    rule_t rule;
    int core;
    int thread;
    logic [23:0] handle;

    // read-only registers
    read_register_expect(REG_ID, ID_VALUE);
    u_ahb.write(REG_ID, 32'h0);
    read_register_expect(REG_ID, ID_VALUE);
    read_register_expect(REG_CTRL, 32'h1);
    read_register_expect(REG_BIST_STATUS, 32'h0);
    read_register_expect(REG_BIST_FAIL_LO, 32'h0);
    read_register_expect(REG_BIST_FAIL_HI, 32'h0);
    for (int macro = 0; macro < 42; macro += 7) begin
      read_register_expect(reg_bist_addr(macro), 32'h0);
    end
    read_register_expect(reg_bist_addr(41), 32'h0);
    for (int index = 0; index < 9; index++) begin
      read_register_expect(reg_thread_en(index), (THREADS == 8) ? 32'hFFFF_FFFF : {4{8'((1 << THREADS) - 1)}});
    end
    progress("reset values read");

    // unmapped addresses
    u_ahb.write(12'h030, 32'hFFFF_FFFF);
    read_register_expect(12'h014, 32'h0);
    read_register_expect(12'h030, 32'h0);
    read_register_expect(12'h1A8, 32'h0);
    read_register_expect(12'h224, 32'h0);
    read_register_expect(12'h3FC, 32'h0);

    // ERROR responses do nothing
    u_ahb.raw(1'b1, REG_TMPL_SEL, 3'd0, 32'h5, data, error);
    if (!error) fail("byte write got no ERROR response");
    u_ahb.raw(1'b0, REG_ID, 3'd1, 32'h0, data, error);
    if (!error) fail("halfword read got no ERROR response");
    u_ahb.raw(1'b1, REG_TMPL_SEL + 12'd2, 3'd2, 32'h5, data, error);
    if (!error) fail("misaligned write got no ERROR response");
    u_ahb.raw(1'b0, 12'h3FE, 3'd2, 32'h0, data, error);
    if (!error) fail("misaligned read of an unmapped address got no ERROR response");
    read_register_expect(REG_TMPL_SEL, 32'h0);
    progress("ERROR responses checked");

    // back-to-back transfers
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_addr[0] = REG_TMPL_SEL;
    u_ahb.list_wdata[0] = 32'h3;
    u_ahb.list_write[1] = 1'b0;
    u_ahb.list_addr[1] = REG_TMPL_SEL;
    u_ahb.list_write[2] = 1'b1;
    u_ahb.list_addr[2] = REG_TMPL_SEL;
    u_ahb.list_wdata[2] = 32'h0;
    u_ahb.list_write[3] = 1'b0;
    u_ahb.list_addr[3] = REG_ID;
    u_ahb.list_write[4] = 1'b0;
    u_ahb.list_addr[4] = REG_TMPL_SEL;
    u_ahb.list_size = '{default: 3'd2};
    u_ahb.run_list(5);
    if (u_ahb.list_rdata[1] != 32'h3 || u_ahb.list_rdata[3] != ID_VALUE || u_ahb.list_rdata[4] != 32'h0) begin
      fail($sformatf("back-to-back transfers read 0x%08h 0x%08h 0x%08h", u_ahb.list_rdata[1], u_ahb.list_rdata[3],
                     u_ahb.list_rdata[4]));
    end

    // rules
    rule.valid = 1'b0;
    rule.class_id = 6'h2A;
    rule.value = 40'hA5_1234_5678;
    rule.mask = 40'h5A_8765_4321;
    write_rule(7, rule);
    read_register_expect(reg_rule(7, 0), 32'h1234_5678);
    read_register_expect(reg_rule(7, 1), 32'h0000_00A5);
    read_register_expect(reg_rule(7, 2), 32'h8765_4321);
    read_register_expect(reg_rule(7, 3), 32'h0000_2A5A);
    rule = make_rule(6'h3F, 40'hFF_FFFF_FFFF, 40'h00_0000_0001);
    write_rule(63, rule);
    read_register_expect(reg_rule(63, 3), 32'h8000_3F00);
    read_register_expect(reg_rule(63, 0), 32'hFFFF_FFFF);
    rule = '0;
    write_rule(63, rule);
    read_register_expect(reg_rule(63, 3), 32'h0);

    // give every rule its own value word and read each back
    for (int first = 0; first < 64; first += 16) begin
      u_ahb.list_write = '{default: 1'b1};
      u_ahb.list_size = '{default: 3'd2};
      for (int index = 0; index < 16; index++) begin
        u_ahb.list_addr[index] = reg_rule(first + index, 0);
        u_ahb.list_wdata[index] = rule_pattern(first + index);
        rules[first + index].value[31:0] = rule_pattern(first + index);
      end
      u_ahb.run_list(16);
    end
    for (int first = 0; first < 64; first += 16) begin
      u_ahb.list_write = '{default: 1'b0};
      for (int index = 0; index < 16; index++) begin
        u_ahb.list_addr[index] = reg_rule(first + index, 0);
      end
      u_ahb.run_list(16);
      for (int index = 0; index < 16; index++) begin
        if (u_ahb.list_rdata[index] != rule_pattern(first + index)) begin
          fail($sformatf("rule %0d word 0 read 0x%08h, expected 0x%08h", first + index, u_ahb.list_rdata[index],
                         rule_pattern(first + index)));
        end
      end
    end
    progress("rule registers checked");

    // templates are held until word 7, and every partition holds them
    for (int word = 0; word < 8; word++) begin
      first_words[32*word +: 32] = template_range(1'b1, 2'(word % 4), word * 3 - 10, 17 * word + 5);
      second_words[32*word +: 32] = template_range(word[0], 2'(3 - word % 4), 100 - word * 7, 300 - word);
    end
    write_template(9, first_words);
    for (int part = 0; part < PARTS; part++) begin
      u_ahb.write(REG_TMPL_SEL, 32'(part));
      read_register_expect(reg_template(9, part), first_words[32*part +: 32]);
      read_register_expect(reg_template(9, 7), first_words[255:224]);
    end
    u_ahb.write(REG_TMPL_SEL, 32'h2);
    for (int word = 0; word < 7; word++) begin
      u_ahb.write(reg_template(9, word), second_words[32*word +: 32]);
    end
    read_register_expect(reg_template(9, 0), first_words[31:0]);
    read_register_expect(reg_template(9, 6), first_words[223:192]);
    u_ahb.write(reg_template(9, 7), second_words[255:224]);
    templates[9] = second_words;
    for (int word = 0; word < 8; word++) begin
      read_register_expect(reg_template(9, word), second_words[32*word +: 32]);
    end
    for (int part = PARTS; part < 8; part++) begin
      u_ahb.write(REG_TMPL_SEL, 32'(part));
      read_register_expect(REG_TMPL_SEL, 32'(part), 32'h7);
      read_register_expect(reg_template(9, 0), 32'h0);
      read_register_expect(reg_template(9, 7), 32'h0);
    end
    u_ahb.write(REG_TMPL_SEL, 32'h0);
    progress("template registers checked");

    // dispatch_enable, DISPATCH_COUNT and THREAD_EN with traffic
    set_core_mode(MODE_RELEASE);
    u_ahb.read(REG_DISPATCH_COUNT, count_before);
    for (int index = 0; index < 10; index++) begin
      dispatch_header(random_below(KINDS), core, thread, handle);
    end
    read_register_expect(REG_DISPATCH_COUNT, count_before + 10);
    set_dispatch(1'b0);
    read_register_expect(REG_CTRL, 32'h0);
    wait_status_idle();
    queue_header(make_header(KIND_IPV4_TCP), 24'h12_3456, 14'd100);
    wait_cycles(100);
    if (expected.size() != 0 || !hdr_valid) begin
      fail("header accepted with dispatch_enable 0");
    end
    set_dispatch(1'b1);
    drain();
    for (int index = 0; index < 9; index++) begin
      write_thread_enable(index, 32'h0404_0404);
      read_register_expect(reg_thread_en(index), 32'h0404_0404);
    end
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(200);
    drain();
    enable_all_threads();
    read_register_expect(REG_STATUS, 32'h0, 32'h6);
    progress("dispatch control and thread enables checked");

    template_accesses_beside_dispatches();
  endtask

  // Template accesses beside dispatches
  localparam int SPARE_CLASS = 40;

  // At one header a cycle the dispatch bus carries a packet in every cycle,
  // and a template access travels beside one of them. A commit of word 7
  // reaches every partition, so in exactly one partition it takes the
  // template memory in the cycle that a packet arrives, and that packet
  // reads its template from the expander's queue a cycle late. A template
  // read does the same in one partition out of six. No workload template
  // holds all of another's lines, so a packet that reads another class's
  // template requests a line that its own class does not name.
  task automatic template_accesses_beside_dispatches();
    logic [255:0] spare_words;
    int read_class [16];
    int read_word [16];

    // Give the spare class words 0 to 6 once, so that each later write of
    // word 7 alone commits a known template.
    program_workload();
    spare_words = '0;
    spare_words[31:0] = template_range(1'b1, BASE_L2, 3, 90);
    spare_words[63:32] = template_range(1'b1, BASE_ZERO, 200, 40);
    write_template(SPARE_CLASS, spare_words);

    // Bring the workload up to one header a cycle
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(100);

    // Run one list for each partition. It selects the partition, alternates
    // commits of the spare class with reads of the workload's templates, and
    // reads back the last commit.
    for (int part = 0; part < PARTS; part++) begin
      u_ahb.list_write = '{default: 1'b1};
      u_ahb.list_size = '{default: 3'd2};
      u_ahb.list_addr[0] = REG_TMPL_SEL;
      u_ahb.list_wdata[0] = 32'(part);
      for (int index = 1; index < 15; index++) begin
        if (index % 2 == 1) begin
          u_ahb.list_addr[index] = reg_template(SPARE_CLASS, 7);
          u_ahb.list_wdata[index] = random_word();
        end else begin
          read_class[index] = random_below(4);
          read_word[index] = random_below(8);
          u_ahb.list_write[index] = 1'b0;
          u_ahb.list_addr[index] = reg_template(read_class[index], read_word[index]);
        end
      end
      u_ahb.list_write[15] = 1'b0;
      u_ahb.list_addr[15] = reg_template(SPARE_CLASS, 7);
      u_ahb.run_list(16);
      templates[SPARE_CLASS][255:224] = u_ahb.list_wdata[13];

      // Check the responses
      for (int index = 0; index < 16; index++) begin
        if (u_ahb.list_error[index]) begin
          fail($sformatf("AHB transfer %0d at 0x%03h got an ERROR response", index, u_ahb.list_addr[index]));
        end
      end
      for (int index = 2; index < 15; index += 2) begin
        if (u_ahb.list_rdata[index] != templates[read_class[index]][32*read_word[index] +: 32]) begin
          fail($sformatf("partition %0d template %0d word %0d read 0x%08h under dispatches, expected 0x%08h", part,
                         read_class[index], read_word[index], u_ahb.list_rdata[index],
                         templates[read_class[index]][32*read_word[index] +: 32]));
        end
      end
      if (u_ahb.list_rdata[15] != templates[SPARE_CLASS][255:224]) begin
        fail($sformatf("partition %0d template %0d word 7 read 0x%08h after commits under dispatches, expected 0x%08h",
                       part, SPARE_CLASS, u_ahb.list_rdata[15], templates[SPARE_CLASS][255:224]));
      end
    end

    // Drain, and check that the spare class kept its staged words
    u_ahb.write(REG_TMPL_SEL, 32'h0);
    drain();
    read_register_expect(reg_template(SPARE_CLASS, 0), spare_words[31:0]);
    progress($sformatf("%0d template commits and %0d template reads beside dispatches checked", 7 * PARTS,
                       8 * PARTS));
  endtask

  // Stop the port checks before test mode begins. They start again once
  // the end of test mode has had time to cross into clk.
  task automatic enter_test_mode();
    scan_window = 1'b1;
    u_tap.load_ir(u_tap.SCAN_MODE);
  endtask

  task automatic leave_test_mode();
    wait_cycles(32);
    scan_window = 1'b0;
  endtask

  // Read the registers that the test-mode writes aim at, and check that no
  // BIST run started. Template reads give 0 in test mode.
  task automatic expect_configuration_unchanged(input logic [255:0] template_words);
    read_register_expect(REG_CTRL, 32'h1);
    read_register_expect(REG_TMPL_SEL, 32'h0);
    read_register_expect(reg_rule(20, 0), 32'h0);
    read_register_expect(reg_thread_en(4), {4{8'((1 << THREADS) - 1)}});
    read_register_expect(reg_template(11, 0), scan_window ? 32'h0 : template_words[31:0]);
    read_register_expect(reg_template(11, 7), scan_window ? 32'h0 : template_words[255:224]);
    read_register_expect(REG_BIST_STATUS, 32'h0, 32'h7);
  endtask

  // TAP
  task automatic test_tap();
    logic [255:0] template_words;
    logic [255:0] class_words;
    logic [511:0] data_out;
    logic [297:0] status;
    logic [31:0] ahb_status;

    late_read_percent = 25;

    // The start asked for during the first reset must run nothing, whatever
    // state the synchronizers powered up in.
    repeat (8) @(posedge tck);
    read_register_expect(REG_BIST_STATUS, 32'h0, 32'h7);
    progress("TAP start during the first clk reset dropped");

    // IDCODE after reset, then each instruction
    u_tap.expect_idcode("after reset");
    u_tap.load_ir(u_tap.BYPASS);
    u_tap.shift_dr(9, 512'h0CD, data_out);
    if (data_out[8:0] !== {8'hCD, 1'b0}) begin
      fail($sformatf("BYPASS shifted out %b, expected %b", data_out[8:0], {8'hCD, 1'b0}));
    end
    u_tap.load_ir(4'b0101);
    u_tap.shift_dr(5, 512'h13, data_out);
    if (data_out[4:0] !== 5'b00110) begin
      fail($sformatf("unused instruction 0101 shifted out %b, expected 00110", data_out[4:0]));
    end
    progress("IDCODE and BYPASS checked");

    // test mode ignores configuration writes and BIST starts
    template_words = '0;
    template_words[31:0] = template_range(1'b1, BASE_L3, 8, 40);
    template_words[255:224] = template_range(1'b1, BASE_ZERO, 0, 32);
    write_template(11, template_words);
    for (int word = 0; word < 8; word++) begin
      class_words[32*word +: 32] = template_range(1'b1, 2'(word % 4), 12 * word - 20, 24 + 5 * word);
    end
    write_template(3, class_words);
    for (int word = 0; word < 8; word++) begin
      read_register_expect(reg_template(3, word), class_words[32*word +: 32]);
    end
    enter_test_mode();
    u_tap.shift_dr(4, 512'h5, data_out);
    if (data_out[3:0] !== 4'b1010) begin
      fail($sformatf("SCAN_MODE data register shifted out %b, expected 1010", data_out[3:0]));
    end

    // read every word of a written template in test mode
    for (int word = 0; word < 8; word++) begin
      read_register_expect(reg_template(3, word), 32'h0);
    end
    progress("template reads in test mode give 0");
    u_ahb.write(REG_CTRL, 32'h0);
    u_ahb.write(REG_TMPL_SEL, 32'h5);
    u_ahb.write(reg_rule(20, 0), 32'h1234_5678);
    u_ahb.write(reg_thread_en(4), 32'h0);
    for (int word = 0; word < 8; word++) begin
      u_ahb.write(reg_template(11, word), 32'h8000_0400);
    end
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    expect_configuration_unchanged(template_words);
    u_tap.load_ir(u_tap.IDCODE);
    u_tap.expect_idcode("after SCAN_MODE");
    leave_test_mode();
    expect_configuration_unchanged(template_words);
    for (int word = 0; word < 8; word++) begin
      read_register_expect(reg_template(3, word), class_words[32*word +: 32]);
    end
    progress("writes and starts ignored in test mode");
    program_workload();
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(200);
    drain();
    progress("traffic after test mode checked");

    // BIST from the TAP
    set_dispatch(1'b0);
    wait_status_idle();
    bist_window = 1;
    u_tap.request_bist();
    wait_bist_done(ahb_status);
    bist_window = 0;
    invalidate_templates();
    if (ahb_status[3:0] != 4'b1001) begin
      fail($sformatf("BIST from the TAP ended with BIST_STATUS 0x%0h, expected done and pass", ahb_status));
    end
    u_tap.read_status(status, 46);
    if (status[3:0] !== 4'b1001 || status[45:4] !== '0) begin
      fail($sformatf("MBIST_STATUS reads %b flags %h, expected done and pass", status[3:0], status[45:4]));
    end
    set_dispatch(1'b1);
    progress("BIST from the TAP passed");

    // A start requested while clk is in reset finds the sequencer in reset,
    // so no run may follow and nothing may be refused once clk leaves it.
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    u_tap.request_bist();
    repeat (4) @(posedge tck);
    @(posedge clk);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    wait_for_window_end();
    repeat (8) @(posedge tck);
    read_register_expect(REG_BIST_STATUS, 32'h0, 32'h7);
    progress("TAP start during a clk reset dropped");
  endtask

  // Return the time of the first clk edge at which BIST holds core 0's read
  // port low.
  task automatic watch_bist_start(output real start_ns);
    start_ns = -1.0;
    for (int waited = 0; waited < 400 && start_ns < 0.0; waited++) begin
      @(posedge clk);
      if (core_rd_ready[0] !== 1'b1) begin
        start_ns = $realtime;
      end
    end
    if (start_ns < 0.0) begin
      fail("core 0 read port still ready 400 cycles after a BIST start");
    end
  endtask

  // Count the runs that hold core 0's read port low.
  int bist_runs_seen = 0;
  bit bist_counting = 1'b0;

  task automatic count_bist_runs();
    bit ready_before;
    ready_before = 1'b1;
    while (bist_counting) begin
      @(posedge clk);
      if (core_rd_ready[0] !== 1'b1 && ready_before) begin
        bist_runs_seen++;
      end
      ready_before = core_rd_ready[0] === 1'b1;
    end
  endtask

  function automatic real next_hclk_edge(input real earliest);
    return hclk_phase_ns + 1.0 + 2.0 * $ceil((earliest - hclk_phase_ns - 1.0) / 2.0);
  endfunction

  // Start BIST from AHB and the TAP with the TAP's update edge placed so
  // that both starts would hold the core ports low from the same cycle,
  // going by the single starts. The bench cannot see where the two starts
  // meet, and hclk drifts against clk, so up to two cycles either side are
  // tried as well. Every pair must give exactly one passing run, and at
  // least one pair must give it with no start refused.
  task automatic paired_starts(input real aligned_ns);
    logic [31:0] status;
    int shifts [5];
    bit unrefused;
    string outcome;
    shifts = '{0, 1, -1, 2, -2};
    unrefused = 1'b0;
    for (int trial = 0; trial < 5 && !unrefused; trial++) begin
      real offset_ns;
      real address_at;
      offset_ns = aligned_ns + real'(shifts[trial]) * period_ns;
      wait_status_idle();
      u_tap.begin_bist_request();

      // The update edge can come no sooner than 30 ns from Exit1-DR.
      address_at = next_hclk_edge(($realtime + 30.0 - offset_ns > $realtime + 4.0) ?
                                  $realtime + 30.0 - offset_ns : $realtime + 4.0);
      bist_runs_seen = 0;
      bist_counting = 1'b1;
      fork
        count_bist_runs();
      join_none
      fork
        begin
          #(address_at - 2.5 - $realtime);
          u_ahb.write(REG_BIST_CTRL, 32'h1);
        end
        u_tap.end_bist_request(address_at + offset_ns);
      join
      if (u_ahb.address_ns < address_at - 0.01 || u_ahb.address_ns > address_at + 0.01) begin
        fail($sformatf("bench error: AHB address phase at %0.3f ns, planned %0.3f ns", u_ahb.address_ns, address_at));
      end
      wait_bist_done(status);
      wait_cycles(60);
      bist_counting = 1'b0;
      if (status[3:0] != 4'b1001 && status[3:0] != 4'b1101) begin
        fail($sformatf("BIST_STATUS 0x%0h after starts from AHB and the TAP, expected done and pass", status));
      end
      if (bist_runs_seen != 1) begin
        fail($sformatf("starts from AHB and the TAP %0d cycles apart gave %0d runs", shifts[trial], bist_runs_seen));
      end
      unrefused = !status[2];
      outcome = unrefused ? "no start refused" : "one start refused";
      progress($sformatf("TAP update moved by %0d cycles: one run, %s", shifts[trial], outcome));
      read_register_expect(REG_BIST_STATUS, 32'h1, 32'h3);
      u_ahb.write(REG_BIST_STATUS, 32'h4);
    end
    if (!unrefused) begin
      fail("one of the starts from AHB and the TAP was refused at each of five alignments around the same cycle");
    end
  endtask

  // BIST from AHB
  task automatic test_bist();
    real start_ns;
    real ahb_latency;
    real tap_latency;
    logic [31:0] status;
    int core;
    int thread;
    int kept_core;
    int kept_thread;
    logic [23:0] handle;

    late_read_percent = 25;

    // refused during traffic
    program_workload();
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(200);
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    read_register_expect(REG_BIST_STATUS, 32'h4, 32'h7);
    u_ahb.write(REG_BIST_STATUS, 32'h4);
    read_register_expect(REG_BIST_STATUS, 32'h0, 32'h7);
    u_tap.request_bist();
    read_register_expect(REG_BIST_STATUS, 32'h4, 32'h7);
    u_ahb.write(REG_BIST_STATUS, 32'h4);
    wait_cycles(100);
    drain();
    progress("starts during traffic refused");

    // a run with one thread holding an edited packet, and a second start
    set_core_mode(MODE_HOLD);
    dispatch_header(KIND_IPV4_TCP, kept_core, kept_thread, handle);
    send_edit(kept_core, kept_thread, 30, 6);
    read_all(kept_core, kept_thread);
    set_dispatch(1'b0);
    wait_status_idle();
    bist_window = 1;
    fork
      watch_bist_start(start_ns);
      u_ahb.write(REG_BIST_CTRL, 32'h1);
    join
    ahb_latency = start_ns - u_ahb.address_ns;
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    read_register_expect(REG_BIST_STATUS, 32'h6, 32'h6);
    read_register_expect(REG_STATUS, 32'h4, 32'h4);
    wait_bist_done(status);
    bist_window = 0;
    invalidate_templates();
    forget_lines();
    if (status[3:0] != 4'b1101) begin
      fail($sformatf("BIST_STATUS 0x%0h after a run with a second start, expected done, refused and pass", status));
    end
    read_register_expect(REG_BIST_FAIL_LO, 32'h0);
    read_register_expect(REG_BIST_FAIL_HI, 32'h0);
    u_ahb.write(REG_BIST_STATUS, 32'h4);
    read_register_expect(REG_BIST_STATUS, 32'h9, 32'hF);
    progress("BIST passed on all macros");

    // the kept thread reads its packet without the edit
    read_all(kept_core, kept_thread);
    release_thread(kept_core, kept_thread);
    progress("thread kept through BIST reads its unedited packet");

    // starts from AHB and the TAP in the same cycle
    wait_status_idle();
    bist_window = 1;
    u_tap.begin_bist_request();
    fork
      watch_bist_start(start_ns);
      u_tap.end_bist_request();
    join
    tap_latency = start_ns - u_tap.update_ns;
    wait_bist_done(status);
    if (status[3:0] != 4'b1001) begin
      fail($sformatf("BIST_STATUS 0x%0h after a start from the TAP, expected done and pass", status));
    end
    progress($sformatf("BIST starts %0.2f ns after the AHB address phase and %0.2f ns after the TAP update",
                       ahb_latency, tap_latency));
    paired_starts(ahb_latency - tap_latency);
    bist_window = 0;
    forget_lines();

    // templates are invalid until written again
    set_dispatch(1'b1);
    set_core_mode(MODE_HOLD);
    dispatch_header(KIND_VLAN_IPV4_UDP, core, thread, handle);
    wait_cycles(60);
    if (thread_fetched[core][thread] != 0) begin
      fail("a dispatch after BIST fetched lines before its template was written again");
    end
    push_read(core, 16 * thread + 5);
    wait_reads(core);
    release_thread(core, thread);
    program_workload();
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(200);
    progress("traffic after BIST checked");
  endtask

  // BIST with a stuck bit in every macro of one partition
  task automatic test_bist_fault();
    string selected;
    int part;
    int stuck_addr;
    logic [31:0] status;
    logic [63:0] expected_flags;
    logic [63:0] flags;
    logic [297:0] tap_status;

    selected = "";
    stuck_addr = 0;
    void'($value$plusargs("stuck_macro=%s", selected));
    void'($value$plusargs("stuck_addr=%d", stuck_addr));
    // The memory model matches the text without case or punctuation, so
    // g_part[2].u_cluster is written gpart2ucluster.
    part = -1;
    for (int index = 0; index + 5 < selected.len(); index++) begin
      if (selected.substr(index, index + 4).tolower() == "gpart" &&
          selected.getc(index + 5) >= "0" && selected.getc(index + 5) <= "5") begin
        part = selected.getc(index + 5) - "0";
      end
    end
    if (part < 0) begin
      fail("+stuck_macro must name one partition, for example gpart2ucluster");
      return;
    end
    expected_flags = '0;
    for (int macro = 0; macro < 7; macro++) begin
      expected_flags[7 * part + macro] = 1'b1;
    end

    // start from the TAP
    set_dispatch(1'b0);
    wait_status_idle();
    bist_window = 1;
    u_tap.request_bist();
    wait_bist_done(status);
    bist_window = 0;
    if (status[3:0] != 4'b0001) begin
      fail($sformatf("BIST_STATUS 0x%0h with a stuck bit, expected done without pass", status));
    end

    // flags and addresses on AHB
    u_ahb.read(REG_BIST_FAIL_LO, flags[31:0]);
    u_ahb.read(REG_BIST_FAIL_HI, flags[63:32]);
    if (flags[41:0] != expected_flags[41:0] || flags[63:42] != 0) begin
      fail($sformatf("BIST fail flags 0x%011h, expected 0x%011h", flags[41:0], expected_flags[41:0]));
    end
    for (int macro = 7 * part; macro < 7 * part + 7; macro++) begin
      read_register_expect(reg_bist_addr(macro), 32'(stuck_addr));
    end
    progress("fail flags and addresses read on AHB");

    // the same on the TAP
    u_tap.read_status(tap_status, 46 + 6 * (7 * part + 7));
    if (tap_status[3:0] !== 4'b0001 || tap_status[45:4] !== expected_flags[41:0]) begin
      fail($sformatf("MBIST_STATUS reads %b flags 0x%011h, expected 0001 and 0x%011h", tap_status[3:0],
                     tap_status[45:4], expected_flags[41:0]));
    end
    for (int macro = 7 * part; macro < 7 * part + 7; macro++) begin
      if (tap_status[46 + 6 * macro +: 6] !== 6'(stuck_addr)) begin
        fail($sformatf("MBIST_STATUS gives macro %0d first failing address %0d, expected %0d", macro,
                       tap_status[46 + 6 * macro +: 6], stuck_addr));
      end
    end
    add_figure("bist_failing_macros", $sformatf("%0d", count_ones(flags)));
    progress("fail flags and addresses read on the TAP");
  endtask

  // clk resets that meet a register transfer
  task automatic ctrl_access(input bit write_flag, output logic [31:0] data);
    if (write_flag) begin
      u_ahb.write(REG_CTRL, 32'h0);
    end else begin
      u_ahb.read(REG_CTRL, data);
    end
  endtask

  // Wait for the address phase of the next transfer, then for the given
  // clk edge after it, and a little more, since rst_n falls between edges.
  task automatic wait_after_address(input int edge_count);
    wait (ahb_hsel === 1'b1);
    @(posedge hclk);
    repeat (edge_count + 1) @(posedge clk);
    #(period_ns * 0.37);
  endtask

  // Find the clk edge after the address phase at which the transfer has
  // first ended
  task automatic measure_ctrl_access(input bit write_flag, output int end_edge);
    logic [31:0] data;
    end_edge = -1;
    fork
      ctrl_access(write_flag, data);
      begin
        wait_after_address(0);
        for (int edge_count = 0; end_edge < 0 && edge_count < 200; edge_count++) begin
          if (ahb_hreadyout === 1'b1) begin
            end_edge = edge_count;
          end
          @(posedge clk);
          #(period_ns * 0.37);
        end
      end
    join
  endtask

  // Drop rst_n for two cycles at each clk edge from the address phase of a
  // CTRL transfer to two after the transfer has ended, so that the last
  // falls come after the register block has acknowledged. A transfer still
  // waiting when rst_n falls must wait until the clk domain is out of reset,
  // two clk edges after rst_n rises, and then write CTRL or read its reset
  // value.
  task automatic sweep_ctrl_reset(input bit write_flag);
    string kind;
    int end_edge;
    int falls;
    int hits;

    kind = write_flag ? "write" : "read";
    if (!write_flag) begin
      u_ahb.write(REG_CTRL, 32'h0);
    end
    measure_ctrl_access(write_flag, end_edge);
    if (end_edge < 0) begin
      fail($sformatf("bench error: CTRL %s not ended", kind));
      return;
    end
    falls = 0;
    hits = 0;
    for (int edge_count = 0; edge_count <= end_edge + 2; edge_count++) begin
      logic [31:0] data;
      logic [31:0] expected_data;
      bit waiting;
      real fall_ns;
      real up_ns;
      real end_ns;

      // A read must find CTRL apart from its reset value
      if (!write_flag) begin
        u_ahb.write(REG_CTRL, 32'h0);
      end
      fork
        ctrl_access(write_flag, data);
        begin
          wait_after_address(edge_count);
          waiting = ahb_hreadyout === 1'b0;
          hits += int'(waiting);
          fall_ns = $realtime;
          rst_n = 1'b0;
          fork
            begin
              wait_cycles(2);
              #(period_ns * 0.21);
              rst_n = 1'b1;
              repeat (2) @(posedge clk);
              up_ns = $realtime;
            end
            begin
              wait (ahb_hreadyout === 1'b1 || !u_ahb.busy);
              end_ns = $realtime;
            end
          join
        end
      join
      falls++;

      // check at the ports
      if (write_flag) begin
        u_ahb.read(REG_CTRL, data);
      end
      expected_data = (waiting == write_flag) ? 32'h0 : 32'h1;
      if (waiting && end_ns < up_ns) begin
        fail($sformatf("CTRL %s met rst_n %0d clk edges after its address phase and ended %0.2f ns later, %0.2f ns %s",
                       kind, edge_count, end_ns - fall_ns, up_ns - end_ns, "before the clk domain left reset"));
      end
      if (data != expected_data) begin
        fail($sformatf("CTRL %s %s rst_n fell %0d clk edges after its address phase: CTRL read 0x%08h, expected 0x%08h",
                       kind, waiting ? "waiting when" : "ended before", edge_count, data, expected_data));
      end

      // let the bench check the core ports after the reset
      while (high_now <= QUIET_MAX + 2) begin
        @(posedge clk);
      end
    end
    progress($sformatf("CTRL %s ended at clk edge %0d; rst_n fell at %0d edges, %0d of them while it waited",
                       kind, end_edge, falls, hits));
    if (hits < end_edge) begin
      fail($sformatf("only %0d falls of rst_n came while the CTRL %s waited, expected %0d", hits, kind, end_edge));
    end
  endtask

  // clk reset in mid-traffic
  task automatic test_reset_clk();
    logic [31:0] data;
    int after;
    bit ahb_done;

    late_read_percent = 25;
    program_workload();
    u_ahb.write(REG_TMPL_SEL, 32'h3);
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(500);
    while (u_memory.busy_banks() < 6) begin
      @(posedge clk);
    end
    progress($sformatf("rst_n pulsed with %0d banks holding requests", u_memory.busy_banks()));

    // pulse rst_n between edges, with an AHB access waiting on it
    #(period_ns * 0.37);
    rst_n = 1'b0;
    ahb_done = 0;
    fork
      begin
        wait_cycles(3);
        u_ahb.write(reg_rule(3, 0), 32'hCAFE_F00D);
        u_ahb.read(REG_TMPL_SEL, data);
        ahb_done = 1;
      end
    join_none
    wait_cycles(16);
    #(period_ns * 0.21);
    rst_n = 1'b1;

    // The core ports' probes are checked on the way.
    wait_cycles(QUIET_MAX + 2);
    after = first_header_after_reset - reset_rise_cycle;
    if (first_header_after_reset < 0 || after > QUIET_MAX) begin
      fail($sformatf("no header accepted in the %0d cycles after rst_n rose", QUIET_MAX));
    end
    add_figure("first_header_after_rise", $sformatf("%0d", after));
    while (!ahb_done) begin
      @(posedge clk);
    end
    if (data != 32'h0) begin
      fail($sformatf("TMPL_SEL read during the clk reset returned 0x%08h, expected the reset value", data));
    end
    read_register_expect(reg_rule(3, 0), 32'hCAFE_F00D);
    progress("accesses after the reset checked");

    // traffic with invalid templates, then with the templates written again
    wait_cycles(300);
    drain();
    program_workload();
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(600);
    progress("traffic after the reset checked");

    // clk reset after the register block acknowledged a transfer
    drain();
    sweep_ctrl_reset(1'b1);
    sweep_ctrl_reset(1'b0);
  endtask

  // hresetn in mid-transfer
  task automatic test_reset_hclk();
    logic [31:0] data;
    int accepted_before;
    bit write_started;

    late_read_percent = 25;
    program_workload();
    u_ahb.write(reg_rule(10, 0), 32'h1234_5678);
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(300);

    // reset the bus while a write waits in its data phase
    write_started = 0;
    fork
      begin
        write_started = 1;
        u_ahb.write(reg_rule(10, 0), 32'h5A5A_A5A5);
      end
    join_none
    while (!(u_ahb.busy && ahb_hsel === 1'b0 && ahb_hreadyout === 1'b0)) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    #0.7;
    hresetn = 1'b0;
    accepted_before = int'(headers_accepted);
    repeat (4) @(posedge hclk);
    while (u_ahb.busy) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    #(u_ahb.DRIVE_DELAY);
    hresetn = 1'b1;
    u_ahb.read_now(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID read started in the first cycle after hresetn rose gave 0x%08h after %0d wait states", data,
                     u_ahb.list_waits[0]));
    end
    if (int'(headers_accepted) == accepted_before) begin
      fail("no header accepted while hresetn was low");
    end
    u_ahb.read(reg_rule(10, 0), data);
    if (data != 32'h1234_5678 && data != 32'h5A5A_A5A5) begin
      fail($sformatf("write cut by hresetn left 0x%08h", data));
    end
    add_figure("write_cut_by_reset_done", (data == 32'h5A5A_A5A5) ? "1" : "0");
    progress("accesses after the bus reset checked");
    wait_cycles(300);
  endtask

  // trst_n in mid-shift
  task automatic test_reset_tck();
    logic [511:0] data_out;
    logic [3:0] captured;
    int accepted_before;

    late_read_percent = 25;
    program_workload();
    set_core_mode(MODE_WORKLOAD);
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(100);

    // in an instruction scan, with traffic
    accepted_before = int'(headers_accepted);
    u_tap.shift_ir(u_tap.SCAN_MODE, captured, 2);
    pulse_trst();
    u_tap.expect_idcode("in the first cycle after trst_n");
    progress("trst_n in an instruction scan checked");

    // in a data scan, with traffic
    u_tap.load_ir(u_tap.MBIST_STATUS);
    u_tap.shift_dr(298, '0, data_out, 30);
    pulse_trst();
    u_tap.expect_idcode("in the first cycle after trst_n");
    if (int'(headers_accepted) == accepted_before) begin
      fail("no header accepted while the TAP was reset");
    end
    progress("trst_n in a data scan checked");

    // in test mode, which the reset ends, so that traffic runs again
    drain();
    enter_test_mode();
    u_tap.shift_dr(40, '0, data_out, 20);
    pulse_trst();
    u_tap.expect_idcode("in the first cycle after trst_n");
    leave_test_mode();
    header_mode = HEADERS_WORKLOAD;
    wait_cycles(200);
    u_ahb.write(reg_rule(12, 0), 32'h0BAD_CAFE);
    read_register_expect(reg_rule(12, 0), 32'h0BAD_CAFE);
    progress("traffic and configuration writes after test mode checked");
  endtask

  // Pulse trst_n in the low phase of tck. TMS is already low when trst_n
  // rises, so the first rising edge after the reset moves the TAP to
  // Run-Test/Idle.
  task automatic pulse_trst();
    @(negedge tck);
    #3.0;
    trst_n = 1'b0;
    @(negedge tck);
    u_tap.set_tms(1'b0);
    #3.0;
    trst_n = 1'b1;
  endtask
