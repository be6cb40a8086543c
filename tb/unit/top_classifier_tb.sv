// Classifier unit test

`timescale 1ns/1ps

module top_classifier_tb;
  import pfe_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic [15:0]        in_side = '0;
  logic [KEY_W-1:0]   in_key = '0;
  logic               out_valid;
  logic [15:0]        out_side;
  logic [CLASS_W-1:0] out_class;
  logic               rule_write = 1'b0;
  logic               rule_read = 1'b0;
  logic [7:0]         rule_addr = '0;
  logic [31:0]        rule_wdata = '0;
  logic               rule_rvalid;
  logic [31:0]        rule_rdata;
  logic               active;

  pfe_classifier #(
    .SIDE_W (16)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_side     (in_side),
    .in_key      (in_key),
    .out_valid   (out_valid),
    .out_side    (out_side),
    .out_class   (out_class),
    .rule_write  (rule_write),
    .rule_read   (rule_read),
    .rule_addr   (rule_addr),
    .rule_wdata  (rule_wdata),
    .rule_rvalid (rule_rvalid),
    .rule_rdata  (rule_rdata),
    .active      (active)
  );

  always #1 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Model of the table
  typedef struct packed {
    logic               valid;
    logic [CLASS_W-1:0] class_number;
    logic [KEY_W-1:0]   mask;
    logic [KEY_W-1:0]   value;
  } rule_t;

  rule_t model [RULES];

  // Rules replaced by the latest writes, so that a key can be looked up in
  // the table before or after each write
  typedef struct packed {
    int    version;
    int    cycle;
    int    rule;
    rule_t former;
  } change_t;

  change_t journal [$];
  int      table_version = 0;

  // A key entering with a write or in the two cycles after it may see
  // either table, and a later key must see the new one. A header accepted
  // after the write's AHB response reaches the classifier later still,
  // because the response crosses a synchronizer and the header the parser.
  localparam int SETTLE = 3;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    int               first_version;
    int               last_version;
  } lookup_t;

  lookup_t expected [$];
  int      errors = 0;
  int      lookups = 0;
  int      reads = 0;
  int      writes_under_traffic = 0;

  function automatic logic [CLASS_W-1:0] lookup(input int version, input logic [KEY_W-1:0] key);
    rule_t rules [RULES];
    for (int rule = 0; rule < RULES; rule++) begin
      rules[rule] = model[rule];
    end

    // Undo the writes after the version
    for (int index = journal.size() - 1; index >= 0 && journal[index].version > version; index--) begin
      rules[journal[index].rule] = journal[index].former;
    end

    for (int rule = 0; rule < RULES; rule++) begin
      if (rules[rule].valid && ((key ^ rules[rule].value) & rules[rule].mask) == '0) begin
        return rules[rule].class_number;
      end
    end
    return '0;
  endfunction

  function automatic void note_write(input int rule, input int field, input logic [31:0] data);
    change_t change;
    table_version++;
    change.version = table_version;
    change.cycle = cycle;
    change.rule = rule;
    change.former = model[rule];
    journal.push_back(change);
    if (journal.size() > 64) begin
      void'(journal.pop_front());
    end

    case (field)
      0: model[rule].value[31:0] = data;
      1: model[rule].value[KEY_W-1:32] = data[7:0];
      2: model[rule].mask[31:0] = data;
      default: begin
        model[rule].mask[KEY_W-1:32] = data[7:0];
        model[rule].class_number = data[13:8];
        model[rule].valid = data[31];
      end
    endcase
  endfunction

  function automatic logic [31:0] model_word(input int rule, input int field);
    case (field)
      0: return model[rule].value[31:0];
      1: return {24'h0, model[rule].value[KEY_W-1:32]};
      2: return model[rule].mask[31:0];
      default: return {model[rule].valid, 17'h0, model[rule].class_number, model[rule].mask[KEY_W-1:32]};
    endcase
  endfunction

  // Stimulus changes on the falling edge, away from the gated clocks' rising edge
  task automatic write_field(input int rule, input int field, input logic [31:0] data);
    @(negedge clk);
    in_valid = 1'b0;
    rule_write = 1'b1;
    rule_addr = {6'(rule), 2'(field)};
    rule_wdata = data;
    note_write(rule, field, data);
    @(negedge clk);
    rule_write = 1'b0;
  endtask

  task automatic write_rule(input int rule, input logic [KEY_W-1:0] value, input logic [KEY_W-1:0] mask,
                            input int class_number, input bit valid);
    write_field(rule, 0, value[31:0]);
    write_field(rule, 1, {24'h0, value[39:32]});
    write_field(rule, 2, mask[31:0]);
    write_field(rule, 3, {valid, 17'h0, 6'(class_number), mask[39:32]});
  endtask

  task automatic clear_rules();
    for (int rule = 0; rule < RULES; rule++) begin
      write_rule(rule, '0, '0, 0, 1'b0);
    end
  endtask

  task automatic read_field(input int rule, input int field, output logic [31:0] data);
    int wait_cycles;
    @(negedge clk);
    in_valid = 1'b0;
    rule_read = 1'b1;
    rule_addr = {6'(rule), 2'(field)};
    @(negedge clk);
    rule_read = 1'b0;
    wait_cycles = 0;
    while (!rule_rvalid) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 10) begin
        $display("ERROR no read answer for rule %0d field %0d", rule, field);
        errors++;
        break;
      end
    end
    data = rule_rdata;
    @(negedge clk);
    if (rule_rvalid) begin
      $display("ERROR second read answer for rule %0d field %0d", rule, field);
      errors++;
    end
    reads++;
  endtask

  task automatic check_readback(input int rule);
    logic [31:0] data;
    for (int field = 0; field < 4; field++) begin
      read_field(rule, field, data);
      if (data !== model_word(rule, field)) begin
        $display("ERROR rule %0d field %0d reads %h, expected %h", rule, field, data, model_word(rule, field));
        errors++;
      end
    end
  endtask

  // Read a field back two cycles after writing it. The register block never
  // issues rule strobes in consecutive cycles, so this is the closest read
  // that can follow a write over AHB.
  task automatic write_then_read(input int rule, input int field, input logic [31:0] data);
    logic [31:0] read_data;
    write_field(rule, field, data);
    read_field(rule, field, read_data);
    if (read_data !== model_word(rule, field)) begin
      $display("ERROR rule %0d field %0d reads %h two cycles after its write, expected %h",
               rule, field, read_data, model_word(rule, field));
      errors++;
    end
  endtask

  // Queue a key with the table versions that it may see
  function automatic void expect_key(input logic [KEY_W-1:0] key, input bit settled);
    lookup_t entry;
    in_key = key;
    in_side = 16'(lookups);
    entry.key = key;
    entry.last_version = table_version;
    entry.first_version = table_version;
    if (!settled) begin
      for (int index = journal.size() - 1; index >= 0 && journal[index].cycle > cycle - SETTLE; index--) begin
        entry.first_version = journal[index].version - 1;
      end
    end
    expected.push_back(entry);
    lookups++;
  endfunction

  task automatic send_key(input logic [KEY_W-1:0] key);
    @(negedge clk);
    in_valid = 1'b1;
    expect_key(key, 1'b1);
  endtask

  // Drive one cycle of traffic, a key and perhaps a rule write
  task automatic traffic_step(input logic [KEY_W-1:0] key, input bit write, input int rule, input int field,
                              input logic [31:0] data);
    @(negedge clk);
    rule_write = write;
    if (write) begin
      rule_addr = {6'(rule), 2'(field)};
      rule_wdata = data;
      note_write(rule, field, data);
      writes_under_traffic++;
    end
    in_valid = 1'b1;
    expect_key(key, 1'b0);
  endtask

  task automatic drain();
    @(negedge clk);
    in_valid = 1'b0;
    rule_write = 1'b0;
    repeat (6) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d lookups unanswered", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Check each result against the tables the key may see
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result %0d", out_class);
        errors++;
      end else begin
        lookup_t entry;
        bit      found;
        string   classes;
        entry = expected.pop_front();
        found = 1'b0;
        classes = "";
        for (int version = entry.first_version; version <= entry.last_version; version++) begin
          logic [CLASS_W-1:0] wanted;
          wanted = lookup(version, entry.key);
          found |= out_class === wanted;
          classes = {classes, version == entry.first_version ? "" : " or ", $sformatf("%0d", wanted)};
        end
        if (!found) begin
          $display("ERROR lookup %0d of key %h gives class %0d, expected %s", out_side, entry.key, out_class,
                   classes);
          errors++;
        end
      end
    end
  end

  function automatic logic [KEY_W-1:0] field_key(input int kind, input int protocol, input int port);
    return {2'(kind), 8'h00, 6'h00, 8'(protocol), 16'(port)};
  endfunction

  function automatic logic [KEY_W-1:0] random_key_of(input rule_t rule);
    return (rule.value & rule.mask) | ({$urandom, $urandom} & ~rule.mask);
  endfunction

  // Change the class and mask_hi of a rule on every CTRL write, and its valid bit on a third of them
  function automatic logic [31:0] random_word(input int rule, input int field);
    logic [7:0] mask_hi;
    case (field)
      0: return $urandom;
      1: return $urandom;
      2: return $urandom & $urandom;
      default: begin
        do begin
          mask_hi = 8'($urandom & $urandom);
        end while (mask_hi == model[rule].mask[KEY_W-1:32]);
        return {model[rule].valid ^ ($urandom_range(0, 2) == 0), 17'($urandom),
                model[rule].class_number ^ 6'($urandom_range(1, 63)), mask_hi};
      end
    endcase
  endfunction

  initial begin
    for (int rule = 0; rule < RULES; rule++) begin
      model[rule] = '0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    $display("classifier: reset values");
    check_readback(0);
    check_readback(37);
    check_readback(63);
    send_key(field_key(1, 6, 80));
    drain();

    $display("classifier: priority of overlapping rules");
    write_rule(2, '0, '0, 11, 1'b0);
    write_rule(3, field_key(0, 6, 0), field_key(0, 255, 0), 7, 1'b1);
    write_rule(10, field_key(1, 0, 0), field_key(3, 0, 0), 5, 1'b1);
    write_rule(20, '0, '0, 9, 1'b1);
    write_rule(63, field_key(2, 17, 53), '1, 33, 1'b1);
    send_key(field_key(1, 6, 443));
    send_key(field_key(1, 17, 53));
    send_key(field_key(2, 17, 53));
    send_key(field_key(0, 0, 0));
    drain();

    $display("classifier: invalid rules never match");
    write_rule(20, '0, '0, 9, 1'b0);
    send_key(field_key(2, 17, 53));
    send_key(field_key(2, 17, 54));
    write_rule(63, field_key(2, 17, 53), '1, 33, 1'b0);
    send_key(field_key(2, 17, 53));
    drain();

    $display("classifier: read-back");
    check_readback(3);
    check_readback(10);
    check_readback(63);

    $display("classifier: random tables, back-to-back keys");
    for (int table_number = 0; table_number < 8; table_number++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        logic [KEY_W-1:0] mask;
        mask = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
        write_rule(rule, {$urandom, $urandom}, mask, $urandom_range(0, 63), $urandom_range(0, 3) != 0);
      end
      for (int key_number = 0; key_number < 200; key_number++) begin
        int rule;
        rule = $urandom_range(0, RULES - 1);
        send_key(random_key_of(model[rule]));
      end
      drain();
      check_readback($urandom_range(0, RULES - 1));
    end

    // Rule 0 matches every key with class 5. The new CTRL word keeps it
    // valid with class 40 but cares about key bits [39:32], so keys with
    // 0x80 there get class 0 from the new table and 5 from the former.
    $display("classifier: CTRL write under traffic, every phase");
    clear_rules();
    for (int phase = 0; phase < 8; phase++) begin
      write_rule(0, '0, '0, 5, 1'b1);
      for (int step = 0; step < 16; step++) begin
        logic [KEY_W-1:0] key;
        key = {step % 3 == 2 ? 8'h00 : 8'h80, 32'($urandom)};
        traffic_step(key, step == phase + 4, 0, 3, 32'h8000_28FF);
      end
      drain();
    end
    check_readback(0);
    write_rule(0, '0, '0, 5, 1'b1);
    write_then_read(0, 3, 32'h8000_28FF);

    $display("classifier: random rule writes under traffic");
    clear_rules();
    begin
      int busy_rules [8] = '{0, 1, 7, 8, 21, 38, 55, 63};
      int next_write;
      int writes = 0;
      int ctrl_writes = 0;
      int valid_flips = 0;

      // Load the busy rules
      foreach (busy_rules[index]) begin
        for (int field = 0; field < 4; field++) begin
          logic [31:0] data;
          data = random_word(busy_rules[index], field);
          write_field(busy_rules[index], field, field == 3 ? data | 32'h8000_0000 : data);
        end
      end

      // Aim keys at a busy rule, or at the latest written rule before or after its write
      next_write = 2;
      for (int step = 0; step < 3000; step++) begin
        logic [KEY_W-1:0] key;
        int               rule;
        int               field;
        logic [31:0]      data;
        case ($urandom_range(0, 2))
          0: key = random_key_of(model[busy_rules[$urandom_range(0, 7)]]);
          1: key = random_key_of(journal[$].former);
          default: key = random_key_of(model[journal[$].rule]);
        endcase

        rule = $urandom_range(0, 7) == 0 ? $urandom_range(0, RULES - 1) : busy_rules[$urandom_range(0, 7)];
        field = $urandom_range(0, 3);
        data = random_word(rule, field);
        if (step == next_write) begin
          writes++;
          ctrl_writes += int'(field == 3);
          valid_flips += int'(field == 3 && data[31] != model[rule].valid);
        end
        traffic_step(key, step == next_write, rule, field, data);
        if (step == next_write) begin
          next_write += $urandom_range(1, 5);
        end
      end
      drain();
      $display("classifier: random rule writes under traffic: %0d writes, %0d to CTRL, %0d of them flip valid",
               writes, ctrl_writes, valid_flips);

      foreach (busy_rules[index]) begin
        check_readback(busy_rules[index]);
      end

      // Read fields back at the closest spacing
      for (int count = 0; count < 16; count++) begin
        int rule;
        int field;
        rule = busy_rules[$urandom_range(0, 7)];
        field = $urandom_range(0, 3);
        write_then_read(rule, field, random_word(rule, field));
      end
    end

    if (errors != 0) begin
      $fatal(1, "classifier: FAIL, %0d errors", errors);
    end
    $display("classifier: PASS, %0d lookups, %0d reads, %0d writes under traffic", lookups, reads,
             writes_under_traffic);
    $finish;
  end

endmodule
