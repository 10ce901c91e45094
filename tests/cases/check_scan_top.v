// Stitched top of eight small lanes, for the scan shift check
module cuero_rdo (clk, aclk, rst_n, aresetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input aclk;
  input rst_n;
  input aresetn;
  input scan_en;
  input test_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire [31:0] lane_in;
  wire [31:0] lane_out;
  wire [31:0] lane_credit;
  wire c4_1, c4_2, c5_1, c5_2, c5_3, aclk_a;

  assign lane_in[3:0] = scan_in[3:0];
  assign lane_in[7:4] = lane_out[3:0];
  assign lane_in[11:8] = lane_out[7:4];
  assign lane_in[15:12] = lane_out[11:8];
  assign lane_in[19:16] = lane_out[15:12];
  assign lane_in[23:20] = lane_out[19:16];
  assign lane_in[27:24] = lane_out[23:20];
  assign lane_in[31:28] = lane_out[27:24];
  assign scan_out[3:0] = lane_out[31:28];

  rdo_lane \g_lane[0].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[3:0]), .scan_out(lane_out[3:0]), .grp_valid(1'b0), .credit(lane_credit[3:0]));
  rdo_lane \g_lane[1].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[7:4]), .scan_out(lane_out[7:4]), .grp_valid(1'b0), .credit(lane_credit[7:4]));
  rdo_lane \g_lane[2].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[11:8]), .scan_out(lane_out[11:8]), .grp_valid(1'b0), .credit(lane_credit[11:8]));
  rdo_lane \g_lane[3].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[15:12]), .scan_out(lane_out[15:12]), .grp_valid(1'b0), .credit(lane_credit[15:12]));
  rdo_lane \g_lane[4].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[19:16]), .scan_out(lane_out[19:16]), .grp_valid(1'b0), .credit(lane_credit[19:16]));
  rdo_lane \g_lane[5].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[23:20]), .scan_out(lane_out[23:20]), .grp_valid(1'b0), .credit(lane_credit[23:20]));
  rdo_lane \g_lane[6].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[27:24]), .scan_out(lane_out[27:24]), .grp_valid(1'b0), .credit(lane_credit[27:24]));
  rdo_lane \g_lane[7].u_lane  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(lane_in[31:28]), .scan_out(lane_out[31:28]), .grp_valid(1'b0), .credit(lane_credit[31:28]));

  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(c4_1));
  SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk), .D(c4_1), .SE(scan_en), .SI(c4_1), .QN(c4_2));
  BUFx2_ASAP7_75t_R chain4_out (.A(c4_2), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_R aclk_buffer (.A(aclk), .Y(aclk_a));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(aclk_a), .D(aresetn), .SE(scan_en), .SI(scan_in[5]), .QN(c5_1));
  SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(aclk), .D(c5_1), .SE(scan_en), .SI(c5_1), .QN(c5_2));
  SDFHx1_ASAP7_75t_R chain5_flop3 (.CLK(aclk_a), .D(c5_2), .SE(scan_en), .SI(c5_2), .QN(c5_3));
  BUFx2_ASAP7_75t_R chain5_out (.A(c5_3), .Y(scan_out[5]));
endmodule
