set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl
source $flow/bank_clocks.tcl

read_scene_libraries
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes
define_scenes

# the final extraction, with the cut resistances that sign-off sets
read_spef $::env(FINAL_SPEF)
read_modes
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_paths.txt
write_worst_paths $reports/final_worst_paths.txt
report_clock_skew -digits 1
report_clock_tree final
report_bank_clocks final {func_fast func_slow}
report_scenes final
report_design_area
