set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl

# hold at the fast corner on the global routes, in a session of its own with the partition's fast view
read_corner_libraries fast
read_db $::env(GROUTE_DB)
read_modes_propagated
define_corner_scenes fast
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -global_routing
report_scenes groute fast

# No hold repair here. On the global routes the long nets of the gated branches (the step merge's and the
# return slots' gates) read up to 80 ps later at FF than they extract once routed, and repair on them put
# about 3,000 buffers on paths out of the partitions that kept 80 to 100 ps of hold slack after routing.
# Hold is repaired at the clock tree stage on the placement and after routing on the extracted wires.

check_supplies 0
estimate_parasitics -global_routing
report_clock_skew -hold -digits 1
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_fast_paths.txt
report_scenes hold fast
report_design_area

save_stage hold
