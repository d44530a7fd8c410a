set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl
source $flow/extraction.tcl

read_scene_libraries
read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
source $flow/clock_routing.tcl
route_clock_first $bottom_routing_layer-$top_routing_layer {}

# detailed routing on the guides of the global route, below the top of the partition's layers
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $reports/route_drc.rpt]]]
}
puts "route: $violations violations left by the router"

set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antennas nets break the antenna rules"
check_supplies 0

# the database goes out before extraction, which drops the router's patches
save_stage route

extract_routed $results/route.spef
read_spef $results/route.spef
read_modes
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold_paths.txt
write_worst_paths $reports/route_worst_paths.txt
report_clock_skew -digits 1
report_clock_tree route
report_scenes route
report_design_area
