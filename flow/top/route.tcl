set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl
source $flow/extraction.tcl

read_corner_libraries slow
read_db $::env(HOLD_DB)
read_modes_propagated
define_corner_scenes slow
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow/clock_routing.tcl
route_clock_first M4-M7 {tsb_part}

# detailed routing on the guides of the global route, up to M7
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "route: $violations violations left by the router"

set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antennas nets break the antenna rules"
check_supplies 0

# the database goes out before extraction, which drops the router's patches
save_stage route

extract_routed $results/route_timing.spef
read_spef $results/route_timing.spef
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold_paths.txt
write_worst_paths $reports/route_worst_paths.txt func_slow 200
report_clock_skew -digits 1
report_partition_balance func_slow
report_scenes route slow
report_design_area
