module hold_good (clk,
    scan_en,
    scan_in,
    din,
    addr,
    dout,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input din;
 input [7:0] addr;
 output dout;
 output scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire ce;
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

 // scan chain of three flops
 SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk),
    .D(din),
    .SE(scan_en),
    .SI(n2),
    .QN(q0));
 SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk),
    .D(n10),
    .SE(scan_en),
    .SI(n4),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk),
    .D(q1),
    .QN(q2));
 NAND2xp5_ASAP7_75t_R u_gate (.A(n1),
    .B(q2),
    .Y(ce));
 assign scan_out = q1;

 // scan input through a plain buffer, and a gate on the same net
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(n1));
 BUFx4f_ASAP7_75t_R u_buffer1 (.A(n1),
    .Y(n2));

 // two hold buffers in a chain
 BUFx4_ASAP7_75t_L hold2 (.A(q0),
    .Y(n3));
 BUFx2_ASAP7_75t_SL hold3 (.A(n3),
    .Y(n4));

 // focus macro: address bit, then write data and write enable behind a delay cell
 BUFx2_ASAP7_75t_R hold4 (.A(addr[3]),
    .Y(n5));
 BUFx2_ASAP7_75t_R hold5 (.A(q0),
    .Y(n6));
 HB1xp67_ASAP7_75t_R u_delay (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_R hold9 (.A(q2),
    .Y(n12));
 INVx1_ASAP7_75t_R u_invert (.A(n12),
    .Y(n11));
 fakeram_256x128 u_ram0 (.rd_out(),
    .wd_in({126'b0, n11, n7}),
    .addr_in({addr[7:4], n5, addr[2:0]}),
    .we_in(n7),
    .ce_in(ce),
    .clk(clk));

 // delay-line macro write enable
 BUFx2_ASAP7_75t_R hold6 (.A(q1),
    .Y(n8));
 fakeregfile_64x64 u_line (.wclk(clk),
    .rclk(clk),
    .wen_in(n8),
    .ren_in(1'b1),
    .waddr_in(addr[5:0]),
    .raddr_in(addr[5:0]),
    .wdata_in(),
    .wmask_in(),
    .rdata_out());

 // output port, and a flop's D pin
 BUFx2_ASAP7_75t_R hold7 (.A(q2),
    .Y(n9));
 assign dout = n9;
 BUFx2_ASAP7_75t_R hold8 (.A(din),
    .Y(n10));

 // a buffer that is not a hold buffer
 BUFx2_ASAP7_75t_R u_buffer2 (.A(q2),
    .Y(n13));
endmodule
