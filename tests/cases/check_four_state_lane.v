// Lane with idle outputs, for the four-state check
module rdo_lane (
  input  wire         clk,
  output wire [3:0]   credit,
  output wire         lrate_valid,
  output wire         cs_valid,
  output wire [127:0] cs_data,
  output wire [3:0]   status_armed,
  output wire [3:0]   status_clear
);

  wire low;

  TIELOx1_ASAP7_75t_R u_low (.L(low));

  assign credit = {4{low}};
  assign lrate_valid = low;
  assign cs_valid = low;
  assign cs_data = {128{low}};
  assign status_armed = {4{low}};
  assign status_clear = {4{low}};

endmodule
