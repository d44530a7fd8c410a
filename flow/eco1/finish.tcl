set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl

read_scene_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $flow/eco1/timing.tcl
source $results/eco1_start.tcl
extract_and_time eco1

# Setup that the change took is won back by faster threshold flavours of cells where they stand, which
# keeps every place and wire. Only ends under the start's worst slack are touched, and the clock tree
# is left alone.
if {[worst_slack -max] < $start_setup} {
  repair_timing -setup -sequence vt_swap -setup_margin $start_setup -skip_last_gasp
  report_scenes vt_swap
}
report_win_paths eco1
puts [format "eco1: worst setup %.1f ps (start %.1f), worst hold %.1f ps (start %.1f)" \
  [worst_slack -max] $start_setup [worst_slack -min] $start_hold]

# the fill where no new cell stands, as the final stage places it
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies 0

report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/eco1_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco1_hold_paths.txt
report_design_area

set name $::env(DESIGN_NAME)
write_db $results/$name.odb
write_def $results/$name.def
write_verilog $results/$name.v
