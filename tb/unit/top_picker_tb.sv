// Thread picker unit test

`timescale 1ns/1ps

module top_picker_tb;
  import pfe_pkg::*;

  localparam int ALL_THREADS = CORES * 8;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      dispatch_open = 1'b0;
  logic                      hdr_valid = 1'b0;
  logic                      hdr_ready;
  logic [ALL_THREADS-1:0]    thread_enable = '1;
  logic                      pick;
  logic [PART_W-1:0]         pick_part;
  logic [CORE_W-1:0]         pick_core;
  logic [THREAD_W-1:0]       pick_thread;
  logic [PARTS-1:0]          release_valid = '0;
  logic [PARTS*CORE_W-1:0]   release_core = '0;
  logic [PARTS*THREAD_W-1:0] release_thread = '0;
  logic [PARTS-1:0]          credit_return = '0;
  logic                      credits_home;

  pfe_thread_picker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dispatch_open  (dispatch_open),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .thread_enable  (thread_enable),
    .pick           (pick),
    .pick_part      (pick_part),
    .pick_core      (pick_core),
    .pick_thread    (pick_thread),
    .release_valid  (release_valid),
    .release_core   (release_core),
    .release_thread (release_thread),
    .credit_return  (credit_return),
    .credits_home   (credits_home)
  );

  always #1 clk = !clk;

  // Reference state as the picker must see it at each pick
  bit owned [ALL_THREADS];
  bit seen_busy [ALL_THREADS];
  int credit [PARTS];
  int last_part;
  int last_core [PARTS];
  int release_delay [ALL_THREADS];
  int credit_delay [$];
  int credit_owner [$];

  int errors = 0;
  int picks = 0;
  int cycles = 0;
  int ready_cycles = 0;
  int release_rate = 0;
  int credit_latency = 12;
  int trace [$];

  function automatic int thread_index(input int part, input int core, input int thread);
    return (part * CORES_PER_PART + core) * 8 + thread;
  endfunction

  function automatic bit is_free(input int index);
    return thread_enable[index] && !seen_busy[index] && (index % 8) < THREADS;
  endfunction

  // The rotation rules, applied to the state the picker can see
  function automatic int reference_pick();
    for (int step = 1; step <= PARTS; step++) begin
      int part;
      part = (last_part + step) % PARTS;
      if (credit[part] == 0) continue;
      for (int core_step = 1; core_step <= CORES_PER_PART; core_step++) begin
        int core;
        core = (last_core[part] + core_step) % CORES_PER_PART;
        for (int thread = 0; thread < 8; thread++) begin
          if (is_free(thread_index(part, core, thread))) begin
            return thread_index(part, core, thread);
          end
        end
      end
    end
    return -1;
  endfunction

  task automatic reset_reference();
    for (int index = 0; index < ALL_THREADS; index++) begin
      owned[index] = 1'b0;
      seen_busy[index] = 1'b0;
      release_delay[index] = 0;
    end
    for (int part = 0; part < PARTS; part++) begin
      credit[part] = DSP_CREDITS;
      last_core[part] = CORES_PER_PART - 1;
    end
    last_part = PARTS - 1;
    credit_delay.delete();
    credit_owner.delete();
  endtask

  // Check each cycle, then advance the reference
  always @(posedge clk) begin
    if (rst_n) begin
      int wanted;
      cycles++;
      wanted = dispatch_open ? reference_pick() : -1;
      if (hdr_ready !== (wanted >= 0)) begin
        $display("ERROR cycle %0d: hdr_ready %b, reference %s", cycles, hdr_ready,
                 wanted >= 0 ? "has a thread" : "has none");
        errors++;
      end
      if (hdr_ready) begin
        ready_cycles++;
      end
      if (pick !== (hdr_valid && hdr_ready)) begin
        $display("ERROR cycle %0d: pick %b with valid %b ready %b", cycles, pick, hdr_valid, hdr_ready);
        errors++;
      end
      if (pick && wanted >= 0) begin
        int got;
        got = thread_index(int'(pick_part), int'(pick_core), int'(pick_thread));
        if (got != wanted) begin
          $display("ERROR cycle %0d: picked %0d/%0d/%0d, reference %0d/%0d/%0d", cycles,
                   pick_part, pick_core, pick_thread, wanted / 48, (wanted / 8) % 6, wanted % 8);
          errors++;
        end
        if (owned[got]) begin
          $display("ERROR cycle %0d: thread %0d given twice", cycles, got);
          errors++;
        end
        trace.push_back(got);
        owned[got] = 1'b1;
        seen_busy[got] = 1'b1;
        credit[got / 48]--;
        last_part = got / 48;
        last_core[got / 48] = (got / 8) % 6;
        credit_delay.push_back(cycles + credit_latency);
        credit_owner.push_back(got / 48);
        if (release_rate != 0) begin
          release_delay[got] = $urandom_range(3, release_rate);
        end
        picks++;
      end

      // Credit returns are seen one cycle on, releases two
      for (int part = 0; part < PARTS; part++) begin
        if (credit_return[part]) begin
          credit[part]++;
        end
        if (release_valid[part]) begin
          int index;
          index = thread_index(part, int'(release_core[part*CORE_W +: CORE_W]),
                               int'(release_thread[part*THREAD_W +: THREAD_W]));
          release_delay[index] = -1;
        end
      end
      for (int index = 0; index < ALL_THREADS; index++) begin
        if (release_delay[index] == -2) begin
          seen_busy[index] = 1'b0;
          release_delay[index] = 0;
        end else if (release_delay[index] == -1) begin
          release_delay[index] = -2;
        end
      end
    end
  end

  // Drive releases and credit returns on the falling edge
  always @(negedge clk) begin
    release_valid = '0;
    credit_return = '0;
    if (rst_n) begin
      if (credit_delay.size() != 0 && credit_delay[0] <= cycles) begin
        credit_return[credit_owner[0]] = 1'b1;
        void'(credit_delay.pop_front());
        void'(credit_owner.pop_front());
      end
      for (int index = 0; index < ALL_THREADS; index++) begin
        if (release_delay[index] > 0) begin
          release_delay[index]--;
          if (release_delay[index] == 0 && !release_valid[index / 48]) begin
            release_valid[index / 48] = 1'b1;
            release_core[(index / 48) * CORE_W +: CORE_W] = CORE_W'((index / 8) % 6);
            release_thread[(index / 48) * THREAD_W +: THREAD_W] = THREAD_W'(index % 8);
            owned[index] = 1'b0;
          end else if (release_delay[index] == 0) begin
            release_delay[index] = 1;
          end
        end
      end
    end
  end

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    hdr_valid = 1'b0;
    dispatch_open = 1'b0;
    thread_enable = '1;
    reset_reference();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    dispatch_open = 1'b1;
    @(negedge clk);
  endtask

  task automatic expect_trace(input string name, input int wanted []);
    if (trace.size() != wanted.size()) begin
      $display("ERROR %s: %0d picks, expected %0d", name, trace.size(), wanted.size());
      errors++;
      return;
    end
    foreach (wanted[index]) begin
      if (trace[index] != wanted[index]) begin
        $display("ERROR %s: pick %0d is thread %0d, expected %0d", name, index, trace[index], wanted[index]);
        errors++;
      end
    end
  endtask

  initial begin
    int wanted [];

    $display("picker: rotation without releases or credit returns");
    credit_latency = 1000000;
    restart();
    hdr_valid = 1'b1;
    repeat (PARTS * DSP_CREDITS + 6) @(negedge clk);
    hdr_valid = 1'b0;
    wanted = new [PARTS * DSP_CREDITS];
    for (int index = 0; index < PARTS * DSP_CREDITS; index++) begin
      wanted[index] = thread_index(index % PARTS, index / PARTS, 0);
    end
    expect_trace("rotation", wanted);
    if (hdr_ready !== 1'b0) begin
      $display("ERROR hdr_ready high with every dispatch credit spent");
      errors++;
    end

    $display("picker: lowest free thread once every core has one busy");
    trace.delete();
    credit_latency = 2;
    restart();
    hdr_valid = 1'b1;
    repeat (CORES + 6) @(negedge clk);
    hdr_valid = 1'b0;
    for (int index = 0; index < CORES + 6; index++) begin
      int part;
      int round;
      part = index % PARTS;
      round = index / PARTS;
      if (trace.size() > index && trace[index] != thread_index(part, round % 6, round / 6)) begin
        $display("ERROR pick %0d is thread %0d, expected %0d", index, trace[index],
                 thread_index(part, round % 6, round / 6));
        errors++;
      end
    end

    $display("picker: disabled threads are skipped");
    trace.delete();
    restart();
    for (int index = 0; index < ALL_THREADS; index++) begin
      if (index % 8 == 0 || (index / 8) % 6 == 1 || index / 48 == 4) begin
        thread_enable[index] = 1'b0;
      end
    end
    repeat (2) @(negedge clk);
    hdr_valid = 1'b1;
    repeat (40) @(negedge clk);
    hdr_valid = 1'b0;
    foreach (trace[index]) begin
      if (trace[index] % 8 == 0 || (trace[index] / 8) % 6 == 1 || trace[index] / 48 == 4) begin
        $display("ERROR disabled thread %0d picked", trace[index]);
        errors++;
      end
    end

    $display("picker: back-to-back picks in one partition");
    trace.delete();
    credit_latency = 2;
    restart();
    for (int index = 0; index < ALL_THREADS; index++) begin
      thread_enable[index] = index / 48 == 3;
    end
    repeat (2) @(negedge clk);
    hdr_valid = 1'b1;
    repeat (40) @(negedge clk);
    hdr_valid = 1'b0;
    if (trace.size() < 20 && trace.size() < CORES_PER_PART * THREADS) begin
      $display("ERROR %0d picks from a single partition in 40 cycles", trace.size());
      errors++;
    end

    $display("picker: full rate with releases and credit returns");
    trace.delete();
    restart();
    release_rate = 25 * THREADS;
    credit_latency = 14;
    hdr_valid = 1'b1;
    repeat (4000) @(negedge clk);
    $display("picker: %0d picks in 4000 cycles", trace.size());
    if (trace.size() < 3990) begin
      $display("ERROR sustained rate below one header per cycle");
      errors++;
    end

    $display("picker: random offers, slow releases, few threads");
    trace.delete();
    restart();
    release_rate = 400;
    credit_latency = 20;
    for (int index = 0; index < ALL_THREADS; index++) begin
      thread_enable[index] = $urandom_range(0, 3) == 0;
    end
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 6000; cycle++) begin
      hdr_valid = $urandom_range(0, 3) != 0;
      @(negedge clk);
    end
    hdr_valid = 1'b0;
    $display("picker: %0d picks in 6000 cycles", trace.size());

    $display("picker: credits come home");
    release_rate = 0;
    repeat (40) @(negedge clk);
    if (!credits_home) begin
      $display("ERROR credits not home after traffic stopped");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "picker: FAIL, %0d errors", errors);
    end
    $display("picker: PASS, %0d picks checked", picks);
    $finish;
  end

endmodule
