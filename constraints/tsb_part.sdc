# core clock, 1.067 GHz
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, doubled on the srams, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# port environment, with a sharp edge at the outputs for the repeaters of the top
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 100 [all_outputs]

# Budgets (second set) count from the mean clock arrival at the registers. The top fixes the hold of every
# path across the boundary, and its registers are clocked within 15 ps of these, so an input changes no
# earlier than 20 ps after that mean (a register's clock to output at FF and one repeater, less the skew).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set earliest 20

# operand return, to the merge of the column in the central channel
set opr_rsp [get_ports {opr_rsp_valid opr_rsp_tag[*] opr_rsp_data[*]}]
set_output_delay {*}$outside -max 535 $opr_rsp
set_output_delay {*}$outside -min 0 $opr_rsp
set_input_delay {*}$outside -max 460 [get_ports opr_rsp_credit]
set_input_delay {*}$outside -min $earliest [get_ports opr_rsp_credit]

# operand request, broadcast from the west end of the die
set opr_req [get_ports {opr_req_valid opr_req_warp[*] opr_req_half opr_req_field[*] opr_req_tag[*]}]
set_input_delay {*}$outside -max 655 $opr_req
set_input_delay {*}$outside -min $earliest $opr_req
set_output_delay {*}$outside -max 455 [get_ports opr_req_credit]
set_output_delay {*}$outside -min 0 [get_ports opr_req_credit]

# spill and fill, to and from the spill slice of the column
set spill [get_ports {spill_valid spill_fill spill_thread[*] spill_data[*]}]
set_output_delay {*}$outside -max 400 $spill
set_output_delay {*}$outside -min 0 $spill
set fill [get_ports {spill_credit fill_valid fill_thread[*] fill_data[*]}]
set_input_delay {*}$outside -max 560 $fill
set_input_delay {*}$outside -min $earliest $fill

# reset, from the second reset register in the middle of the die
set_input_delay {*}$outside -max 675 [get_ports rst_n]
set_input_delay {*}$outside -min $earliest [get_ports rst_n]

# configuration, and scan links between neighbouring partitions
set_output_delay {*}$outside -max 485 [get_ports cfg_ack]
set_output_delay {*}$outside -min 0 [get_ports cfg_ack]
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 330 $scan_in
set_input_delay {*}$outside -min $earliest $scan_in

# The scan outputs keep the first set's 285 ps. Each follows a lockup latch that opens on the falling edge,
# and it is read only in shift mode.
set_output_delay {*}$outside -max 285 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# step out, to the router at the east end of the die
set step_out [get_ports {step_out_valid step_out_beat[*]}]
set_output_delay {*}$outside -max 450 $step_out
set_output_delay {*}$outside -min 0 $step_out
set_input_delay {*}$outside -max 545 [get_ports step_out_credit]
set_input_delay {*}$outside -min $earliest [get_ports step_out_credit]

# step in, from the router at the east end of the die
set step_in [get_ports {step_in_valid step_in_beat[*]}]
set_input_delay {*}$outside -max 595 $step_in
set_input_delay {*}$outside -min $earliest $step_in
set_output_delay {*}$outside -max 420 [get_ports step_in_credit]
set_output_delay {*}$outside -min 0 [get_ports step_in_credit]
