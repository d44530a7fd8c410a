module cell_classes_case (clk,
    scan_en,
    scan_in,
    scan_out,
    enable,
    data_in,
    data_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input enable;
 input [1:0] data_in;
 output [1:0] data_out;

 wire _0_;
 wire _1_;
 wire \first$q ;
 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;

 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 FILLER_ASAP7_75t_R FILLER_0_2 ();
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_0_),
    .SE(scan_en),
    .SI(net1),
    .QN(\first$q ));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_1_),
    .SE(scan_en),
    .SI(net2),
    .QN(data_out[1]));
 AND2x4_ASAP7_75t_R _2_ (.A(net3),
    .B(enable),
    .Y(_0_));
 INVx1_ASAP7_75t_R _3_ (.A(\first$q ),
    .Y(_1_));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(\first$q ),
    .Y(net2));
 BUFx2_ASAP7_75t_R hold3 (.A(data_in[0]),
    .Y(net3));
 BUFx2_ASAP7_75t_R rebuffer4 (.A(\first$q ),
    .Y(data_out[0]));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clknet_0_clk),
    .D(data_out[1]),
    .Q(scan_out));
 // planted faults: no step of the flow gives the name mystery1, and hold9 drives nothing
 BUFx2_ASAP7_75t_R mystery1 (.A(enable),
    .Y(net4));
 BUFx2_ASAP7_75t_R hold9 (.A(data_in[1]),
    .Y(net5));
endmodule
