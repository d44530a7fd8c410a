# core clock, 1.067 GHz
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, doubled on the spill banks, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# vector register file, west
set vrf_in [get_ports vrf_opr_req_* -filter "direction == input"]
set vrf_out [get_ports {vrf_opr_req_ready vrf_opr_rsp_*}]
set_input_delay {*}$outside -max 420 $vrf_in
set_input_delay {*}$outside -min 0 $vrf_in
set_output_delay {*}$outside -max 420 $vrf_out
set_output_delay {*}$outside -min 0 $vrf_out

# ray-tracing unit, east
set rt_in [get_ports {rt_step_in_valid rt_step_in_beat[*] rt_step_out_ready}]
set rt_out [get_ports {rt_step_in_ready rt_step_out_valid rt_step_out_beat[*]}]
set_input_delay {*}$outside -max 330 $rt_in
set_input_delay {*}$outside -min 0 $rt_in
set_output_delay {*}$outside -max 330 $rt_out
set_output_delay {*}$outside -min 0 $rt_out

# reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 330 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_out is read by the tester only while scan_en is 1 (the interface reference, Top ports). The last
# lockup latch of each chain still follows its flip-flop in this mode, so the port is cut here and timed in
# shift mode against its own 3 ns budget.
set_false_path -to [get_ports {scan_out[*]}]
