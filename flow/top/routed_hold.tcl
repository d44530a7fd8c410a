set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl
source $flow/bank_clocks.tcl

# Hold on the routed and balanced top at one corner. The fast corner's session also holds the slow one,
# each scene with its own partition view, so that its hold buffers keep clear of the setup paths at SS.
set corner $::env(HOLD_CORNER)
if {$corner eq "fast"} {
  read_both_corners
} else {
  read_corner_libraries $corner
}
read_db $::env(ROUTED_DB)
read_modes_propagated
if {$corner eq "fast"} {
  define_both_corners
} else {
  define_corner_scenes $corner
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

read_spef $::env(ROUTED_SPEF)
report_partition_balance func_$corner
report_bank_clocks routed [list func_$corner]
report_scenes routed $corner

source $flow/clock_routing.tcl
global_route -start_incremental
# up to 9 ps of hold where 25 ps of setup remain at SS
repair_timing -hold -hold_margin [expr {$corner eq "fast" ? 9 : 5}] -setup_margin 25
detailed_placement
check_placement
global_route -end_incremental
route_clock_first M4-M7 {tsb_part}
detailed_route -output_drc $reports/hold_${corner}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set violations 0
if {[file exists $reports/hold_${corner}_drc.rpt]} {
  set stream [open $reports/hold_${corner}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "hold: $corner $violations routing violations left"
check_supplies 0
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_${corner}_paths.txt
report_scenes hold $corner
report_design_area
save_stage hold_$corner
