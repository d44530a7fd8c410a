module cell_classes_case(clk, scan_en, scan_in, scan_out, enable, data_in, data_out);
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
  DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
    .QN(\first$q )
  );
  DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(data_out[1])
  );
  AND2x2_ASAP7_75t_R _2_ (
    .A(data_in[0]),
    .B(enable),
    .Y(_0_)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(\first$q ),
    .Y(_1_)
  );
  BUFx2_ASAP7_75t_R _4_ (
    .A(\first$q ),
    .Y(data_out[0])
  );
  TIELOx1_ASAP7_75t_R _5_ (
    .L(scan_out)
  );
endmodule
