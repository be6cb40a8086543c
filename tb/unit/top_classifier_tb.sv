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

  // Model of the table
  logic [KEY_W-1:0]   model_value [RULES];
  logic [KEY_W-1:0]   model_mask [RULES];
  logic [CLASS_W-1:0] model_class [RULES];
  logic               model_valid [RULES];

  logic [CLASS_W-1:0] expected [$];
  int                 errors = 0;
  int                 lookups = 0;
  int                 reads = 0;

  function automatic logic [CLASS_W-1:0] lookup(input logic [KEY_W-1:0] key);
    for (int rule = 0; rule < RULES; rule++) begin
      if (model_valid[rule] && ((key ^ model_value[rule]) & model_mask[rule]) == '0) begin
        return model_class[rule];
      end
    end
    return '0;
  endfunction

  // Stimulus changes on the falling edge, away from the gated clocks' rising edge
  task automatic write_field(input int rule, input int field, input logic [31:0] data);
    @(negedge clk);
    in_valid = 1'b0;
    rule_write = 1'b1;
    rule_addr = {6'(rule), 2'(field)};
    rule_wdata = data;
    @(negedge clk);
    rule_write = 1'b0;
  endtask

  task automatic write_rule(input int rule, input logic [KEY_W-1:0] value, input logic [KEY_W-1:0] mask,
                            input int class_number, input bit valid);
    write_field(rule, 0, value[31:0]);
    write_field(rule, 1, {24'h0, value[39:32]});
    write_field(rule, 2, mask[31:0]);
    write_field(rule, 3, {valid, 17'h0, 6'(class_number), mask[39:32]});
    model_value[rule] = value;
    model_mask[rule] = mask;
    model_class[rule] = 6'(class_number);
    model_valid[rule] = valid;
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
    logic [31:0] wanted [4];
    wanted[0] = model_value[rule][31:0];
    wanted[1] = {24'h0, model_value[rule][39:32]};
    wanted[2] = model_mask[rule][31:0];
    wanted[3] = {model_valid[rule], 17'h0, model_class[rule], model_mask[rule][39:32]};
    for (int field = 0; field < 4; field++) begin
      read_field(rule, field, data);
      if (data !== wanted[field]) begin
        $display("ERROR rule %0d field %0d reads %h, expected %h", rule, field, data, wanted[field]);
        errors++;
      end
    end
  endtask

  task automatic send_key(input logic [KEY_W-1:0] key);
    @(negedge clk);
    in_valid = 1'b1;
    in_key = key;
    in_side = 16'(lookups);
    expected.push_back(lookup(key));
    lookups++;
  endtask

  task automatic drain();
    @(negedge clk);
    in_valid = 1'b0;
    repeat (6) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d lookups unanswered", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result %0d", out_class);
        errors++;
      end else begin
        logic [CLASS_W-1:0] wanted;
        wanted = expected.pop_front();
        if (out_class !== wanted) begin
          $display("ERROR lookup %0d gives class %0d, expected %0d", out_side, out_class, wanted);
          errors++;
        end
      end
    end
  end

  function automatic logic [KEY_W-1:0] field_key(input int kind, input int protocol, input int port);
    return {2'(kind), 8'h00, 6'h00, 8'(protocol), 16'(port)};
  endfunction

  initial begin
    for (int rule = 0; rule < RULES; rule++) begin
      model_value[rule] = '0;
      model_mask[rule] = '0;
      model_class[rule] = '0;
      model_valid[rule] = 1'b0;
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
        logic [KEY_W-1:0] key;
        int rule;
        rule = $urandom_range(0, RULES - 1);
        key = (model_value[rule] & model_mask[rule]) | ({$urandom, $urandom} & ~model_mask[rule]);
        send_key(key);
      end
      drain();
      check_readback($urandom_range(0, RULES - 1));
    end

    if (errors != 0) begin
      $fatal(1, "classifier: FAIL, %0d errors", errors);
    end
    $display("classifier: PASS, %0d lookups, %0d reads", lookups, reads);
    $finish;
  end

endmodule
