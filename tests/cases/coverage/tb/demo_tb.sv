// Coverage case bench

module demo_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       go = 1'b0;
  logic [1:0] state;

  demo dut (.*);

  always #1 clk = ~clk;

  // Step through every state with +go, or stay in reset's state
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    go = $test$plusargs("go");
    repeat (6) @(negedge clk);
    $finish;
  end

endmodule
