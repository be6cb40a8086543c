// Case for the core port buffer check: a partition with a buffer at each
// core pin
module pfe_cluster (clk, core_ds_valid, core_rd_addr);
  input clk;
  output core_ds_valid;
  input [1:0] core_rd_addr;
  wire _0_;
  wire _1_;
  wire _2_;
  BUFx2_ASAP7_75t_R input1 (.A(core_rd_addr[1]), .Y(_0_));
  BUFx2_ASAP7_75t_R input2 (.A(core_rd_addr[0]), .Y(_1_));
  AND2x2_ASAP7_75t_R logic (.A(_0_), .B(_1_), .Y(_2_));
  BUFx2_ASAP7_75t_R output3 (.A(_2_), .Y(core_ds_valid));
endmodule
