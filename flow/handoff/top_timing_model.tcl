# usage: sta -exit top_timing_model.tcl, with HANDOFF_LIBS, MODEL_NETLIST, MODEL_SPEF, MODEL_SDC and MODEL_LIB set
set design tsb_top
set model $::env(MODEL_LIB)
set name [file rootname [file tail $model]]

# one corner in the session: the cells, the spill banks and the partition's view of this corner and mode
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $design
read_spef $::env(MODEL_SPEF)

# the hand-off constraints without the driving cell, which the model would count into every arc
set model_sdc $model.sdc
set input [open $::env(MODEL_SDC)]
set output [open $model_sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {!$dropped} {
  error "timing_model: $::env(MODEL_SDC) has no set_driving_cell line to leave out"
}
read_sdc $model_sdc
file delete $model_sdc

puts [format "timing_model: %s setup WNS %.1f ps, hold WNS %.1f ps" $name [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $name -cell_name $design $model
puts "timing_model: wrote $model"
