// Top with an unreset rate_valid, for the four-state check
module cuero_rdo (
  input  wire         clk,
  input  wire         aclk,
  input  wire         rst_n,
  input  wire         aresetn,
  input  wire         coef_valid,
  output wire         coef_ready,
  input  wire [191:0] coef_level,
  input  wire [31:0]  coef_tag,
  output wire         rate_valid,
  input  wire         rate_ready,
  output wire [63:0]  rate_data,
  input  wire         commit_valid,
  output wire         commit_ready,
  input  wire [15:0]  commit_cmd,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [5:0]   scan_in,
  output wire [5:0]   scan_out
);

  wire low;
  wire rate_valid_n;

  TIELOx1_ASAP7_75t_R u_low (.L(low));

  // rate_valid holds its own value and is never reset
  DFFHQNx1_ASAP7_75t_R u_rate_valid (.CLK(clk), .D(rate_valid_n), .QN(rate_valid_n));
  INVx1_ASAP7_75t_R u_rate_valid_out (.A(rate_valid_n), .Y(rate_valid));

  assign coef_ready = low;
  assign rate_data = {64{low}};
  assign commit_ready = low;
  assign s_axi_awready = low;
  assign s_axi_wready = low;
  assign s_axi_bvalid = low;
  assign s_axi_bresp = {2{low}};
  assign s_axi_arready = low;
  assign s_axi_rvalid = low;
  assign s_axi_rdata = {32{low}};
  assign s_axi_rresp = {2{low}};
  assign scan_out = {6{low}};

  rdo_lane \g_lane[0].u_lane  (.clk(clk));
  rdo_lane \g_lane[1].u_lane  (.clk(clk));
  rdo_lane \g_lane[2].u_lane  (.clk(clk));
  rdo_lane \g_lane[3].u_lane  (.clk(clk));
  rdo_lane \g_lane[4].u_lane  (.clk(clk));
  rdo_lane \g_lane[5].u_lane  (.clk(clk));
  rdo_lane \g_lane[6].u_lane  (.clk(clk));
  rdo_lane \g_lane[7].u_lane  (.clk(clk));

endmodule
