module hold_unparsed_line (clk,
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
 SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk),
    .D(n2),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));

 // logic in an expression, which a routed netlist never holds
 assign n2 = q0 & din;

 assign dout = q1;
endmodule
