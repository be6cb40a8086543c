// Core, header and scoreboard models of the testbench

  // Return the configuration model to its reset values.
  function automatic void reset_configuration();
    for (int index = 0; index < 64; index++) begin
      rules[index] = '0;
      templates[index] = '0;
      template_valid[index] = 1'b0;
    end
    for (int core = 0; core < core_total; core++) begin
      for (int thread = 0; thread < 8; thread++) begin
        thread_enable[core][thread] = thread < THREADS;
      end
    end
    dispatch_enable = 1'b1;
  endfunction

  // Forget every transfer in flight, as a clk reset does.
  function automatic void reset_bench_state();
    expected.delete();
    dispatch_core.delete();
    dispatch_thread.delete();
    for (int core = 0; core < core_total; core++) begin
      read_head[core] = 0;
      read_count[core] = 0;
      release_head[core] = 0;
      release_count[core] = 0;
      tag_busy[core] = '0;
      tag_pointer[core] = 0;
      present_thread[core] = 0;
      present_addr[core] = 0;
      present_tag[core] = 0;
      present_cycle[core] = 0;
      present_flags[core] = 0;
      ready_low[core] = 1'b0;
      outstanding[core] = 0;
      for (int suspect = 0; suspect < SUSPECTS; suspect++) begin
        suspect_valid[core][suspect] = 1'b0;
      end
      edit_thread[core] = 0;
      edit_offset[core] = 0;
      edit_delta[core] = 0;
      edit_request[core] = 1'b0;
      for (int tag = 0; tag < READ_TAGS; tag++) begin
        dropped_accept[core][tag] = read_valid[core][tag] ? read_accept[core][tag] : -1;
        read_valid[core][tag] = 1'b0;
        read_thread[core][tag] = 0;
        read_addr[core][tag] = 0;
        read_accept[core][tag] = 0;
        read_present[core][tag] = 0;
        read_hit[core][tag] = 1'b0;
        read_flags[core][tag] = 0;
        read_edits[core][tag] = 0;
        read_releases[core][tag] = 0;
        read_expected[core][tag] = '0;
      end
      for (int thread = 0; thread < 8; thread++) begin
        clear_thread(core, thread);
      end
    end
    threads_held = 0;
  endfunction

  function automatic void clear_thread(input int core, input int thread);
    if (thread_busy[core][thread]) begin
      threads_held--;
    end
    thread_busy[core][thread] = 1'b0;
    thread_handle[core][thread] = '0;
    thread_class[core][thread] = '0;
    thread_edit[core][thread] = NO_EDIT;
    thread_edits[core][thread] = 0;
    thread_epoch[core][thread] = cycle;
    thread_template[core][thread] = '0;
    thread_demand[core][thread] = '0;
    thread_fetched[core][thread] = '0;
    thread_read_at[core][thread] = -1;
    thread_reads[core][thread] = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      line_cycle[core][thread][slot] = -1;
    end
  endfunction

  // per-core rings
  function automatic void push_read(input int core, input int entry);
    if (read_count[core] == RING) begin
      fail($sformatf("bench error: core %0d read ring full", core));
      return;
    end
    read_ring[core][(read_head[core] + read_count[core]) % RING] = entry;
    read_count[core]++;
  endfunction

  function automatic int pop_read(input int core);
    int entry;
    entry = read_ring[core][read_head[core]];
    read_head[core] = (read_head[core] + 1) % RING;
    read_count[core]--;
    return entry;
  endfunction

  function automatic void push_release(input int core, input int thread);
    if (release_count[core] == 16) begin
      fail($sformatf("bench error: core %0d release ring full", core));
      return;
    end
    release_ring[core][(release_head[core] + release_count[core]) % 16] = thread;
    release_count[core]++;
  endfunction

  function automatic int pop_release(input int core);
    int thread;
    thread = release_ring[core][release_head[core]];
    release_head[core] = (release_head[core] + 1) % 16;
    release_count[core]--;
    return thread;
  endfunction

  function automatic logic [5:0] classify(input logic [39:0] key);
    for (int rule = 0; rule < 64; rule++) begin
      if (rules[rule].valid && ((key ^ rules[rule].value) & rules[rule].mask) == 0) begin
        return rules[rule].class_id;
      end
    end
    return 6'd0;
  endfunction

  // header contents
  localparam int KIND_IPV4_TCP = 0;
  localparam int KIND_VLAN_IPV4_UDP = 1;
  localparam int KIND_IPV6_UDP = 2;
  localparam int KIND_MPLS_IPV4_TCP = 3;
  localparam int KIND_OTHER = 4;
  localparam int KIND_QINQ_IPV6_TCP = 5;
  localparam int KINDS = 6;

  function automatic logic [511:0] make_header(input int kind);
    logic [7:0] bytes [64];
    int position;
    for (int index = 0; index < 64; index++) begin
      bytes[index] = 8'(random_word());
    end
    position = 12;

    // tags and EtherType
    if (kind == KIND_VLAN_IPV4_UDP) begin
      {bytes[12], bytes[13]} = 16'h8100;
      position = 16;
    end else if (kind == KIND_QINQ_IPV6_TCP) begin
      {bytes[12], bytes[13]} = 16'h88A8;
      {bytes[16], bytes[17]} = 16'h8100;
      position = 20;
    end
    case (kind)
      KIND_IPV6_UDP, KIND_QINQ_IPV6_TCP: {bytes[position], bytes[position+1]} = 16'h86DD;
      KIND_MPLS_IPV4_TCP: {bytes[position], bytes[position+1]} = 16'h8847;
      KIND_OTHER: {bytes[position], bytes[position+1]} = 16'h0806;
      default: {bytes[position], bytes[position+1]} = 16'h0800;
    endcase
    position += 2;

    // two MPLS labels, the second at the bottom
    if (kind == KIND_MPLS_IPV4_TCP) begin
      bytes[position+2][0] = 1'b0;
      bytes[position+6][0] = 1'b1;
      position += 8;
    end

    // IP header
    case (kind)
      KIND_IPV4_TCP, KIND_MPLS_IPV4_TCP: begin
        bytes[position] = 8'h45;
        bytes[position+6] = 8'h40;
        bytes[position+7] = 8'h00;
        bytes[position+9] = 8'd6;
      end
      KIND_VLAN_IPV4_UDP: begin
        bytes[position] = 8'h46;
        bytes[position+6] = 8'h00;
        bytes[position+7] = 8'h00;
        bytes[position+9] = 8'd17;
      end
      KIND_IPV6_UDP: begin
        bytes[position][7:4] = 4'd6;
        bytes[position+6] = 8'd17;
      end
      KIND_QINQ_IPV6_TCP: begin
        bytes[position][7:4] = 4'd6;
        bytes[position+6] = 8'd6;
      end
      default: begin
      end
    endcase
    return {<<8{bytes}};
  endfunction

  // Give a handle that no header in flight has.
  function automatic logic [23:0] next_handle();
    logic [23:0] handle;
    do begin
      handle_counter++;
      if (header_mode == HEADERS_ALIGNED) begin
        // packet buffers 2 KB apart, each on a 256-byte boundary
        handle = aligned_base + 24'(64 * (handle_counter % 4096));
      end else begin
        handle = 24'(random_word());
      end
    end while (expected.exists(int'(handle)));
    return handle;
  endfunction

  // Queue a header. expect_word carries {valid, class, l2, l3, l4} when the
  // expected parse comes from a vector file, else 0.
  function automatic void queue_header(input logic [511:0] data, input logic [23:0] handle,
                                       input logic [13:0] length, input logic [31:0] expect_word = '0);
    header_queue.push_back(data);
    handle_queue.push_back(handle);
    length_queue.push_back(length);
    expect_queue.push_back(expect_word);
  endfunction

  // header port
  task automatic monitor_header();
    if (hdr_valid && hdr_ready === 1'b1) begin
      parse_result_t parse;
      dispatch_t entry;
      int handle;
      handle = int'(hdr_handle);
      parse = parse_header(hdr_data);
      if (port_checks && no_transfer) begin
        fail($sformatf("header accepted %s", reset_phase()));
      end
      if (port_checks && !dispatch_enable) begin
        fail($sformatf("header 0x%06h accepted while dispatch_enable is 0", handle));
      end
      entry.length = hdr_length;
      entry.sequence_number = int'(headers_accepted);
      entry.accept_cycle = cycle;
      if (presented_expect[31]) begin
        entry.class_id = presented_expect[29:24];
        entry.l2 = presented_expect[23:16];
        entry.l3 = presented_expect[15:8];
        entry.l4 = presented_expect[7:0];
      end else begin
        entry.class_id = classify(parse.key);
        entry.l2 = parse.l2;
        entry.l3 = parse.l3;
        entry.l4 = parse.l4;
      end
      if (expected.exists(handle)) begin
        fail($sformatf("bench error: handle 0x%06h offered twice", handle));
      end
      expected[handle] = entry;
      headers_accepted++;
      if (first_header_after_reset < 0) begin
        first_header_after_reset = cycle;
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_headers++;
      end
      hdr_valid <= 1'b0;
      gap_count = header_gap;
      if (gap_count > 0) begin
        return;
      end
    end else if (hdr_valid) begin
      return;
    end else if (gap_count > 0) begin
      gap_count--;
      return;
    end

    // offer the next header
    if (header_queue.size() == 0 && header_mode != HEADERS_NONE) begin
      queue_header(make_header(random_below(KINDS)), next_handle(), 14'(random_range(64, 1518)));
    end
    if (header_queue.size() != 0) begin
      hdr_valid <= 1'b1;
      hdr_data <= header_queue.pop_front();
      hdr_handle <= handle_queue.pop_front();
      hdr_length <= length_queue.pop_front();
      presented_expect = expect_queue.pop_front();
    end
  endtask

  // dispatch notices
  task automatic monitor_dispatch(input int core);
    int thread;
    int handle;
    dispatch_t entry;
    logic [5:0] class_id;
    logic [7:0] l2;
    logic [7:0] l3;
    logic [7:0] l4;
    thread = int'(core_ds_thread[3*core +: 3]);
    handle = int'(core_ds_handle[24*core +: 24]);
    class_id = core_ds_class[6*core +: 6];
    l2 = core_ds_l2[8*core +: 8];
    l3 = core_ds_l3[8*core +: 8];
    l4 = core_ds_l4[8*core +: 8];
    if (core_draining) begin
      outputs_in_reset++;
      return;
    end
    if (no_transfer) begin
      fail($sformatf("core %0d dispatch notice %s", core, reset_phase()));
      return;
    end
    if ($isunknown({core_ds_thread[3*core +: 3], core_ds_handle[24*core +: 24], core_ds_length[14*core +: 14],
                    class_id, l2, l3, l4})) begin
      fail($sformatf("core %0d dispatch notice has unknown fields", core));
      return;
    end
    if (!expected.exists(handle)) begin
      fail($sformatf("core %0d dispatch notice for handle 0x%06h, which was not accepted or was already dispatched",
                     core, handle));
      return;
    end
    entry = expected[handle];
    expected.delete(handle);
    if (core_ds_length[14*core +: 14] != entry.length || class_id != entry.class_id ||
        l2 != entry.l2 || l3 != entry.l3 || l4 != entry.l4) begin
      fail($sformatf("core %0d handle 0x%06h: length %0d class %0d l2 %0d l3 %0d l4 %0d, expected %0d %0d %0d %0d %0d",
                     core, handle, core_ds_length[14*core +: 14], class_id, l2, l3, l4,
                     entry.length, entry.class_id, entry.l2, entry.l3, entry.l4));
    end
    if (entry.sequence_number < last_sequence[core]) begin
      fail($sformatf("core %0d dispatch notices out of acceptance order", core));
    end
    last_sequence[core] = entry.sequence_number;
    if (thread >= THREADS || !thread_enable[core][thread]) begin
      fail($sformatf("core %0d thread %0d dispatched but not enabled", core, thread));
    end
    if (thread_busy[core][thread]) begin
      fail($sformatf("core %0d thread %0d dispatched before the core released it", core, thread));
    end
    dispatch_core[handle] = core;
    dispatch_thread[handle] = thread;
    if (core == trace_core) begin
      $display("trace %0d: core %0d dispatch thread %0d handle 0x%06h class %0d", cycle, core, thread, handle, class_id);
    end
    sequence_core[entry.sequence_number] = core;
    sequence_thread[entry.sequence_number] = thread;
    note_in_flight(core / 6, entry.accept_cycle);

    // start the thread's packet
    thread_busy[core][thread] = 1'b1;
    threads_held++;
    thread_handle[core][thread] = 24'(handle);
    thread_class[core][thread] = class_id;
    thread_edit[core][thread] = NO_EDIT;
    thread_edits[core][thread] = 0;
    thread_template[core][thread] = template_valid[class_id] ?
        template_slots(templates[class_id], l2, l3, l4) : 8'h00;
    template_lines += count_ones(64'(thread_template[core][thread]));
    thread_demand[core][thread] = '0;
    thread_fetched[core][thread] = '0;
    thread_reads[core][thread] = 0;
    thread_read_at[core][thread] = -1;
    case (core_mode[core])
      MODE_WORKLOAD: begin
        thread_read_at[core][thread] = cycle + random_range(10, 40);
        if (late_read_percent > 0 && random_below(100) < late_read_percent) begin
          thread_read_at[core][thread] += HIT_AGE;
        end
      end
      MODE_RELEASE: push_release(core, thread);
      default: begin
      end
    endcase
  endtask

  // Queue the workload's reads of a thread: both halves of every template
  // line, plus extra_reads random words, in random order.
  function automatic void start_workload_reads(input int core, input int thread);
    int words [$];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (thread_template[core][thread][slot]) begin
        words.push_back(2 * slot);
        words.push_back(2 * slot + 1);
      end
    end
    for (int extra = 0; extra < extra_reads || words.size() == 0; extra++) begin
      words.push_back(random_below(WORDS));
    end
    words.shuffle();
    foreach (words[index]) begin
      push_read(core, 16 * thread + words[index]);
    end
    if (core == trace_core) begin
      $display("trace %0d: core %0d thread %0d reads %p", cycle, core, thread, words);
    end
    thread_reads[core][thread] += words.size();
  endfunction

  // Count the returns over the last HIT_AGE cycles, then settle the load of
  // the lines that arrived HIT_AGE - 1 cycles ago.
  function automatic void track_load();
    int returns;
    returns = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      returns += int'(bank_ret_valid[bank] === 1'b1);
    end
    load_total -= load_ring[cycle % HIT_AGE];
    load_ring[cycle % HIT_AGE] = returns;
    load_total += returns;
    while (arrival_count != 0 && arrival_cycle[arrival_head] + HIT_AGE - 1 <= cycle) begin
      int core;
      int thread;
      int slot;
      core = arrival_line[arrival_head] / 64;
      thread = (arrival_line[arrival_head] / 8) % 8;
      slot = arrival_line[arrival_head] % 8;
      if (line_cycle[core][thread][slot] == arrival_cycle[arrival_head]) begin
        line_load_ok[core][thread][slot] = load_total <= PLANNED_LOAD;
      end
      arrival_head = (arrival_head + 1) % ARRIVALS;
      arrival_count--;
    end
  endfunction

  function automatic void note_arrival(input int core, input int thread, input int slot);
    line_cycle[core][thread][slot] = cycle;
    line_load_ok[core][thread][slot] = 1'b0;
    if (arrival_count == ARRIVALS) begin
      fail("bench error: arrival ring full");
      return;
    end
    arrival_line[(arrival_head + arrival_count) % ARRIVALS] = 64 * core + 8 * thread + slot;
    arrival_cycle[(arrival_head + arrival_count) % ARRIVALS] = cycle;
    arrival_count++;
  endfunction

  // bank requests and returns
  task automatic monitor_banks();
    track_load();
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [14:0] tag;
      int core;
      int thread;
      int index;

      // Requests stop 3 cycles into a reset. Those before then may carry
      // any tag, since they come from the state that the reset clears.
      if (port_checks && bank_req_valid[bank] === 1'b1 && no_request) begin
        fail($sformatf("bank %0d request %s", bank, reset_phase()));
      end
      if (port_checks && rst_n && bank_req_valid[bank] === 1'b1) begin
        tag = bank_req_tag[15*bank +: 15];
        core = 6 * int'(tag[14:12]) + int'(tag[10:8]);
        thread = int'(tag[7:5]);
        index = int'(tag[4:1]);
        if (tag[14:12] >= 3'd6 || tag[10:8] >= 3'd6 || (!tag[11] && index >= SLOTS)) begin
          fail($sformatf("bank %0d request tag 0x%04h names no partition, core or slot", bank, tag));
        end else if (!thread_busy[core][thread]) begin
          idle_thread_requests++;
        end else if (!tag[11]) begin
          logic [7:0] allowed;
          allowed = thread_template[core][thread] | thread_demand[core][thread] |
                    ((thread_edits[core][thread] != 0) ? 8'hFF : 8'h00);
          if (!allowed[index]) begin
            fail($sformatf("core %0d thread %0d slot %0d fetched, but class %0d names it not and the core has not read it",
                           core, thread, index, thread_class[core][thread]));
          end
          if (thread_edits[core][thread] == 0 &&
              bank_req_addr[24*bank +: 24] != thread_handle[core][thread] + 24'(index)) begin
            fail($sformatf("core %0d thread %0d slot %0d fetched line 0x%06h, expected 0x%06h", core, thread, index,
                           bank_req_addr[24*bank +: 24], thread_handle[core][thread] + 24'(index)));
          end
          thread_fetched[core][thread][index] = 1'b1;
        end else if (thread_edits[core][thread] == 0) begin
          fail($sformatf("core %0d thread %0d aligner fetch without an edit notice", core, thread));
        end
        if (core == trace_core) begin
          $display("trace %0d: core %0d request thread %0d kind %0d index %0d line 0x%06h bank %0d", cycle, core,
                   thread, tag[11], index, bank_req_addr[24*bank +: 24], bank);
        end
      end

      // note lines as they reach the design
      if (bank_ret_valid[bank]) begin
        tag = bank_ret_tag[15*bank +: 15];
        core = 6 * int'(tag[14:12]) + int'(tag[10:8]);
        thread = int'(tag[7:5]);
        index = int'(tag[4:1]);
        if (!tag[11] && tag[14:12] < 3'd6 && tag[10:8] < 3'd6 && index < SLOTS && thread_busy[core][thread] &&
            ret_issue[bank] >= thread_epoch[core][thread] &&
            (thread_edits[core][thread] != 0 || ret_addr[bank] == thread_handle[core][thread] + 24'(index))) begin
          note_arrival(core, thread, index);
        end
      end
    end
  endtask

  // read port of one core
  task automatic monitor_reads(input int core);
    bit accepted;
    int thread;
    int slot;
    int tag;

    // read data, except what leaves the partition as a reset reaches it
    if (port_checks && core_rd_rvalid[core] === 1'b1 && core_draining) begin
      outputs_in_reset++;
    end else if (port_checks && core_rd_rvalid[core] === 1'b1 && no_transfer) begin
      tag = int'(core_rd_rtag[4*core +: 4]);
      fail($sformatf("core %0d read data with tag %0d %s (%s)", core, tag, reset_phase(),
                     (dropped_accept[core][tag] < 0) ? "no read with that tag was dropped" :
                     $sformatf("accepted at cycle %0d, rst_n first seen low at cycle %0d",
                               dropped_accept[core][tag], reset_fall_cycle)));
    end else if (port_checks && core_rd_rvalid[core] === 1'b1) begin
      tag = int'(core_rd_rtag[4*core +: 4]);
      if ($isunknown(core_rd_rtag[4*core +: 4])) begin
        fail($sformatf("core %0d read data with unknown tag", core));
      end else if (!read_valid[core][tag]) begin
        fail($sformatf("core %0d read data with tag %0d, which has no read outstanding", core, tag));
      end else begin
        finish_read(core, tag);
      end
    end else if (port_checks && !exempt && core_rd_rvalid[core] !== 1'b0) begin
      fail($sformatf("core %0d core_rd_rvalid is unknown", core));
    end

    // Drop a read that the port takes as the reset reaches the partition,
    // and keep the read presented.
    accepted = core_rd_valid[core] && core_rd_ready[core] === 1'b1;
    if (accepted && port_checks && core_draining) begin
      transfers_dropped++;
      dropped_accept[core][present_tag[core]] = cycle;
      accepted = 1'b0;
    end else if (accepted && port_checks && no_transfer) begin
      fail($sformatf("core %0d read accepted %s", core, reset_phase()));
      tag_busy[core][present_tag[core]] = 1'b0;
      core_rd_valid[core] <= 1'b0;
      probe_accept_cycle[core] = cycle;
      accepted = 1'b0;
    end
    if (accepted) begin
      tag = present_tag[core];
      thread = present_thread[core];
      slot = present_addr[core] / 2;
      if (core == trace_core) begin
        $display("trace %0d: core %0d accept tag %0d thread %0d word %0d presented %0d", cycle, core, tag, thread,
                 present_addr[core], present_cycle[core]);
      end
      read_valid[core][tag] = 1'b1;
      read_thread[core][tag] = thread;
      read_addr[core][tag] = present_addr[core];
      read_accept[core][tag] = cycle;
      read_present[core][tag] = present_flags[core][1] ? cycle : present_cycle[core];
      read_flags[core][tag] = present_flags[core];
      read_edits[core][tag] = thread_edits[core][thread];
      read_releases[core][tag] = thread_releases[core][thread];
      read_age[core][tag] = present_cycle[core] - line_cycle[core][thread][slot];
      read_hit[core][tag] = !present_flags[core][0] && thread_busy[core][thread] &&
                            line_cycle[core][thread][slot] >= 0 &&
                            line_cycle[core][thread][slot] + HIT_AGE <= present_cycle[core];
      if (read_hit[core][tag] && !line_load_ok[core][thread][slot]) begin
        read_hit[core][tag] = 1'b0;
        hits_over_load++;
      end
      read_expected[core][tag] = window_word(thread_handle[core][thread], thread_edit[core][thread],
                                             present_addr[core]);
      outstanding[core]++;
      if (present_flags[core][1]) begin
        probe_accept_cycle[core] = cycle;
      end
      core_rd_valid[core] <= 1'b0;
    end

    // ready held low
    if (core_rd_ready[core] === 1'b1 && rst_n && !core_draining && ready_return[core] < 0) begin
      ready_return[core] = cycle - reset_rise_cycle;
    end
    if (core_rd_ready[core] !== 1'b1) begin
      if (port_checks && !exempt && !bist_window && ready_low[core]) begin
        note_ready_low(core);
      end
      if (port_checks && !exempt && core_rd_ready[core] !== 1'b0) begin
        fail($sformatf("core %0d core_rd_ready is unknown", core));
      end
      ready_low[core] = 1'b1;
    end else begin
      ready_low[core] = 1'b0;
    end

    // present the next read
    if ((accepted || !core_rd_valid[core]) && read_count[core] != 0 && outstanding[core] < read_limit &&
        !no_transfer) begin
      int entry;
      entry = pop_read(core);
      tag = -1;
      for (int step = 0; step < READ_TAGS && tag < 0; step++) begin
        int candidate;
        candidate = (tag_pointer[core] + step) % READ_TAGS;
        if (!tag_busy[core][candidate]) begin
          tag = candidate;
        end
      end
      tag_busy[core][tag] = 1'b1;
      tag_pointer[core] = (tag + 1) % READ_TAGS;
      present_thread[core] = (entry / 16) % 8;
      present_addr[core] = entry % 16;
      present_tag[core] = tag;
      present_cycle[core] = cycle + 1;
      present_flags[core] = entry / 128;
      thread = present_thread[core];
      thread_demand[core][thread][present_addr[core] / 2] = 1'b1;
      core_rd_valid[core] <= 1'b1;
      core_rd_thread[3*core +: 3] <= 3'(thread);
      core_rd_addr[4*core +: 4] <= 4'(present_addr[core]);
      core_rd_tag[4*core +: 4] <= 4'(tag);
    end
  endtask

  // Ready may stay low while the core's four miss entries are all taken. A
  // read accepted in the previous cycle takes one, and so does a read
  // accepted five or more cycles ago and not answered. One accepted in
  // between is counted once its answer shows that it missed.
  function automatic void note_ready_low(input int core);
    int waiting;
    logic [15:0] recent;
    waiting = 0;
    recent = '0;
    for (int tag = 0; tag < READ_TAGS; tag++) begin
      if (read_valid[core][tag]) begin
        if (cycle - read_accept[core][tag] >= HIT_ACCEPT_LATENCY || cycle - read_accept[core][tag] == 1) begin
          waiting++;
        end else begin
          recent[tag] = 1'b1;
        end
      end
    end
    if (waiting >= MISS_ENTRIES) begin
      return;
    end
    if (waiting + count_ones(64'(recent)) < MISS_ENTRIES) begin
      fail($sformatf("core %0d core_rd_ready low for two cycles in a row with %0d reads waiting", core,
                     waiting + count_ones(64'(recent))));
      return;
    end
    for (int suspect = 0; suspect < SUSPECTS; suspect++) begin
      if (!suspect_valid[core][suspect]) begin
        suspect_valid[core][suspect] = 1'b1;
        suspect_cycle[core][suspect] = cycle;
        suspect_misses[core][suspect] = waiting;
        suspect_tags[core][suspect] = recent;
        return;
      end
    end
    fail($sformatf("bench error: core %0d has too many ready-low cycles to resolve", core));
  endfunction

  function automatic void resolve_ready_low(input int core, input int tag);
    for (int suspect = 0; suspect < SUSPECTS; suspect++) begin
      if (suspect_valid[core][suspect] && suspect_tags[core][suspect][tag]) begin
        suspect_tags[core][suspect][tag] = 1'b0;
        if (cycle - read_accept[core][tag] > HIT_ACCEPT_LATENCY) begin
          suspect_misses[core][suspect]++;
        end
        if (suspect_misses[core][suspect] >= MISS_ENTRIES) begin
          suspect_valid[core][suspect] = 1'b0;
        end else if (suspect_misses[core][suspect] + count_ones(64'(suspect_tags[core][suspect])) < MISS_ENTRIES) begin
          fail($sformatf("core %0d core_rd_ready low for two cycles in a row at cycle %0d with %0d misses waiting",
                         core, suspect_cycle[core][suspect], suspect_misses[core][suspect]));
          suspect_valid[core][suspect] = 1'b0;
        end
      end
    end
  endfunction

  // Check one answered read.
  function automatic void finish_read(input int core, input int tag);
    int thread;
    int latency;
    logic [127:0] data;
    thread = read_thread[core][tag];
    data = core_rd_rdata[128*core +: 128];
    latency = cycle - read_present[core][tag];
    if (core == trace_core) begin
      $display("trace %0d: core %0d answer tag %0d thread %0d word %0d latency %0d", cycle, core, tag, thread,
               read_addr[core][tag], latency);
    end
    if (read_flags[core][tag] == 0 && read_releases[core][tag] == thread_releases[core][thread]) begin
      logic [127:0] edited;
      edited = window_word(thread_handle[core][thread], thread_edit[core][thread], read_addr[core][tag]);
      if ($isunknown(data)) begin
        fail($sformatf("core %0d thread %0d word %0d read data unknown", core, thread, read_addr[core][tag]));
      end else if (data != read_expected[core][tag] &&
                   !(read_edits[core][tag] != thread_edits[core][thread] && data == edited)) begin
        fail($sformatf("core %0d thread %0d word %0d (handle 0x%06h) read 0x%032h, expected 0x%032h",
                       core, thread, read_addr[core][tag], thread_handle[core][thread], data,
                       read_expected[core][tag]));
      end
      last_rdata[core][thread][read_addr[core][tag]] = data;
    end
    if (thread >= THREADS && latency > HIT_LATENCY) begin
      fail($sformatf("core %0d read of thread %0d, which does not exist, answered after %0d cycles", core, thread,
                     latency));
    end
    if (read_hit[core][tag]) begin
      hits_answered++;
      if (latency > hit_latency_max && read_accept[core][tag] - read_present[core][tag] <= 1) begin
        hit_latency_max = latency;
      end
      if (latency > HIT_LATENCY && read_accept[core][tag] - read_present[core][tag] <= 1) begin
        fail($sformatf("core %0d thread %0d word %0d hit (line returned %0d cycles before) answered %0d cycles after first presentation",
                       core, thread, read_addr[core][tag], read_age[core][tag], latency));
      end else if (cycle - read_accept[core][tag] != HIT_ACCEPT_LATENCY) begin
        fail($sformatf("core %0d thread %0d word %0d hit answered %0d cycles after acceptance",
                       core, thread, read_addr[core][tag], cycle - read_accept[core][tag]));
      end
    end else begin
      if (line_cycle[core][thread][read_addr[core][tag] / 2] >= read_accept[core][tag] &&
          read_flags[core][tag] == 0 && read_releases[core][tag] == thread_releases[core][thread]) begin
        int transit;
        transit = cycle - line_cycle[core][thread][read_addr[core][tag] / 2];
        if (transit < return_to_data_min) begin
          return_to_data_min = transit;
        end
        if (transit > return_to_data_max) begin
          return_to_data_max = transit;
        end
      end
    end
    resolve_ready_low(core, tag);
    if (latency > read_latency_max) begin
      read_latency_max = latency;
    end
    reads_answered++;
    read_valid[core][tag] = 1'b0;
    tag_busy[core][tag] = 1'b0;
    outstanding[core]--;
    if (read_flags[core][tag] == 0 && thread_reads[core][thread] > 0) begin
      thread_reads[core][thread]--;
      if (thread_reads[core][thread] == 0 && core_mode[core] == MODE_WORKLOAD && thread_busy[core][thread] &&
          thread_read_at[core][thread] >= 0) begin
        push_release(core, thread);
      end
    end
  endfunction

  // edit notices
  task automatic monitor_edits(input int core);
    if (core_ed_valid[core] && core_ed_ready[core] === 1'b1 && port_checks && core_draining) begin
      transfers_dropped++;
      return;
    end
    if (core_ed_valid[core] && core_ed_ready[core] === 1'b1) begin
      int thread;
      edit_record_t record;
      thread = edit_thread[core];
      core_ed_valid[core] <= 1'b0;
      edit_probe_cycle[core] = cycle;
      if (port_checks && no_transfer) begin
        fail($sformatf("core %0d edit notice accepted %s", core, reset_phase()));
        return;
      end

      // Notices for threads that do not exist are ignored.
      edits_accepted[core]++;
      if (thread >= THREADS) begin
        return;
      end
      if (compose_edit(thread_edit[core][thread], edit_offset[core], edit_delta[core], record)) begin
        thread_edit[core][thread] = record;
      end else begin
        notices_refused++;
      end
      thread_edits[core][thread]++;
      thread_epoch[core][thread] = cycle;
      for (int slot = 0; slot < SLOTS; slot++) begin
        line_cycle[core][thread][slot] = -1;
      end
    end else if (core_ed_valid[core]) begin
      return;
    end else if (port_checks && !exempt && core_ed_ready[core] !== 1'b1 && core_ed_ready[core] !== 1'b0) begin
      fail($sformatf("core %0d core_ed_ready is unknown", core));
    end

    // present a requested notice
    if (edit_request[core] && !no_transfer) begin
      edit_request[core] = 1'b0;
      edit_thread[core] = request_thread[core];
      edit_offset[core] = request_offset[core];
      edit_delta[core] = request_delta[core];
      core_ed_valid[core] <= 1'b1;
      core_ed_thread[3*core +: 3] <= 3'(request_thread[core]);
      core_ed_offset[8*core +: 8] <= 8'(request_offset[core]);
      core_ed_delta[9*core +: 9] <= 9'(request_delta[core]);
    end
  endtask

  // releases
  task automatic drive_release(input int core);
    core_rl_valid[core] <= 1'b0;
    if (release_count[core] != 0 && !no_transfer) begin
      int thread;
      thread = pop_release(core);
      if (core == trace_core) begin
        $display("trace %0d: core %0d release thread %0d", cycle, core, thread);
      end
      core_rl_valid[core] <= 1'b1;
      core_rl_thread[3*core +: 3] <= 3'(thread);
      clear_thread(core, thread);
      thread_releases[core][thread]++;
      thread_epoch[core][thread] = cycle + 1;
    end
  endtask

  // Start the queued reads of workload threads whose time has come.
  function automatic void start_due_reads(input int core);
    for (int thread = 0; thread < THREADS; thread++) begin
      if (thread_busy[core][thread] && thread_read_at[core][thread] == cycle) begin
        start_workload_reads(core, thread);
      end
    end
  endfunction

  // Say where in a clk reset a transfer took place.
  function automatic string reset_phase();
    if (!rst_n) begin
      return $sformatf("%0d cycles after rst_n fell", low_now - 1);
    end
    return $sformatf("in the quiet window, %0d cycles after rst_n rose", high_now - 1);
  endfunction

  // Present a read and, where threads are missing, an edit notice on a core
  // port from the assertion of rst_n on. Both stay presented until the port
  // accepts them after the quiet window.
  function automatic void present_probes(input int core);
    tag_busy[core][0] = 1'b1;
    tag_pointer[core] = 1;
    present_thread[core] = core % 8;
    present_addr[core] = random_below(WORDS);
    present_tag[core] = 0;
    present_cycle[core] = cycle + 1;
    present_flags[core] = FLAG_UNDEFINED + FLAG_PROBE;
    core_rd_valid[core] <= 1'b1;
    core_rd_thread[3*core +: 3] <= 3'(present_thread[core]);
    core_rd_addr[4*core +: 4] <= 4'(present_addr[core]);
    core_rd_tag[4*core +: 4] <= 4'd0;
    probe_accept_cycle[core] = -1;
    edit_probe_cycle[core] = -1;
    if (THREADS < 8) begin
      edit_thread[core] = 7;
      edit_offset[core] = 0;
      edit_delta[core] = 1;
      core_ed_valid[core] <= 1'b1;
      core_ed_thread[3*core +: 3] <= 3'd7;
      core_ed_offset[8*core +: 8] <= 8'd0;
      core_ed_delta[9*core +: 9] <= 9'd1;
    end else begin
      core_ed_valid[core] <= 1'b0;
    end
  endfunction

  // Check that every core port took its probe within QUIET_MAX cycles of
  // the release.
  function automatic void check_probes();
    for (int core = 0; core < core_total; core++) begin
      if (probe_accept_cycle[core] < 0) begin
        fail($sformatf("core %0d read port accepts nothing %0d cycles after rst_n rose", core, QUIET_MAX));
      end
      if (THREADS < 8 && edit_probe_cycle[core] < 0) begin
        fail($sformatf("core %0d edit port accepts nothing %0d cycles after rst_n rose", core, QUIET_MAX));
      end
    end
  endfunction

  // reset sequencing seen from the bench
  task automatic monitor_reset();
    if (low_now == 1) begin
      reset_bench_state();
      reset_configuration();
      core_rl_valid <= '0;
      for (int core = 0; core < core_total; core++) begin
        last_sequence[core] = -1;
        ready_return[core] = -1;
        present_probes(core);
      end
      first_header_after_reset = -1;
      reset_fall_cycle = cycle;
      checks_on = 1'b1;
    end
    if (high_now == 1) begin
      reset_rise_cycle = cycle;
    end
    if (high_now == QUIET_MAX + 2 && port_checks) begin
      check_probes();
    end
  endtask

  // control outputs known after reset
  task automatic monitor_unknown();
    if (port_checks && !exempt) begin
      if ($isunknown({hdr_ready, core_ds_valid, bank_req_valid})) begin
        fail("hdr_ready, core_ds_valid or bank_req_valid is unknown");
      end
    end
  endtask

  // Mark the steady cycles in which a header to partition part was
  // accepted and not yet notified.
  function automatic void note_in_flight(input int part, input int accept_cycle);
    if (accept_cycle >= window_end || cycle <= window_start) begin
      return;
    end
    for (int when = accept_cycle; when < cycle; when++) begin
      if (when >= window_start && when < window_end && when - window_start < WINDOW_MAX) begin
        stall_in_flight[when - window_start][part]++;
      end
    end
  endfunction

  // Count each partition's enabled threads that no core holds.
  function automatic void note_stall();
    int offset;
    offset = cycle - window_start;
    if (offset >= WINDOW_MAX) begin
      return;
    end
    window_stalled[offset] = 1'b1;
    for (int part = 0; part < PARTS; part++) begin
      stall_free[offset][part] = 0;
      for (int core = 6 * part; core < 6 * part + 6; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          stall_free[offset][part] += int'(thread_enable[core][thread] && !thread_busy[core][thread]);
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (cycle >= window_start && cycle < window_end) begin
      window_threads += longint'(threads_held);
      if (hdr_valid && hdr_ready !== 1'b1) begin
        note_stall();
        window_stalls++;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (u_memory.outstanding[bank] >= pfe_pkg::BANK_CREDITS) begin
            window_stalls_credit++;
            break;
          end
        end
      end
    end
    monitor_reset();
    monitor_unknown();
    monitor_header();
    monitor_banks();
    for (int core = 0; core < core_total; core++) begin
      if (port_checks && core_ds_valid[core] === 1'b1) begin
        monitor_dispatch(core);
      end
      monitor_edits(core);
      monitor_reads(core);
      drive_release(core);
      start_due_reads(core);
    end
  end
