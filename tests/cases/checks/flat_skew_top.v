module flat_skew_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output [1:0] data_out;

  flat_skew_block u_block_0 (.clk(clk), .data_in(data_in), .data_out(data_out[0]));
  flat_skew_block u_block_1 (.clk(clk), .data_in(data_in), .data_out(data_out[1]));
endmodule
