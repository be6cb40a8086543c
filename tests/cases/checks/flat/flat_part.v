// Partition of the flat timing case

module flat_part (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire n15;
 wire n16;
 wire n17;
 wire n18;
 wire n19;
 wire n20;
 wire n21;
 wire n22;
 wire n23;
 wire n24;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(n0));
 INVx1_ASAP7_75t_R chain0 (.A(n0), .Y(n1));
 INVx1_ASAP7_75t_R chain1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R chain2 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R chain3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R chain4 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R chain5 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_R chain6 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R chain7 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_R chain8 (.A(n8), .Y(n9));
 INVx1_ASAP7_75t_R chain9 (.A(n9), .Y(n10));
 INVx1_ASAP7_75t_R chain10 (.A(n10), .Y(n11));
 INVx1_ASAP7_75t_R chain11 (.A(n11), .Y(n12));
 INVx1_ASAP7_75t_R chain12 (.A(n12), .Y(n13));
 INVx1_ASAP7_75t_R chain13 (.A(n13), .Y(n14));
 INVx1_ASAP7_75t_R chain14 (.A(n14), .Y(n15));
 INVx1_ASAP7_75t_R chain15 (.A(n15), .Y(n16));
 INVx1_ASAP7_75t_R chain16 (.A(n16), .Y(n17));
 INVx1_ASAP7_75t_R chain17 (.A(n17), .Y(n18));
 INVx1_ASAP7_75t_R chain18 (.A(n18), .Y(n19));
 INVx1_ASAP7_75t_R chain19 (.A(n19), .Y(n20));
 INVx1_ASAP7_75t_R chain20 (.A(n20), .Y(n21));
 INVx1_ASAP7_75t_R chain21 (.A(n21), .Y(n22));
 INVx1_ASAP7_75t_R chain22 (.A(n22), .Y(n23));
 INVx1_ASAP7_75t_R chain23 (.A(n23), .Y(n24));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n24), .QN(data_out));

endmodule
