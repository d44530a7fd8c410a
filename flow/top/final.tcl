set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl
source $flow/bank_clocks.tcl

read_corner_libraries slow
read_db $::env(ROUTED_DB)
read_modes_propagated
define_corner_scenes slow
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# every gap in the channel's rows is filled, the taps stay
# A gap takes the implant of the cells beside it, so the fillers come in every threshold flavour.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
check_macros
check_supplies 0

set final $results/final
file mkdir $final
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog $final/$::env(DESIGN_NAME).v
puts "final: wrote $final/$::env(DESIGN_NAME).def"

# timing of the final layout at the slow corner, on the wires as sign-off extracts them
read_spef $::env(ROUTED_SPEF)
report_partition_balance func_slow
report_bank_clocks final func_slow
report_clock_skew -digits 1
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_paths.txt
write_worst_paths $reports/final_worst_paths.txt func_slow 200
report_scenes final slow
report_design_area
