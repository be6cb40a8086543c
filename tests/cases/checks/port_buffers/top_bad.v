// Case for the core port buffer check: as top.v, with top logic on one
// core port's net
module pfe_top (core_rd_addr, core_ds_valid, clk);
  input [1:0] core_rd_addr;
  output core_ds_valid;
  input clk;
  wire _0_;
  wire _1_;
  BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(_0_));
  INVx1_ASAP7_75t_R extra (.A(core_rd_addr[1]), .Y(_1_));
  pfe_cluster \g_part[0].u_cluster  (.clk(_0_),
    .core_ds_valid(core_ds_valid),
    .core_rd_addr({core_rd_addr[1],
    core_rd_addr[0]}));
endmodule
