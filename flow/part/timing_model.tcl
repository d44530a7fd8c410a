set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl

# one corner in the session, because with several loaded every view gets the slow corner's clock to output
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the constraints of the view's mode without the driving cell, which the model would count into every arc
set mode $::env(VIEW_MODE)
set mode_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set view_sdc $results/view_constraints/[file rootname [file tail $::env(VIEW_LIB)]].sdc
file mkdir [file dirname $view_sdc]
set input [open $mode_sdc]
set output [open $view_sdc w]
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
  error "timing_model: $mode_sdc has no set_driving_cell line to leave out"
}

# routed views take the extracted wires, the clock tree's views the estimate from the placement. The
# constraints are read again once the wires are there, since the port budgets count from the mean
# clock arrival.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $view_sdc
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints $view_sdc

# Functional mode holds scan_en at 0, so the chain heads' scan data is never taken. The flip-flop's scan
# data check keeps a default arc that this does not remove, so the check is disabled on every load of a
# scan input, and the functional view has no scan_in arc.
if {$mode eq "func"} {
  set heads 0
  set nets [get_nets -of_objects [get_ports {scan_in[*]}]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        set_disable_timing -from CLK -to SI $cell
        incr heads
      } elseif {[regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        error "timing_model: [get_full_name $pin] behind a scan input is neither a buffer nor a scan data pin"
      }
    }
  }
  if {!$heads} {
    error "timing_model: no scan_in port with a scan data pin to leave out of the functional view"
  }
  puts "timing_model: scan data checks of $heads chain heads left out"
}

# The view's clock tree paths run to every clock pin, the banks' included, and the banks are clocked ahead
# on purpose. The top balances against the registers alone, so the shift view's session, which the top's
# views come from, writes their mean insertion delay beside the views of its corner.
if {$mode eq "shift"} {
  set latency [mean_clock_arrival clk]
  regsub {_shift\.lib$} $::env(VIEW_LIB) .latency latency_file
  set stream [open $latency_file w]
  puts $stream [format %.2f $latency]
  close $stream
  puts [format "timing_model: registers' mean insertion delay %.1f ps, written to %s" $latency $latency_file]
}

puts [format "timing_model: %s setup WNS %.1f ps, hold WNS %.1f ps" [file tail $::env(VIEW_LIB)] \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)
puts "timing_model: wrote $::env(VIEW_LIB)"
