set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl

read_scene_libraries
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the reserved m6 bands are routing blockages of the floorplan, so the router leaves them free.
# Clock nets above the leaves stay on m4 and up.
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
source $flow/clock_routing.tcl
route_clock_first $bottom_routing_layer-$top_routing_layer {}

# a route that ends with overflow stops the flow, with the congestion map in the reports
set congestion $reports/groute_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "groute: overflow left, see $congestion"
  error "groute: $message"
}

# the mean clock arrival, from which the port budgets count, is taken again on the routes
estimate_parasitics -global_routing
read_modes
report_scenes global_route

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
read_modes
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold_paths.txt
write_worst_paths $reports/groute_worst_paths.txt
report_scenes groute
report_design_area

save_stage groute
