// Stitched lane of four short chains, for the scan shift check
module rdo_lane (clk, rst_n, scan_en, test_mode, scan_in, scan_out, grp_valid, credit);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input grp_valid;
  output [3:0] credit;
  wire clk_a, clk_b, clk_c, gated_clk, enable;
  wire c0_1, c0_2, c0_3;
  wire c1_1, c1_2, c1_2b, c1_3, c1_4;
  wire c2_1, c2_2;
  wire c3_1, c3_2, c3_2n, c3_3, c3_4, c3_5;

  BUFx2_ASAP7_75t_R clock_buffer_a (.A(clk), .Y(clk_a));
  BUFx2_ASAP7_75t_R clock_buffer_b (.A(clk_a), .Y(clk_b));
  BUFx2_ASAP7_75t_L clock_buffer_c (.A(clk_b), .Y(clk_c));
  AND2x2_ASAP7_75t_R enable_gate (.A(grp_valid), .B(rst_n), .Y(enable));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_a), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(grp_valid), .SE(scan_en), .SI(scan_in[0]), .QN(c0_1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk_c), .D(c0_1), .SE(scan_en), .SI(c0_1), .QN(c0_2));
  SDFHx1_ASAP7_75t_L chain0_flop3 (.CLK(clk_a), .D(c0_2), .SE(scan_en), .SI(c0_2), .QN(c0_3));
  BUFx2_ASAP7_75t_R chain0_out (.A(c0_3), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk_c), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(c1_1));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(c1_1), .SE(scan_en), .SI(c1_1), .QN(c1_2));
  BUFx2_ASAP7_75t_R chain1_buffer (.A(c1_2), .Y(c1_2b));
  SDFHx1_ASAP7_75t_R chain1_flop3 (.CLK(clk_b), .D(c1_2), .SE(scan_en), .SI(c1_2b), .QN(c1_3));
  SDFHx1_ASAP7_75t_R chain1_flop4 (.CLK(clk_c), .D(c1_3), .SE(scan_en), .SI(c1_3), .QN(c1_4));
  BUFx2_ASAP7_75t_R chain1_out (.A(c1_4), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_SL chain2_flop1 (.CLK(gated_clk), .D(c0_3), .SE(scan_en), .SI(scan_in[2]), .QN(c2_1));
  SDFHx1_ASAP7_75t_SL chain2_flop2 (.CLK(gated_clk), .D(c2_1), .SE(scan_en), .SI(c2_1), .QN(c2_2));
  BUFx2_ASAP7_75t_R chain2_out (.A(c2_2), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk_b), .D(c1_4), .SE(scan_en), .SI(scan_in[3]), .QN(c3_1));
  SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(c3_1), .SE(scan_en), .SI(c3_1), .QN(c3_2));
  INVx1_ASAP7_75t_R chain3_inverter (.A(c3_2), .Y(c3_2n));
  SDFHx1_ASAP7_75t_R chain3_flop3 (.CLK(clk_c), .D(c3_2n), .SE(scan_en), .SI(c3_2n), .QN(c3_3));
  SDFHx1_ASAP7_75t_R chain3_flop4 (.CLK(gated_clk), .D(c3_3), .SE(scan_en), .SI(c3_3), .QN(c3_4));
  SDFHx1_ASAP7_75t_R chain3_flop5 (.CLK(clk_a), .D(c3_4), .SE(scan_en), .SI(c3_4), .QN(c3_5));
  BUFx2_ASAP7_75t_R chain3_out (.A(c3_5), .Y(scan_out[3]));

  assign credit = {c0_3, c1_4, c2_2, c3_5};
endmodule
