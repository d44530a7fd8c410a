module repair_nets_case(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  DFFHQNx1_ASAP7_75t_R \u_reg.data[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(_01_));
  DFFHQNx1_ASAP7_75t_R \u_reg.data[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(_02_));
  INVx1_ASAP7_75t_R _05_ (.A(_01_), .Y(_03_));
  INVx1_ASAP7_75t_R _06_ (.A(_02_), .Y(_04_));
  DFFHQNx1_ASAP7_75t_R \u_far.copy[0]$_DFF_P_  (.CLK(clk), .D(_03_), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_far.copy[1]$_DFF_P_  (.CLK(clk), .D(_04_), .QN(q[1]));
endmodule
