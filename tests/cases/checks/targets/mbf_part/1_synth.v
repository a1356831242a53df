module mbf_part (clk);
 input clk;

 fakeregfile_64x64 u_line0 (.rclk(clk));
 fakeregfile_64x64 u_line1 (.rclk(clk));
 fakeregfile_64x64 u_line2 (.rclk(clk));
 fakeregfile_64x64 u_line3 (.rclk(clk));
 fakeregfile_64x64 u_line4 (.rclk(clk));
 fakeregfile_64x64 u_line5 (.rclk(clk));
 fakeregfile_64x64 u_line6 (.rclk(clk));
 fakeregfile_64x64 u_line7 (.rclk(clk));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk));
endmodule
