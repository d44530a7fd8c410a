module tsb_top
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic rt_step_in_valid,
  output logic rt_step_in_ready,
  input  logic [BEAT_BITS-1:0] rt_step_in_beat,
  output logic rt_step_out_valid,
  input  logic rt_step_out_ready,
  output logic [BEAT_BITS-1:0] rt_step_out_beat,
  input  logic vrf_opr_req_valid,
  output logic vrf_opr_req_ready,
  input  logic [1:0] vrf_opr_req_part,
  input  logic [2:0] vrf_opr_req_warp,
  input  logic vrf_opr_req_half,
  input  logic [1:0] vrf_opr_req_field,
  input  logic [TAG_BITS-1:0] vrf_opr_req_tag,
  output logic vrf_opr_rsp_valid,
  output logic [TAG_BITS-1:0] vrf_opr_rsp_tag,
  output logic [OPERAND_BITS-1:0] vrf_opr_rsp_data
);

  logic reset_first_n;
  logic reset_second_n;
  logic partitions_live;
  logic port_enable;
  logic [4:0][3:0] scan_link;

  logic [3:0] step_in_valid;
  logic [BEAT_BITS-1:0] step_in_beat;
  logic [3:0] step_in_credit;
  logic [3:0] step_out_valid;
  logic [3:0][BEAT_BITS-1:0] step_out_beat;
  logic [3:0] step_out_credit;
  logic [3:0] cfg_ack;

  logic [3:0] opr_req_valid;
  logic [2:0] opr_req_warp;
  logic opr_req_half;
  logic [1:0] opr_req_field;
  logic [TAG_BITS-1:0] opr_req_tag;
  logic [3:0] opr_req_credit;
  logic [3:0] opr_rsp_valid;
  logic [3:0][TAG_BITS-1:0] opr_rsp_tag;
  logic [3:0][OPERAND_BITS-1:0] opr_rsp_data;
  logic [3:0] opr_rsp_credit;

  logic [3:0] spill_valid;
  logic [3:0] spill_fill;
  logic [3:0][7:0] spill_thread;
  logic [3:0][GROUP_BITS-1:0] spill_data;
  logic [3:0] spill_credit;
  logic [3:0] fill_valid;
  logic [1:0][7:0] fill_thread;
  logic [1:0][GROUP_BITS-1:0] fill_data;

  logic markers_outstanding;
  logic [3:0] marker_sent;

  // reset registers
  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
    reset_second_n <= reset_first_n;
  end

  // partition outputs count once the partitions are out of reset, a cycle after the top
  always_ff @(posedge clk)
    partitions_live <= reset_second_n;

  // ready enable
  assign port_enable = reset_first_n & reset_second_n;

  // scan chains through the partitions in order
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  tsb_router u_router (
    .clk(clk),
    .reset_n(reset_second_n),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .partitions_live(partitions_live),
    .rt_step_in_valid(rt_step_in_valid),
    .rt_step_in_ready(rt_step_in_ready),
    .rt_step_in_beat(rt_step_in_beat),
    .rt_step_out_valid(rt_step_out_valid),
    .rt_step_out_ready(rt_step_out_ready),
    .rt_step_out_beat(rt_step_out_beat),
    .step_in_valid(step_in_valid),
    .step_in_beat(step_in_beat),
    .step_in_credit(step_in_credit),
    .step_out_valid(step_out_valid),
    .step_out_beat(step_out_beat),
    .step_out_credit(step_out_credit),
    .markers_outstanding(markers_outstanding),
    .marker_sent(marker_sent)
  );

  tsb_cfg u_cfg (
    .clk(clk),
    .reset_n(reset_second_n),
    .partitions_live(partitions_live),
    .marker_sent(marker_sent),
    .cfg_ack(cfg_ack),
    .markers_outstanding(markers_outstanding)
  );

  tsb_return u_return (
    .clk(clk),
    .reset_n(reset_second_n),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .partitions_live(partitions_live),
    .vrf_opr_req_valid(vrf_opr_req_valid),
    .vrf_opr_req_ready(vrf_opr_req_ready),
    .vrf_opr_req_part(vrf_opr_req_part),
    .vrf_opr_req_warp(vrf_opr_req_warp),
    .vrf_opr_req_half(vrf_opr_req_half),
    .vrf_opr_req_field(vrf_opr_req_field),
    .vrf_opr_req_tag(vrf_opr_req_tag),
    .vrf_opr_rsp_valid(vrf_opr_rsp_valid),
    .vrf_opr_rsp_tag(vrf_opr_rsp_tag),
    .vrf_opr_rsp_data(vrf_opr_rsp_data),
    .opr_req_valid(opr_req_valid),
    .opr_req_warp(opr_req_warp),
    .opr_req_half(opr_req_half),
    .opr_req_field(opr_req_field),
    .opr_req_tag(opr_req_tag),
    .opr_req_credit(opr_req_credit),
    .opr_rsp_valid(opr_rsp_valid),
    .opr_rsp_tag(opr_rsp_tag),
    .opr_rsp_data(opr_rsp_data),
    .opr_rsp_credit(opr_rsp_credit)
  );

  tsb_spill u_spill (
    .clk(clk),
    .reset_n(reset_second_n),
    .scan_en(scan_en),
    .partitions_live(partitions_live),
    .spill_valid(spill_valid),
    .spill_fill(spill_fill),
    .spill_thread(spill_thread),
    .spill_data(spill_data),
    .spill_credit(spill_credit),
    .fill_valid(fill_valid),
    .fill_thread(fill_thread),
    .fill_data(fill_data)
  );

  // partition 0, north-west
  tsb_part u_part0 (
    .clk(clk),
    .rst_n(reset_second_n),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1]),
    .step_in_valid(step_in_valid[0]),
    .step_in_beat(step_in_beat),
    .step_in_credit(step_in_credit[0]),
    .step_out_valid(step_out_valid[0]),
    .step_out_beat(step_out_beat[0]),
    .step_out_credit(step_out_credit[0]),
    .opr_req_valid(opr_req_valid[0]),
    .opr_req_warp(opr_req_warp),
    .opr_req_half(opr_req_half),
    .opr_req_field(opr_req_field),
    .opr_req_tag(opr_req_tag),
    .opr_req_credit(opr_req_credit[0]),
    .opr_rsp_valid(opr_rsp_valid[0]),
    .opr_rsp_tag(opr_rsp_tag[0]),
    .opr_rsp_data(opr_rsp_data[0]),
    .opr_rsp_credit(opr_rsp_credit[0]),
    .spill_valid(spill_valid[0]),
    .spill_fill(spill_fill[0]),
    .spill_thread(spill_thread[0]),
    .spill_data(spill_data[0]),
    .spill_credit(spill_credit[0]),
    .fill_valid(fill_valid[0]),
    .fill_thread(fill_thread[0]),
    .fill_data(fill_data[0]),
    .cfg_ack(cfg_ack[0])
  );

  // partition 1, north-east
  tsb_part u_part1 (
    .clk(clk),
    .rst_n(reset_second_n),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2]),
    .step_in_valid(step_in_valid[1]),
    .step_in_beat(step_in_beat),
    .step_in_credit(step_in_credit[1]),
    .step_out_valid(step_out_valid[1]),
    .step_out_beat(step_out_beat[1]),
    .step_out_credit(step_out_credit[1]),
    .opr_req_valid(opr_req_valid[1]),
    .opr_req_warp(opr_req_warp),
    .opr_req_half(opr_req_half),
    .opr_req_field(opr_req_field),
    .opr_req_tag(opr_req_tag),
    .opr_req_credit(opr_req_credit[1]),
    .opr_rsp_valid(opr_rsp_valid[1]),
    .opr_rsp_tag(opr_rsp_tag[1]),
    .opr_rsp_data(opr_rsp_data[1]),
    .opr_rsp_credit(opr_rsp_credit[1]),
    .spill_valid(spill_valid[1]),
    .spill_fill(spill_fill[1]),
    .spill_thread(spill_thread[1]),
    .spill_data(spill_data[1]),
    .spill_credit(spill_credit[1]),
    .fill_valid(fill_valid[1]),
    .fill_thread(fill_thread[1]),
    .fill_data(fill_data[1]),
    .cfg_ack(cfg_ack[1])
  );

  // partition 2, south-west
  tsb_part u_part2 (
    .clk(clk),
    .rst_n(reset_second_n),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3]),
    .step_in_valid(step_in_valid[2]),
    .step_in_beat(step_in_beat),
    .step_in_credit(step_in_credit[2]),
    .step_out_valid(step_out_valid[2]),
    .step_out_beat(step_out_beat[2]),
    .step_out_credit(step_out_credit[2]),
    .opr_req_valid(opr_req_valid[2]),
    .opr_req_warp(opr_req_warp),
    .opr_req_half(opr_req_half),
    .opr_req_field(opr_req_field),
    .opr_req_tag(opr_req_tag),
    .opr_req_credit(opr_req_credit[2]),
    .opr_rsp_valid(opr_rsp_valid[2]),
    .opr_rsp_tag(opr_rsp_tag[2]),
    .opr_rsp_data(opr_rsp_data[2]),
    .opr_rsp_credit(opr_rsp_credit[2]),
    .spill_valid(spill_valid[2]),
    .spill_fill(spill_fill[2]),
    .spill_thread(spill_thread[2]),
    .spill_data(spill_data[2]),
    .spill_credit(spill_credit[2]),
    .fill_valid(fill_valid[2]),
    .fill_thread(fill_thread[0]),
    .fill_data(fill_data[0]),
    .cfg_ack(cfg_ack[2])
  );

  // partition 3, south-east
  tsb_part u_part3 (
    .clk(clk),
    .rst_n(reset_second_n),
    .scan_en(scan_en),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[4]),
    .step_in_valid(step_in_valid[3]),
    .step_in_beat(step_in_beat),
    .step_in_credit(step_in_credit[3]),
    .step_out_valid(step_out_valid[3]),
    .step_out_beat(step_out_beat[3]),
    .step_out_credit(step_out_credit[3]),
    .opr_req_valid(opr_req_valid[3]),
    .opr_req_warp(opr_req_warp),
    .opr_req_half(opr_req_half),
    .opr_req_field(opr_req_field),
    .opr_req_tag(opr_req_tag),
    .opr_req_credit(opr_req_credit[3]),
    .opr_rsp_valid(opr_rsp_valid[3]),
    .opr_rsp_tag(opr_rsp_tag[3]),
    .opr_rsp_data(opr_rsp_data[3]),
    .opr_rsp_credit(opr_rsp_credit[3]),
    .spill_valid(spill_valid[3]),
    .spill_fill(spill_fill[3]),
    .spill_thread(spill_thread[3]),
    .spill_data(spill_data[3]),
    .spill_credit(spill_credit[3]),
    .fill_valid(fill_valid[3]),
    .fill_thread(fill_thread[1]),
    .fill_data(fill_data[1]),
    .cfg_ack(cfg_ack[3])
  );

endmodule
