// Case for the core port buffer check: a top with one partition, whose
// three core ports run straight to the partition's pins
module pfe_top (core_rd_addr, core_ds_valid, clk);
  input [1:0] core_rd_addr;
  output core_ds_valid;
  input clk;
  wire _0_;
  BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(_0_));
  pfe_cluster \g_part[0].u_cluster  (.clk(_0_),
    .core_ds_valid(core_ds_valid),
    .core_rd_addr({core_rd_addr[1],
    core_rd_addr[0]}));
endmodule
