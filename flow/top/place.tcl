set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl

read_libraries
if {$::env(PART_LIB_SLOW) ne ""} {
  read_liberty $::env(PART_LIB_SLOW)
}
read_lef $::env(PART_LEF)
read_db $::env(FLOORPLAN)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

# settings of the layout tool, which the database keeps for the later stages
if {[info commands top_repair_hook] ne ""} {
  top_repair_hook
}

# The partitions and banks stay fixed; the top's cells gather in the channel next to the pins they serve.
# The partition's view brings every interface path into the timing, so a fifth of the endpoints rather
# than the default tenth weight the nets, to keep the top's own late paths weighted.
set density 0.7
global_placement -timing_driven -timing_driven_nets_percentage 20 -density $density

source $flow/top/repeaters.tcl

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

check_macros
check_supplies 0

# channel utilization: cells and taps over the rows
set block [ord::get_db_block]
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows [expr {[$box dx] * [$box dy]}]
}
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "utilization: %.1f%% of the channel rows" [expr {100.0 * $used / $rows}]]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/place_setup_paths.txt
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_design_area

save_stage place
