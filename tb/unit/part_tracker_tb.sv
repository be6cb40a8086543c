// Tracker slot rules

`timescale 1ns / 1ps

module part_tracker_tb;

  import pfe_pkg::*;
  import pfe_cluster_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Keep the bank inputs idle unless a step drives them
  logic                                  issue_valid = 1'b0;
  logic [THREAD_W-1:0]                   issue_thread = '0;
  logic [SLOT_W-1:0]                     issue_slot = '0;
  logic                                  ret_valid = 1'b0;
  logic [THREAD_W-1:0]                   ret_thread = '0;
  logic [SLOT_W-1:0]                     ret_slot = '0;
  logic                                  ret_gen = 1'b0;
  logic                                  squash_valid = 1'b0;
  logic [THREAD_W-1:0]                   squash_thread = '0;
  logic [SLOT_W-1:0]                     squash_first = '0;
  logic                                  align_valid = 1'b0;
  logic [THREAD_W-1:0]                   align_thread = '0;
  logic [SLOT_W-1:0]                     align_slot = '0;
  logic                                  release_valid = 1'b0;
  logic [THREAD_W-1:0]                   release_thread = '0;
  logic                                  dispatch_valid = 1'b0;
  logic [THREAD_W-1:0]                   dispatch_thread = '0;
  logic [THREAD_W-1:0]                   demand_thread = '0;
  logic [SLOT_W-1:0]                     demand_slot = '0;
  logic [THREAD_W-1:0]                   lookup_thread = '0;
  logic [SLOT_W-1:0]                     lookup_slot = '0;

  logic                                  lookup_readable;
  logic [MISS_ENTRIES-1:0]               wake_readable;
  logic [MISS_ENTRIES-1:0]               wake_fetchable;
  logic                                  demand_fetchable;
  logic                                  demand_gen;
  logic [1:0]                            expand_fetchable;
  logic [1:0]                            expand_wait;
  logic [1:0]                            expand_gen;
  logic [ADDR_W-1:0]                     handle;
  logic                                  ret_live;
  logic [REC_W-1:0]                      record;
  logic                                  record_active;
  logic [ADDR_W-1:0]                     record_handle;
  logic [THREAD_SPACE-1:0]               thread_clean;
  logic                                  busy;

  pfe_tracker_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (1'b0),
    .lookup_thread    (THREAD_SPACE'(1) << lookup_thread),
    .lookup_slot      (SLOTS'(1) << lookup_slot),
    .lookup_readable  (lookup_readable),
    .wake_thread      ('0),
    .wake_slot        ('0),
    .wake_readable    (wake_readable),
    .wake_fetchable   (wake_fetchable),
    .demand_thread    (THREAD_SPACE'(1) << demand_thread),
    .demand_slot      (SLOTS'(1) << demand_slot),
    .demand_fetchable (demand_fetchable),
    .demand_gen       (demand_gen),
    .expand_thread    ({2{THREAD_SPACE'(1) << demand_thread}}),
    .expand_slot      ({2{SLOTS'(1) << demand_slot}}),
    .expand_fetchable (expand_fetchable),
    .expand_wait      (expand_wait),
    .expand_gen       (expand_gen),
    .handle_thread    (THREAD_SPACE'(1)),
    .handle           (handle),
    .handle_upper     (),
    .issue_valid      (issue_valid),
    .issue_thread     (THREAD_SPACE'(1) << issue_thread),
    .issue_slot       (SLOTS'(1) << issue_slot),
    .ret_valid        (ret_valid),
    .ret_thread       (THREAD_SPACE'(1) << ret_thread),
    .ret_slot         (SLOTS'(1) << ret_slot),
    .ret_gen          (ret_gen),
    .ret_live         (ret_live),
    .hold             ('0),
    .squash_valid     (squash_valid),
    .squash_thread    (THREAD_SPACE'(1) << squash_thread),
    .squash_slots     (SLOTS'({SLOTS{1'b1}} << squash_first)),
    .squash_record    ('0),
    .align_valid      (align_valid),
    .align_thread     (THREAD_SPACE'(1) << align_thread),
    .align_slot       (SLOTS'(1) << align_slot),
    .release_valid    (release_valid),
    .release_thread   (THREAD_SPACE'(1) << release_thread),
    .dispatch_valid   (dispatch_valid),
    .dispatch_thread  (THREAD_SPACE'(1) << dispatch_thread),
    .dispatch_handle  (24'h000100),
    .dispatch_upper   ('0),
    .record_thread    (THREAD_SPACE'(1)),
    .record           (record),
    .record_active    (record_active),
    .record_handle    (record_handle),
    .thread_clean     (thread_clean),
    .busy             (busy)
  );

  int errors = 0;

  task automatic step();
    @(negedge clk);
    issue_valid = 1'b0;
    ret_valid = 1'b0;
    squash_valid = 1'b0;
    align_valid = 1'b0;
    release_valid = 1'b0;
    dispatch_valid = 1'b0;
  endtask

  task automatic expect_slot(input string label, input int thread, input int slot,
                             input logic [1:0] state, input bit gen, input bit stale);
    logic [1:0] seen_state;
    bit         seen_gen;
    bit         seen_stale;
    seen_state = dut.state[thread][slot];
    seen_gen = dut.gen[thread][slot];
    seen_stale = dut.stale[thread][slot];
    if (seen_state !== state || seen_gen !== gen || seen_stale !== stale) begin
      $display("ERROR %s: slot %0d of thread %0d is state %0d gen %0d stale %0d, expected %0d %0d %0d",
               label, slot, thread, seen_state, seen_gen, seen_stale, state, gen, stale);
      errors++;
    end else begin
      $display("ok    %s", label);
    end
  endtask

  task automatic issue(input int thread, input int slot);
    issue_valid = 1'b1;
    issue_thread = THREAD_W'(thread);
    issue_slot = SLOT_W'(slot);
  endtask

  task automatic give_return(input int thread, input int slot, input bit gen);
    ret_valid = 1'b1;
    ret_thread = THREAD_W'(thread);
    ret_slot = SLOT_W'(slot);
    ret_gen = gen;
  endtask

  task automatic squash(input int thread, input int first);
    squash_valid = 1'b1;
    squash_thread = THREAD_W'(thread);
    squash_first = SLOT_W'(first);
  endtask

  task automatic release_of(input int thread);
    release_valid = 1'b1;
    release_thread = THREAD_W'(thread);
  endtask

  task automatic dispatch(input int thread);
    dispatch_valid = 1'b1;
    dispatch_thread = THREAD_W'(thread);
  endtask

  initial begin
    step();
    step();
    rst_n = 1'b1;
    step();
    dispatch(1);
    step();

    // Squash repeatedly, which bumps the generation once per request in flight
    issue(1, 2);
    step();
    expect_slot("fetch issued", 1, 2, SLOT_FLIGHT, 0, 0);
    squash(1, 0);
    step();
    expect_slot("first squash bumps", 1, 2, SLOT_REBUILD, 1, 1);
    squash(1, 1);
    step();
    expect_slot("second squash leaves the generation", 1, 2, SLOT_REBUILD, 1, 1);
    align_valid = 1'b1;
    align_thread = 3'd1;
    align_slot = 3'd2;
    step();
    expect_slot("rebuilt line valid", 1, 2, SLOT_VALID, 1, 1);
    squash(1, 2);
    step();
    expect_slot("squash of a valid slot", 1, 2, SLOT_REBUILD, 1, 1);
    release_of(1);
    step();
    expect_slot("release leaves the generation", 1, 2, SLOT_EMPTY, 1, 1);
    if (thread_clean[1]) begin
      $display("ERROR thread clean with a stale line in flight");
      errors++;
    end

    // Wait for the stale line before a fetch of the empty slot
    dispatch(1);
    step();
    demand_thread = 3'd1;
    demand_slot = 3'd2;
    #0.1;
    if (demand_fetchable || !expand_wait[0]) begin
      $display("ERROR fetch allowed while a stale line is in flight");
      errors++;
    end else begin
      $display("ok    fetch waits for the stale line");
    end
    give_return(1, 2, 0);
    step();
    expect_slot("stale return dropped", 1, 2, SLOT_EMPTY, 1, 0);
    #0.1;
    if (!demand_fetchable || demand_gen !== 1'b1) begin
      $display("ERROR fetch not allowed after the stale line");
      errors++;
    end
    issue(1, 2);
    step();
    give_return(1, 2, 1);
    #0.1;
    if (!ret_live) begin
      $display("ERROR live return not seen");
      errors++;
    end
    step();
    expect_slot("live return valid", 1, 2, SLOT_VALID, 1, 0);

    // Forward a return in the lookup's cycle
    issue(1, 4);
    step();
    lookup_thread = 3'd1;
    lookup_slot = 3'd4;
    #0.1;
    if (lookup_readable) begin
      $display("ERROR slot in flight readable");
      errors++;
    end
    give_return(1, 4, 0);
    #0.1;
    if (!lookup_readable) begin
      $display("ERROR same-cycle return not forwarded");
      errors++;
    end else begin
      $display("ok    same-cycle return forwarded");
    end
    step();

    // Supersede a fetch that reaches the tracker after a release
    issue(1, 6);
    release_of(1);
    step();
    expect_slot("fetch and release together", 1, 6, SLOT_EMPTY, 1, 1);
    issue(1, 7);
    step();
    expect_slot("fetch of a released thread", 1, 7, SLOT_EMPTY, 1, 1);

    // Meet a live return with a squash
    dispatch(2);
    step();
    issue(2, 5);
    step();
    give_return(2, 5, 0);
    squash(2, 4);
    step();
    expect_slot("return and squash together", 2, 5, SLOT_REBUILD, 0, 0);

    if (errors == 0) begin
      $display("PASS part_tracker_tb");
    end else begin
      $display("FAIL part_tracker_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
