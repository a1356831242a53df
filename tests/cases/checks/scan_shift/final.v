module mbf_part (clk, rst_n, fe_phase, fe_data, prm_valid, prm_type, prm_addr, prm_data,
    sum_data, sum_valid, sum_pair, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input fe_phase;
 input [63:0] fe_data;
 input prm_valid;
 input [1:0] prm_type;
 input [3:0] prm_addr;
 input [95:0] prm_data;
 output [35:0] sum_data;
 output sum_valid;
 output sum_pair;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a0, a1, b0, b1, b2, c0, d0, d1;

 // chain 0 as recorded
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L f01 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_SL f02 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

 // chain 1 with an inverter after its last flop
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R f12 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(b1), .QN(b2));
 INVx1_ASAP7_75t_R i13 (.A(b2), .Y(scan_out[1]));

 // chain 2 one flop short
 SDFHx1_ASAP7_75t_R f20 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_R f21 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c0), .QN(scan_out[2]));

 // chain 3 with its output tied low
 SDFHx1_ASAP7_75t_R f30 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(d0));
 SDFHx1_ASAP7_75t_R f31 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(d0), .QN(d1));
 SDFHx1_ASAP7_75t_R f32 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(d1), .QN());
 TIELOx1_ASAP7_75t_R t33 (.L(scan_out[3]));

 assign sum_data = 36'd0;
 assign sum_valid = 1'b0;
 assign sum_pair = 1'b0;
endmodule
