module flat_skew_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;
  wire q_n;

  // The register file takes the block's clock ahead of the six buffers that feed the
  // flop, so only a count that includes it sees the spread.
  BUFx2_ASAP7_75t_R u_clock_0 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R u_clock_1 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R u_clock_2 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R u_clock_3 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R u_clock_4 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R u_clock_5 (.A(clk_5), .Y(clk_6));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_6), .D(data_in), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(data_out));
  fakeregfile_128x64 u_regfile (.rclk(clk), .wclk(clk));
endmodule
