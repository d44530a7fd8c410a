// scan_in[0] also feeds logic, and scan_in[1] enters a flop whose scan enable is not scan_en
module tsb_part (clk, scan_en, scan_in, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input data_in;
  output [1:0] data_out;
  wire scan_buffered;
  wire gated;
  wire other_enable;

  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_in[0]), .Y(scan_buffered));
  SDFHx1_ASAP7_75t_R chain_first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_buffered), .QN(data_out[0]));
  NAND2xp5_ASAP7_75t_R leak (.A(scan_buffered), .B(data_in), .Y(gated));
  INVx1_ASAP7_75t_R enable_invert (.A(scan_en), .Y(other_enable));
  SDFHx1_ASAP7_75t_R chain_second (.CLK(clk), .D(gated), .SE(other_enable), .SI(scan_in[1]), .QN(data_out[1]));
endmodule
