set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl

read_corner_libraries slow
read_db $::env(CTS_DB)
read_modes_propagated
define_corner_scenes slow
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Top signals route on M2 to M7, through the channel, over the spill banks and in the M6 bands that the
# partition abstracts leave open; M8 and M9 carry power only. Clock nets above the leaves stay on M4 and up.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow/clock_routing.tcl
route_clock_first M4-M7 {tsb_part}

# a route that ends with overflow stops the flow, with the congestion map in the reports
set congestion $reports/groute_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "groute: overflow left, see $congestion"
  error "groute: $message"
}
puts "groute: no overflow"

estimate_parasitics -global_routing
report_scenes global_route slow

# repair on the routes, which the router then updates where cells moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

set antennas [check_antennas -report_file $reports/groute_antennas.txt]
puts "groute: $antennas nets break the antenna rules"

check_supplies 0
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold_paths.txt
write_worst_paths $reports/groute_worst_paths.txt func_slow 200
report_scenes groute slow
report_design_area

save_stage groute
