// Crossbar unit test

`timescale 1ns/1ps

module top_xbar_tb;
  import pfe_pkg::*;

  localparam int COLUMNS = 3;
  localparam int SLOTS = 32;
  localparam int WHEEL = 64;
  localparam int BACKLOG_LIMIT = 32;
  localparam int WRITE_QUEUE_DEPTH = 2;

  // Planned offer: two lines every three cycles per partition
  localparam int PLANNED_PERMILLE = 667;
  localparam int TEMPLATE_LINES = 4;

  // Grant, issue register, bank port register, pin register, store choice,
  // release register
  localparam int GRANT_TO_PORT = 2;
  localparam int BANK_LOOP_FIXED = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quiet;

  logic [PARTS-1:0]            in_valid = '0;
  logic [PARTS*ADDR_W-1:0]     in_addr = '0;
  logic [PARTS*TAG_W-1:0]      in_tag = '0;
  logic [PARTS*BANK_W-1:0]     in_bank = '0;
  logic [PARTS*BANKS-1:0]      credit_pulse;
  logic [BANKS-1:0]            store_release;
  logic [BANKS-1:0]            ideal_release = '0;
  logic [BANKS-1:0]            bank_req_valid;
  logic [BANKS*ADDR_W-1:0]     bank_req_addr;
  logic [BANKS*BANK_TAG_W-1:0] bank_req_tag;
  logic [BANKS-1:0]            bank_ret_valid = '0;
  logic [BANKS*BANK_TAG_W-1:0] bank_ret_tag = '0;
  logic [BANKS*LINE_W-1:0]     bank_ret_data = '0;
  logic [PARTS-1:0]            out_valid;
  logic [PARTS*TAG_W-1:0]      out_tag;
  logic [PARTS*LINE_W-1:0]     out_data;
  logic [PARTS-1:0]            credit_return = '0;
  logic                        req_empty;
  logic                        ret_empty;

  pfe_quiet_window u_quiet (
    .clk   (clk),
    .rst_n (rst_n),
    .quiet (quiet)
  );

  pfe_req_xbar u_req (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .quiet          (quiet),
    .in_valid       (in_valid),
    .in_addr        (in_addr),
    .in_tag         (in_tag),
    .in_bank        (in_bank),
    .credit_pulse   (credit_pulse),
    .bank_release   (ideal_return ? ideal_release : store_release),
    .bank_req_valid (bank_req_valid),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .empty          (req_empty)
  );

  pfe_ret_xbar u_ret (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .quiet          (quiet),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_tag   (bank_ret_tag),
    .bank_ret_data  (bank_ret_data),
    .bank_release   (store_release),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .out_data       (out_data),
    .credit_return  (credit_return),
    .empty          (ret_empty)
  );

  always #1 clk = !clk;

  function automatic logic [LINE_W-1:0] line_data(input logic [ADDR_W-1:0] addr);
    logic [LINE_W-1:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = {8'(word), addr} ^ 32'h5A5A_0000;
    end
    return data;
  endfunction

  // Spine stages between a partition's column and the east end
  function automatic int stages(input int part);
    return COLUMNS - 1 - part % COLUMNS;
  endfunction

  // Test settings
  int  offer_permille = 0;
  bit  in_order = 1'b1;
  bit  cores_read = 1'b1;
  bit  ideal_return = 1'b0;
  bit  templates = 1'b0;
  int  latency_min = 2;
  int  latency_max = BANK_LATENCY_MAX;

  // Partition models. Cycle n is the time between rising edges n and n + 1,
  // and a register written at edge n shows its value in cycle n. Delays are
  // kept on wheels indexed by cycle, because the simulator mishandled some
  // methods on arrays of queues.
  int                offer_phase [PARTS];
  logic [ADDR_W-1:0] template_base [PARTS];
  int                template_line [PARTS];
  logic [ADDR_W-1:0] backlog [PARTS][BACKLOG_LIMIT];
  int                backlog_size [PARTS];
  int                dropped = 0;
  int                backlog_max = 0;
  int                queue_credit [PARTS][BANKS];
  int                queue_credit_due [PARTS][BANKS][WHEEL];
  bit                request_due [PARTS][WHEEL];
  logic [ADDR_W-1:0] request_addr [PARTS][WHEEL];
  logic [TAG_W-1:0]  request_tag [PARTS][WHEEL];
  bit                outstanding [PARTS][1 << TAG_W];
  logic [ADDR_W-1:0] tag_addr [PARTS][1 << TAG_W];
  int                issue_cycle [PARTS][1 << TAG_W];
  int                next_tag [PARTS];
  bit                arrival_due [PARTS][WHEEL];
  logic [TAG_W-1:0]  arrival_tag [PARTS][WHEEL];
  logic [TAG_W-1:0]  return_buffer [PARTS][RET_CREDITS+1];
  int                return_count [PARTS];
  int                write_queue [PARTS][CORES_PER_PART];
  bit                ready_dropped [PARTS][CORES_PER_PART];
  int                return_credit_due [PARTS][WHEEL];

  // Bank models, one return per cycle within the latency bounds
  bit                    slot_used [BANKS][SLOTS];
  logic [BANK_TAG_W-1:0] slot_tag [BANKS][SLOTS];
  logic [ADDR_W-1:0]     slot_addr [BANKS][SLOTS];
  int                    bank_outstanding [BANKS];
  bit                    release_due [BANKS][WHEEL];

  int cycle = 0;
  int errors = 0;
  int issued = 0;
  int bank_requests = 0;
  int returned = 0;
  int latency_sum = 0;
  int latency_max_seen = 0;
  int window_cycles = 0;
  bit counting = 1'b0;
  bit check_quiet = 1'b0;
  int request_cycles [$];
  int release_cycles [$];
  int voq_max = 0;
  int bank_credit_max = 0;

  task automatic reset_models();
    for (int part = 0; part < PARTS; part++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_credit[part][bank] = VOQ_DEPTH;
        for (int slot = 0; slot < WHEEL; slot++) begin
          queue_credit_due[part][bank][slot] = 0;
        end
      end
      for (int tag = 0; tag < (1 << TAG_W); tag++) begin
        outstanding[part][tag] = 1'b0;
      end
      for (int core = 0; core < CORES_PER_PART; core++) begin
        write_queue[part][core] = 0;
        ready_dropped[part][core] = 1'b0;
      end
      for (int slot = 0; slot < WHEEL; slot++) begin
        request_due[part][slot] = 1'b0;
        arrival_due[part][slot] = 1'b0;
        return_credit_due[part][slot] = 0;
      end
      backlog_size[part] = 0;
      return_count[part] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_outstanding[bank] = 0;
    end
    request_cycles.delete();
  endtask

  function automatic void add_line(input int part, input logic [ADDR_W-1:0] addr);
    backlog[part][backlog_size[part]] = addr;
    backlog_size[part]++;
  endfunction

  function automatic void remove_line(input int part, input int position);
    for (int index = position; index + 1 < backlog_size[part]; index++) begin
      backlog[part][index] = backlog[part][index+1];
    end
    backlog_size[part]--;
  endfunction

  function automatic bit models_busy();
    for (int part = 0; part < PARTS; part++) begin
      if (backlog_size[part] != 0 || return_count[part] != 0) begin
        return 1'b1;
      end
      for (int slot = 0; slot < WHEEL; slot++) begin
        if (request_due[part][slot] || arrival_due[part][slot] || return_credit_due[part][slot] != 0) begin
          return 1'b1;
        end
      end
      for (int tag = 0; tag < (1 << TAG_W); tag++) begin
        if (outstanding[part][tag]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Watch every request queue's fill
  for (genvar part = 0; part < PARTS; part++) begin : g_watch
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always @(posedge clk) begin
        if (counting && int'(u_req.g_part[part].g_bank[bank].u_voq.count) > voq_max) begin
          voq_max = int'(u_req.g_part[part].g_bank[bank].u_voq.count);
        end
      end
    end
  end

  // Bank credits held by each bank
  logic [$clog2(BANK_CREDITS+1)-1:0] bank_credit [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign bank_credit[bank] = u_req.g_output[bank].credit;
  end

  // Sample the engine's outputs of the cycle that ends at this edge
  always @(posedge clk) begin
    int now;
    now = cycle;
    cycle++;
    if (counting) begin
      window_cycles++;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (BANK_CREDITS - int'(bank_credit[bank]) > bank_credit_max) begin
          bank_credit_max = BANK_CREDITS - int'(bank_credit[bank]);
        end
      end
    end

    // Note when bank 0 may take a credit again
    if (rst_n && store_release[0]) begin
      release_cycles.push_back(now);
    end

    // Book each bank request's return
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && bank_req_valid[bank]) begin
        logic [ADDR_W-1:0] addr;
        int latency;
        int slot;
        addr = bank_req_addr[bank*ADDR_W +: ADDR_W];
        if (check_quiet) begin
          $display("ERROR cycle %0d: bank %0d request in the quiet window", now, bank);
          errors++;
        end
        if (bank_of(addr) != BANK_W'(bank)) begin
          $display("ERROR cycle %0d: line %h sent to bank %0d", now, addr, bank);
          errors++;
        end
        bank_outstanding[bank]++;
        if (bank_outstanding[bank] > BANK_CREDITS) begin
          $display("ERROR cycle %0d: bank %0d has %0d requests outstanding", now, bank, bank_outstanding[bank]);
          errors++;
        end
        if (counting) begin
          bank_requests++;
        end
        if (bank == 0) begin
          request_cycles.push_back(now);
        end
        latency = $urandom_range(latency_min, latency_max);
        slot = -1;
        for (int step = latency; step <= latency_max && slot < 0; step++) begin
          if (!slot_used[bank][(now + step) % SLOTS]) slot = (now + step) % SLOTS;
        end
        for (int step = latency_min; step < latency && slot < 0; step++) begin
          if (!slot_used[bank][(now + step) % SLOTS]) slot = (now + step) % SLOTS;
        end
        if (slot < 0) begin
          $display("ERROR cycle %0d: bank %0d model out of return slots", now, bank);
          errors++;
        end else begin
          slot_used[bank][slot] = 1'b1;
          slot_tag[bank][slot] = bank_req_tag[bank*BANK_TAG_W +: BANK_TAG_W];
          slot_addr[bank][slot] = addr;
        end
      end
    end

    for (int part = 0; part < PARTS; part++) begin
      // Returns reach the partition's buffer through the spine and its pin register
      if (rst_n && out_valid[part]) begin
        logic [TAG_W-1:0] tag;
        tag = out_tag[part*TAG_W +: TAG_W];
        if (check_quiet || !outstanding[part][tag]) begin
          $display("ERROR cycle %0d: partition %0d got tag %h that it is not waiting for", now, part, tag);
          errors++;
        end else if (out_data[part*LINE_W +: LINE_W] !== line_data(tag_addr[part][tag])) begin
          $display("ERROR cycle %0d: partition %0d tag %h has wrong data", now, part, tag);
          errors++;
        end
        outstanding[part][tag] = 1'b0;
        arrival_due[part][(now + stages(part) + 2) % WHEEL] = 1'b1;
        arrival_tag[part][(now + stages(part) + 2) % WHEEL] = tag;
        latency_sum += now - issue_cycle[part][tag];
        if (now - issue_cycle[part][tag] > latency_max_seen) begin
          latency_max_seen = now - issue_cycle[part][tag];
        end
        returned++;
      end

      // Queue credits come back over the spine and through the pin register
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rst_n && credit_pulse[part*BANKS + bank]) begin
          queue_credit_due[part][bank][(now + stages(part) + 2) % WHEEL]++;
        end
      end
    end
  end

  // Drive the engine's inputs for the cycle that starts at the last edge
  always @(negedge clk) begin
    int now;
    now = cycle;
    in_valid = '0;
    credit_return = '0;
    bank_ret_valid = '0;

    // Banks return whatever is due, reset or not. With an ideal return side
    // each line is taken at once, and its bank credit comes back as early as
    // the return store could release it.
    for (int bank = 0; bank < BANKS; bank++) begin
      int slot;
      slot = now % SLOTS;
      ideal_release[bank] = release_due[bank][now % WHEEL];
      release_due[bank][now % WHEEL] = 1'b0;
      if (slot_used[bank][slot]) begin
        if (ideal_return) begin
          logic [BANK_TAG_W-1:0] tag;
          tag = slot_tag[bank][slot];
          outstanding[tag[TAG_W +: PART_W]][tag[TAG_W-1:0]] = 1'b0;
          release_due[bank][(now + 3) % WHEEL] = 1'b1;
        end else begin
          bank_ret_valid[bank] = 1'b1;
          bank_ret_tag[bank*BANK_TAG_W +: BANK_TAG_W] = slot_tag[bank][slot];
          bank_ret_data[bank*LINE_W +: LINE_W] = line_data(slot_addr[bank][slot]);
        end
        slot_used[bank][slot] = 1'b0;
        bank_outstanding[bank]--;
      end
    end

    if (rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        // Take back queue credits
        for (int bank = 0; bank < BANKS; bank++) begin
          queue_credit[part][bank] += queue_credit_due[part][bank][now % WHEEL];
          queue_credit_due[part][bank][now % WHEEL] = 0;
          if (queue_credit[part][bank] > VOQ_DEPTH) begin
            $display("ERROR cycle %0d: partition %0d bank %0d queue credit above depth", now, part, bank);
            errors++;
          end
        end

        // Deliver requests sent earlier
        if (request_due[part][now % WHEEL]) begin
          request_due[part][now % WHEEL] = 1'b0;
          in_valid[part] = 1'b1;
          in_addr[part*ADDR_W +: ADDR_W] = request_addr[part][now % WHEEL];
          in_tag[part*TAG_W +: TAG_W] = request_tag[part][now % WHEEL];
          in_bank[part*BANK_W +: BANK_W] = bank_of(request_addr[part][now % WHEEL]);
        end

        // Offer new lines, at a steady rate or always
        offer_phase[part] += offer_permille;
        while (offer_phase[part] >= 1000) begin
          offer_phase[part] -= 1000;
          if (backlog_size[part] < BACKLOG_LIMIT && templates) begin
            if (template_line[part] == 0) begin
              template_base[part] = ADDR_W'({$urandom, $urandom});
            end
            add_line(part, template_base[part] + ADDR_W'(template_line[part]));
            template_line[part] = (template_line[part] + 1) % TEMPLATE_LINES;
          end else if (backlog_size[part] < BACKLOG_LIMIT) begin
            add_line(part, ADDR_W'({$urandom, $urandom}));
          end else if (offer_permille < 1000) begin
            dropped++;
          end
        end
        if (backlog_size[part] > backlog_max && offer_permille < 1000) begin
          backlog_max = backlog_size[part];
        end

        // Send one line, the oldest, or with backlogged queues any with a credit
        for (int index = 0; index < backlog_size[part]; index++) begin
          logic [ADDR_W-1:0] addr;
          logic [BANK_W-1:0] bank;
          addr = backlog[part][index];
          bank = bank_of(addr);
          if (queue_credit[part][bank] > 0 && !outstanding[part][next_tag[part]]) begin
            request_due[part][(now + stages(part) + 2) % WHEEL] = 1'b1;
            request_addr[part][(now + stages(part) + 2) % WHEEL] = addr;
            request_tag[part][(now + stages(part) + 2) % WHEEL] = TAG_W'(next_tag[part]);
            outstanding[part][next_tag[part]] = 1'b1;
            tag_addr[part][next_tag[part]] = addr;
            issue_cycle[part][next_tag[part]] = now;
            next_tag[part] = (next_tag[part] + 1) % (1 << TAG_W);
            queue_credit[part][bank]--;
            remove_line(part, index);
            issued++;
            break;
          end
          if (in_order) break;
        end

        // Write queues drain only when their read port drops ready, never two cycles in a row
        for (int core = 0; core < CORES_PER_PART; core++) begin
          if (write_queue[part][core] == WRITE_QUEUE_DEPTH && !ready_dropped[part][core]) begin
            write_queue[part][core]--;
            ready_dropped[part][core] = 1'b1;
          end else begin
            ready_dropped[part][core] = 1'b0;
          end
        end

        // Consume the head of the return buffer into its core's write queue
        if (arrival_due[part][now % WHEEL]) begin
          arrival_due[part][now % WHEEL] = 1'b0;
          return_buffer[part][return_count[part]] = arrival_tag[part][now % WHEEL];
          return_count[part]++;
          if (return_count[part] > RET_CREDITS) begin
            $display("ERROR cycle %0d: partition %0d holds %0d lines", now, part, return_count[part]);
            errors++;
          end
        end
        if (return_count[part] != 0) begin
          int core;
          core = int'(tag_addr[part][return_buffer[part][0]]) % CORES_PER_PART;
          if (write_queue[part][core] < WRITE_QUEUE_DEPTH || !cores_read) begin
            for (int index = 0; index + 1 < return_count[part]; index++) begin
              return_buffer[part][index] = return_buffer[part][index+1];
            end
            return_count[part]--;
            if (cores_read) begin
              write_queue[part][core]++;
            end
            return_credit_due[part][(now + stages(part) + 2) % WHEEL]++;
          end
        end
        if (return_credit_due[part][now % WHEEL] != 0) begin
          return_credit_due[part][now % WHEEL]--;
          credit_return[part] = 1'b1;
          if (return_credit_due[part][now % WHEEL] != 0) begin
            $display("ERROR cycle %0d: partition %0d returns two credits in one cycle", now, part);
            errors++;
          end
        end
      end
    end
  end

  // Carry a load and report what the banks took
  task automatic run_load(input string name, input int permille, input bit ordered, input int length,
                          input int minimum_permille);
    int start_issued;
    int load;
    $display("xbar: %s, %0d lines per 1000 cycles offered to each partition, %s",
             name, permille, ordered ? "sent in order" : "queues backlogged");
    offer_permille = permille;
    in_order = ordered;
    dropped = 0;
    backlog_max = 0;
    repeat (300) @(negedge clk);
    start_issued = issued;
    voq_max = 0;
    bank_credit_max = 0;
    bank_requests = 0;
    window_cycles = 0;
    latency_sum = 0;
    latency_max_seen = 0;
    returned = 0;
    counting = 1'b1;
    repeat (length) @(negedge clk);
    counting = 1'b0;
    load = 1000 * bank_requests / (window_cycles * BANKS);
    $display("xbar: %s: bank load %0d per mille, %0d requests per partition per 1000 cycles",
             name, load, 1000 * (issued - start_issued) / (window_cycles * PARTS));
    $display("xbar: %s: request to return at the partition port, mean %0d cycles, worst %0d", name,
             returned != 0 ? latency_sum / returned : 0, latency_max_seen);
    $display("xbar: %s: fullest request queue %0d of %0d, most bank credits in use %0d of %0d",
             name, voq_max, VOQ_DEPTH, bank_credit_max, BANK_CREDITS);
    if (permille < 1000) begin
      $display("xbar: %s: longest partition backlog %0d lines", name, backlog_max);
      if (dropped != 0 && templates) begin
        $display("ERROR %s: %0d offered lines found the backlog full", name, dropped);
        errors++;
      end else if (dropped != 0) begin
        $display("xbar: %s: %0d offered lines found the backlog full", name, dropped);
      end
    end
    if (load < minimum_permille) begin
      $display("ERROR %s: bank load %0d per mille, below %0d", name, load, minimum_permille);
      errors++;
    end
  endtask

  task automatic drain(input string name);
    int waited;
    offer_permille = 0;
    waited = 0;
    while (waited < 2000) begin
      if (!models_busy() && req_empty && ret_empty) break;
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    if (!req_empty || !ret_empty || models_busy()) begin
      $display("ERROR %s: crossbars not empty after draining", name);
      errors++;
    end else begin
      $display("xbar: %s: drained, every line returned", name);
    end
  endtask

  // Measure the bank credit loop with one bank and a fixed latency. A credit
  // taken by the grant before the first request can be taken again in the
  // cycle in which the return store releases it.
  task automatic credit_loop(input int latency);
    int granted;
    int loop;
    latency_min = latency;
    latency_max = latency;
    request_cycles.delete();
    release_cycles.delete();
    @(negedge clk);
    for (int part = 0; part < PARTS; part++) begin
      for (int line = 0; line < 3; line++) begin
        logic [ADDR_W-1:0] addr;
        addr = ADDR_W'({$urandom, $urandom});
        addr[2:0] = addr[2:0] ^ bank_of(addr);
        add_line(part, addr);
      end
    end
    drain($sformatf("credit loop at latency %0d", latency));
    if (request_cycles.size() != 3 * PARTS || release_cycles.size() != 3 * PARTS) begin
      $display("ERROR credit loop: %0d requests and %0d releases at bank 0", request_cycles.size(),
               release_cycles.size());
      errors++;
    end else begin
      granted = request_cycles[0] - GRANT_TO_PORT;
      loop = release_cycles[0] - granted;
      $display("xbar: bank credit loop at latency %0d: %0d cycles, k = %0d", latency, loop, loop - latency);
      if (loop - latency != BANK_LOOP_FIXED) begin
        $display("ERROR credit loop: %0d + L, expected %0d + L", loop - latency, BANK_LOOP_FIXED);
        errors++;
      end
      for (int index = BANK_CREDITS; index < 3 * PARTS; index++) begin
        if (request_cycles[index] - GRANT_TO_PORT > release_cycles[index-BANK_CREDITS]
            && request_cycles[index] > request_cycles[index-1] + 1) begin
          $display("ERROR credit loop: grant %0d waited past its credit", index);
          errors++;
        end
      end
    end
    latency_min = 2;
    latency_max = BANK_LATENCY_MAX;
  endtask

  initial begin
    reset_models();
    for (int part = 0; part < PARTS; part++) begin
      next_tag[part] = 0;
      offer_phase[part] = $urandom_range(0, 999);
      template_line[part] = 0;
    end
    $display("xbar: bank latency %0d to %0d cycles, %0d bank credits, %0d return credits, %0d-entry queues",
             latency_min, latency_max, BANK_CREDITS, RET_CREDITS, VOQ_DEPTH);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (!quiet);

    credit_loop(2);
    credit_loop(5);
    credit_loop(BANK_LATENCY_MAX);

    // Offer the planned load as the expanders do, in four-line templates of
    // consecutive lines. With every line on a random bank the in-order sender
    // runs only a few percent above the planned load, and at that margin an
    // unthrottled source can overflow any backlog, where the dispatcher would
    // hold headers back. That case only reports its overflows.
    templates = 1'b1;
    run_load("planned load", PLANNED_PERMILLE, 1'b1, 20000, 495);
    drain("planned load");
    templates = 1'b0;
    run_load("planned load on random lines", PLANNED_PERMILLE, 1'b1, 20000, 495);
    drain("planned load on random lines");

    // Saturation of both crossbars together, which the return side limits,
    // then of the request allocator alone behind an ideal return side
    run_load("saturation", 1000, 1'b0, 10000, 530);
    run_load("saturation in order", 1000, 1'b1, 10000, 500);
    drain("saturation");

    ideal_return = 1'b1;
    run_load("allocator saturation", 1000, 1'b0, 10000, 650);
    drain("allocator saturation");
    ideal_return = 1'b0;

    $display("xbar: clk reset in mid-traffic");
    @(negedge clk);
    rst_n = 1'b0;
    reset_models();
    offer_permille = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_quiet = 1'b1;
    window_cycles = 0;
    while (quiet) begin
      @(negedge clk);
      window_cycles++;
    end
    check_quiet = 1'b0;
    if (window_cycles != QUIET_CYCLES) begin
      $display("ERROR quiet window of %0d cycles", window_cycles);
      errors++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_used[bank][slot]) begin
          $display("ERROR bank %0d still has a return due after the quiet window", bank);
          errors++;
        end
      end
    end

    templates = 1'b1;
    run_load("planned load after reset", PLANNED_PERMILLE, 1'b1, 5000, 495);
    drain("after reset");

    if (errors != 0) begin
      $fatal(1, "xbar: FAIL, %0d errors", errors);
    end
    $display("xbar: PASS, %0d lines", issued);
    $finish;
  end

endmodule
