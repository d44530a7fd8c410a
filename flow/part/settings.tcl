# outline, set from the first synthesis
set part_width 123.84
set part_height 185.76
set core_margin 1.08
set utilization_target 53.0
set utilization_tolerance 2.0

# sram columns
set stack_master fakeram_256x64
set hit_master fakeram7_128x64
set column_gap 20.16

# banks of a column stand 0.096 um apart, because a wire on a bank's lowest pin lies
# 0.048 um above its edge and wide M4 needs 0.072 um to the obstruction of the bank below
set macro_stack_gap 0.096
set macro_halo 2.0

# pins, all on the south edge, listed west to east
set pin_edge_layers {M3 M5}
set pin_edge_margin 1.0
set interfaces {
  operand_return  {opr_rsp_valid opr_rsp_tag[*] opr_rsp_data[*] opr_rsp_credit}
  operand_request {opr_req_valid opr_req_warp[*] opr_req_half opr_req_field[*] opr_req_tag[*] opr_req_credit}
  spill_fill      {spill_valid spill_fill spill_thread[*] spill_data[*] spill_credit fill_valid fill_thread[*] fill_data[*]}
  clock_reset     {clk rst_n}
  config_scan     {cfg_ack scan_en scan_in[*] scan_out[*]}
  step_out        {step_out_valid step_out_beat[*] step_out_credit}
  step_in         {step_in_valid step_in_beat[*] step_in_credit}
}
set middle_interface clock_reset

# power grid, whose m6 pattern repeats every m6_pitch over a height of whole pitches
set m6_pitch 4.32
set m6_width 0.288
set m5_pitch 5.4
set m5_width 0.12
set m5_column_pitch 2.16
set m5_column_width 0.504

# m6 bands for the top, band_pitches tall each and a third of the height in all
set band_pitches 3
set band_share 0.333

# placement
set place_density 0.6

# routing
set bottom_routing_layer M2
set top_routing_layer M6

# scan
set scan_chains 4
set lockup_master DLLx1_ASAP7_75t_R
