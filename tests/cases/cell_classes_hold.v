module cell_classes_hold (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input data_in;
 output data_out;

 wire [63:0] read_data;
 wire address_q;
 wire address_n;
 wire data_q;
 wire write_q;
 wire enable_q;
 wire block_q;
 wire block_out;
 wire step_q;
 wire in_and;
 wire in_q;
 wire gate_q;
 wire gated_clk;
 wire inside_d;
 wire inside_q;
 wire multi_q;
 wire out_q;
 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire net14;
 wire net15;

 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \address$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[0]), .SE(scan_en), .SI(net13), .QN(address_q));
 SDFHx1_ASAP7_75t_R \data$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[1]), .SE(scan_en), .SI(address_q), .QN(data_q));
 SDFHx1_ASAP7_75t_R \write$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[2]), .SE(scan_en), .SI(net14), .QN(write_q));
 SDFHx1_ASAP7_75t_R \enable$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[3]), .SE(net15), .SI(write_q), .QN(enable_q));
 SDFHx1_ASAP7_75t_R \block$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[4]), .SE(scan_en), .SI(enable_q), .QN(block_q));
 SDFHx1_ASAP7_75t_R \out$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[5]), .SE(scan_en), .SI(block_q), .QN(out_q));
 SDFHx1_ASAP7_75t_R \step$_DFF_P_  (.CLK(clknet_0_clk), .D(net8), .SE(scan_en), .SI(out_q), .QN(step_q));
 SDFHx1_ASAP7_75t_R \in$_DFF_P_  (.CLK(clknet_0_clk), .D(in_and), .SE(scan_en), .SI(step_q), .QN(in_q));
 SDFHx1_ASAP7_75t_R \gate$_DFF_P_  (.CLK(clknet_0_clk), .D(read_data[6]), .SE(scan_en), .SI(in_q), .QN(gate_q));
 SDFHx1_ASAP7_75t_R \inside$_DFF_P_  (.CLK(gated_clk), .D(inside_d), .SE(scan_en), .SI(gate_q), .QN(inside_q));
 SDFHx1_ASAP7_75t_R \multi$_DFF_P_  (.CLK(clknet_0_clk), .D(net12), .SE(scan_en), .SI(inside_q), .QN(multi_q));
 INVx1_ASAP7_75t_R _0_ (.A(net2), .Y(address_n));
 AND2x2_ASAP7_75t_R _1_ (.A(net9), .B(step_q), .Y(in_and));
 INVx1_ASAP7_75t_R _2_ (.A(net11), .Y(inside_d));
 ICGx1_ASAP7_75t_R _3_ (.CLK(clknet_0_clk), .ENA(net10), .SE(scan_en), .GCLK(gated_clk));
 fakeram_256x64 bank (.clk(clknet_0_clk), .we_in(net4), .ce_in(net5), .addr_in({7'b0000000, address_n}),
    .wd_in({62'b0, net3, net12}), .rd_out(read_data));
 cell_classes_block block (.clk(clknet_0_clk), .step_in(net6), .step_out(block_out));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clknet_0_clk), .D(multi_q), .Q(scan_out));

 // sram address through an inverter, over two buffers
 BUFx2_ASAP7_75t_R hold1 (.A(address_q), .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1), .Y(net2));

 // sram write data, write enable and chip enable
 BUFx2_ASAP7_75t_R hold3 (.A(data_q), .Y(net3));
 BUFx2_ASAP7_75t_R hold4 (.A(write_q), .Y(net4));
 BUFx2_ASAP7_75t_R hold5 (.A(enable_q), .Y(net5));

 // partition input, output port and partition output
 BUFx2_ASAP7_75t_R hold6 (.A(block_q), .Y(net6));
 BUFx2_ASAP7_75t_R hold7 (.A(out_q), .Y(data_out));
 BUFx2_ASAP7_75t_R hold8 (.A(block_out), .Y(net8));

 // input port through a gate, clock gate enable, register data input through an inverter
 BUFx2_ASAP7_75t_R hold9 (.A(data_in), .Y(net9));
 BUFx2_ASAP7_75t_R hold10 (.A(gate_q), .Y(net10));
 BUFx2_ASAP7_75t_R hold11 (.A(write_q), .Y(net11));

 // sram write data and a register data input at once
 BUFx2_ASAP7_75t_R hold12 (.A(data_q), .Y(net12));

 // scan in at the port, a scan hop and the scan enable
 BUFx2_ASAP7_75t_R hold13 (.A(scan_in), .Y(net13));
 BUFx2_ASAP7_75t_R hold14 (.A(data_q), .Y(net14));
 BUFx2_ASAP7_75t_R hold15 (.A(scan_en), .Y(net15));
endmodule
