module hold_unknown_cell (clk,
    scan_en,
    scan_in,
    din,
    dout);
 input clk;
 input scan_en;
 input scan_in;
 input din;
 output dout;

 wire q0;
 wire q1;
 wire n1;
 wire n2;

 SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk),
    .D(din),
    .SE(scan_en),
    .SI(n1),
    .QN(q0));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(n1));

 // a flop of another library, which the kit does not have
 SDFFRx1_ASAP7_75t_R u_flop1 (.CLK(clk),
    .D(q0),
    .SE(scan_en),
    .SI(n2),
    .QN(q1));
 BUFx2_ASAP7_75t_R hold2 (.A(q0),
    .Y(n2));

 assign dout = q1;
endmodule
