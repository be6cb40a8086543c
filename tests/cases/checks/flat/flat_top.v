// Top of the flat timing case

module flat_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output [1:0] data_out;

 flat_part u_left (.clk(clk), .data_in(data_in), .data_out(data_out[0]));
 flat_part u_right (.clk(clk), .data_in(data_in), .data_out(data_out[1]));

endmodule
