// Crossbar unit test

`timescale 1ns/1ps

module top_xbar_tb;
  import pfe_pkg::*;

  localparam int SPINE_DELAY = 3;
  localparam int CONSUME_DELAY = 4;
  localparam int SLOTS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quiet;

  logic [PARTS-1:0]            in_valid = '0;
  logic [PARTS*ADDR_W-1:0]     in_addr = '0;
  logic [PARTS*TAG_W-1:0]      in_tag = '0;
  logic [PARTS*BANK_W-1:0]     in_bank = '0;
  logic [PARTS*BANKS-1:0]      credit_pulse;
  logic [BANKS-1:0]            bank_release;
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
    .bank_release   (bank_release),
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
    .bank_release   (bank_release),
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

  // Partition models
  int               load_permille = 0;
  int               queue_credit [PARTS][BANKS];
  bit               outstanding [PARTS][1 << TAG_W];
  logic [ADDR_W-1:0] tag_addr [PARTS][1 << TAG_W];
  int               issue_time [PARTS][1 << TAG_W];
  int               next_tag [PARTS];
  logic [ADDR_W-1:0] backlog [PARTS][$];
  int               pulse_time [PARTS][BANKS][$];
  int               consume_time [PARTS][$];
  int               held_lines [PARTS];

  // Bank models, one return slot per cycle within the latency bounds
  bit               slot_used [BANKS][SLOTS];
  logic [BANK_TAG_W-1:0] slot_tag [BANKS][SLOTS];
  logic [ADDR_W-1:0] slot_addr [BANKS][SLOTS];
  int               bank_outstanding [BANKS];

  int latency_limit = 12;
  int cycles = 0;
  int errors = 0;
  int issued = 0;
  int returned = 0;
  int bank_requests = 0;
  int latency_sum = 0;
  int latency_max = 0;
  int window_cycles = 0;
  bit counting = 1'b0;
  bit check_quiet = 1'b0;
  int quiet_cycles_seen = 0;

  task automatic reset_models();
    for (int part = 0; part < PARTS; part++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_credit[part][bank] = VOQ_DEPTH;
        pulse_time[part][bank].delete();
      end
      for (int tag = 0; tag < (1 << TAG_W); tag++) begin
        outstanding[part][tag] = 1'b0;
      end
      backlog[part].delete();
      consume_time[part].delete();
      held_lines[part] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_outstanding[bank] = 0;
    end
  endtask

  // Sample the engine's outputs
  always @(posedge clk) begin
    cycles++;
    if (counting) begin
      window_cycles++;
    end

    // Record each bank request and schedule its return
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && bank_req_valid[bank]) begin
        logic [ADDR_W-1:0] addr;
        logic [BANK_TAG_W-1:0] tag;
        int latency;
        int slot;
        addr = bank_req_addr[bank*ADDR_W +: ADDR_W];
        tag = bank_req_tag[bank*BANK_TAG_W +: BANK_TAG_W];
        if (check_quiet) begin
          $display("ERROR cycle %0d: bank %0d request in the quiet window", cycles, bank);
          errors++;
        end
        if (bank_of(addr) != BANK_W'(bank)) begin
          $display("ERROR cycle %0d: line %h sent to bank %0d", cycles, addr, bank);
          errors++;
        end
        bank_outstanding[bank]++;
        if (bank_outstanding[bank] > BANK_CREDITS) begin
          $display("ERROR cycle %0d: bank %0d has %0d requests outstanding", cycles, bank, bank_outstanding[bank]);
          errors++;
        end
        if (counting) begin
          bank_requests++;
        end
        latency = $urandom_range(2, latency_limit);
        slot = -1;
        for (int step = latency; step <= latency_limit && slot < 0; step++) begin
          if (!slot_used[bank][(cycles + step) % SLOTS]) slot = (cycles + step) % SLOTS;
        end
        for (int step = 2; step < latency && slot < 0; step++) begin
          if (!slot_used[bank][(cycles + step) % SLOTS]) slot = (cycles + step) % SLOTS;
        end
        if (slot < 0) begin
          $display("ERROR cycle %0d: bank model out of return slots", cycles);
          errors++;
        end else begin
          slot_used[bank][slot] = 1'b1;
          slot_tag[bank][slot] = tag;
          slot_addr[bank][slot] = addr;
        end
      end
    end

    // Returns at the partition ports
    for (int part = 0; part < PARTS; part++) begin
      if (rst_n && out_valid[part]) begin
        logic [TAG_W-1:0] tag;
        tag = out_tag[part*TAG_W +: TAG_W];
        if (check_quiet || !outstanding[part][tag]) begin
          $display("ERROR cycle %0d: partition %0d got tag %h that it is not waiting for", cycles, part, tag);
          errors++;
        end else if (out_data[part*LINE_W +: LINE_W] !== line_data(tag_addr[part][tag])) begin
          $display("ERROR cycle %0d: partition %0d tag %h has wrong data", cycles, part, tag);
          errors++;
        end
        outstanding[part][tag] = 1'b0;
        held_lines[part]++;
        if (held_lines[part] > RET_CREDITS) begin
          $display("ERROR cycle %0d: partition %0d holds %0d lines", cycles, part, held_lines[part]);
          errors++;
        end
        consume_time[part].push_back(cycles + CONSUME_DELAY);
        latency_sum += cycles - issue_time[part][tag];
        if (cycles - issue_time[part][tag] > latency_max) begin
          latency_max = cycles - issue_time[part][tag];
        end
        returned++;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rst_n && credit_pulse[part*BANKS + bank]) begin
          pulse_time[part][bank].push_back(cycles + SPINE_DELAY);
        end
      end
    end
  end

  // Drive the engine's inputs on the falling edge
  always @(negedge clk) begin
    in_valid = '0;
    credit_return = '0;
    bank_ret_valid = '0;

    // Banks return whatever is due, reset or not
    for (int bank = 0; bank < BANKS; bank++) begin
      int slot;
      slot = cycles % SLOTS;
      if (slot_used[bank][slot]) begin
        bank_ret_valid[bank] = 1'b1;
        bank_ret_tag[bank*BANK_TAG_W +: BANK_TAG_W] = slot_tag[bank][slot];
        bank_ret_data[bank*LINE_W +: LINE_W] = line_data(slot_addr[bank][slot]);
        slot_used[bank][slot] = 1'b0;
        bank_outstanding[bank]--;
      end
    end

    if (rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        // Queue credits come back over the spine
        for (int bank = 0; bank < BANKS; bank++) begin
          while (pulse_time[part][bank].size() != 0 && pulse_time[part][bank][0] <= cycles) begin
            void'(pulse_time[part][bank].pop_front());
            queue_credit[part][bank]++;
            if (queue_credit[part][bank] > VOQ_DEPTH) begin
              $display("ERROR cycle %0d: partition %0d bank %0d queue credit above depth", cycles, part, bank);
              errors++;
            end
          end
        end

        // Consumed lines give back a return credit, one per cycle
        if (consume_time[part].size() != 0 && consume_time[part][0] <= cycles) begin
          void'(consume_time[part].pop_front());
          held_lines[part]--;
          credit_return[part] = 1'b1;
        end

        // Offer new lines at the set load, send one that has a queue credit
        if ($urandom_range(0, 999) < load_permille && backlog[part].size() < 16) begin
          backlog[part].push_back(ADDR_W'({$urandom, $urandom}));
        end
        foreach (backlog[part][index]) begin
          logic [BANK_W-1:0] bank;
          bank = bank_of(backlog[part][index]);
          if (queue_credit[part][bank] > 0 && !outstanding[part][next_tag[part]]) begin
            in_valid[part] = 1'b1;
            in_addr[part*ADDR_W +: ADDR_W] = backlog[part][index];
            in_tag[part*TAG_W +: TAG_W] = TAG_W'(next_tag[part]);
            in_bank[part*BANK_W +: BANK_W] = bank;
            outstanding[part][next_tag[part]] = 1'b1;
            tag_addr[part][next_tag[part]] = backlog[part][index];
            issue_time[part][next_tag[part]] = cycles;
            next_tag[part] = (next_tag[part] + 1) % (1 << TAG_W);
            queue_credit[part][bank]--;
            backlog[part].delete(index);
            issued++;
            break;
          end
        end
      end
    end
  end

  task automatic run_load(input string name, input int permille, input int length);
    int start_issued;
    $display("xbar: %s, offered %0d per mille per partition", name, permille);
    load_permille = permille;
    repeat (200) @(negedge clk);
    start_issued = issued;
    bank_requests = 0;
    window_cycles = 0;
    latency_sum = 0;
    latency_max = 0;
    returned = 0;
    counting = 1'b1;
    repeat (length) @(negedge clk);
    counting = 1'b0;
    $display("xbar: %s: bank load %0d per mille, %0d requests per partition per 1000 cycles",
             name, 1000 * bank_requests / (window_cycles * BANKS),
             1000 * (issued - start_issued) / (window_cycles * PARTS));
    $display("xbar: %s: mean return latency %0d cycles, worst %0d", name,
             returned != 0 ? latency_sum / returned : 0, latency_max);
  endtask

  task automatic drain(input string name);
    int waited;
    load_permille = 0;
    waited = 0;
    while (waited < 2000) begin
      bit busy;
      busy = 1'b0;
      for (int part = 0; part < PARTS; part++) begin
        busy = busy || backlog[part].size() != 0 || held_lines[part] != 0;
        for (int tag = 0; tag < (1 << TAG_W); tag++) begin
          busy = busy || outstanding[part][tag];
        end
      end
      if (!busy && req_empty && ret_empty) break;
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    if (!req_empty || !ret_empty) begin
      $display("ERROR %s: crossbars not empty after draining", name);
      errors++;
    end else begin
      $display("xbar: %s: drained, every line returned", name);
    end
  endtask

  initial begin
    if ($value$plusargs("latency=%d", latency_limit)) begin
      $display("xbar: bank latency 2 to %0d cycles", latency_limit);
    end
    reset_models();
    for (int part = 0; part < PARTS; part++) begin
      next_tag[part] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (!quiet);

    run_load("planned load", 667, 6000);
    drain("planned load");

    run_load("saturation", 1000, 6000);

    $display("xbar: clk reset in mid-traffic");
    @(negedge clk);
    rst_n = 1'b0;
    reset_models();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_quiet = 1'b1;
    quiet_cycles_seen = 0;
    while (quiet) begin
      @(negedge clk);
      quiet_cycles_seen++;
    end
    check_quiet = 1'b0;
    if (quiet_cycles_seen != QUIET_CYCLES) begin
      $display("ERROR quiet window of %0d cycles", quiet_cycles_seen);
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

    run_load("planned load after reset", 667, 3000);
    drain("after reset");

    if (errors != 0) begin
      $fatal(1, "xbar: FAIL, %0d errors", errors);
    end
    $display("xbar: PASS, %0d lines", issued);
    $finish;
  end

endmodule
