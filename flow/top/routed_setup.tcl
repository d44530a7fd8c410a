set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl

# setup at the slow corner after the hold repair of both corners
# The hold buffers that the fast corner needs can lie on paths that are long at the slow corner, which
# that session cannot see. Setup is repaired here by sizing and buffering only, so that no hold buffer
# is taken out again.
read_corner_libraries slow
read_db $::env(ROUTED_DB)
read_modes_propagated
define_corner_scenes slow
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

read_spef $::env(ROUTED_SPEF)
write_worst_paths $reports/setup_slow_before_paths.txt func_slow 200
report_scenes routed slow

source $flow/clock_routing.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffer_removal
detailed_placement
check_placement
global_route -end_incremental
route_clock_first M4-M7 {tsb_part}
detailed_route -output_drc $reports/setup_slow_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set violations 0
if {[file exists $reports/setup_slow_drc.rpt]} {
  set stream [open $reports/setup_slow_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "setup: $violations routing violations left"
check_supplies 0
report_design_area
save_stage setup_slow
