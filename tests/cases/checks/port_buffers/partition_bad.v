// Case for the core port buffer check: as partition.v, with one core
// input reaching logic directly and the output driven by a gate
module pfe_cluster (clk, core_ds_valid, core_rd_addr);
  input clk;
  output core_ds_valid;
  input [1:0] core_rd_addr;
  wire _0_;
  wire _1_;
  BUFx2_ASAP7_75t_R input1 (.A(core_rd_addr[1]), .Y(_0_));
  AND2x2_ASAP7_75t_R logic (.A(_0_), .B(core_rd_addr[0]), .Y(_1_));
  INVx1_ASAP7_75t_R output3 (.A(_1_), .Y(core_ds_valid));
endmodule
