# usage: sta -exit readback_timing.tcl, with HANDOFF_LIBS, READBACK_NETLIST, READBACK_SPEF, READBACK_SDC,
# READBACK_DESIGN, READBACK_MODE, READBACK_CORNER and READBACK_OUT set
proc input {name} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "readback: $file ($name) is missing"
    }
  }
  return $::env($name)
}

# runs a command and stops on any warning or error that the caller does not expect
proc checked {what command {expected {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "readback: $what: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ($expected eq "" || ![regexp $expected $line])} {
      error "readback: $what: $line"
    }
  }
  return $text
}

set design $::env(READBACK_DESIGN)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set netlist [input READBACK_NETLIST]
set spef [input READBACK_SPEF]
set sdc [input READBACK_SDC]

# the kit's liberty repeats a timing group on some output pins (message 1212), which the timer ignores
foreach lib [input HANDOFF_LIBS] {
  checked "reading $lib" {read_liberty $lib} {^Warning 1212:}
}
checked "reading $netlist" {read_verilog $netlist}
set text [checked "linking $design" {link_design $design} {^Warning 198: .* module \S+ not found\. Creating black box}]

# a cell without liberty must be a filler or a tap, which has no pins
set unlinked {}
foreach {- module} [regexp -all -inline -line {module (\S+) not found\.} $text] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    lappend unlinked $module
  }
}
if {[llength $unlinked]} {
  error "readback: cells without liberty: [lsort -unique $unlinked]"
}

# every net with a load takes its wires from the hand-off parasitics. Some full adders leave their carry
# output open, and that net has none.
checked "reading $spef" {read_spef $spef}
set text [checked "annotation" {report_parasitic_annotation -report_unannotated}]
if {[regexp -all {Found \d+ } $text] != 2} {
  error "readback: cannot read the parasitic annotation report"
}
set bare 0
foreach line [split $text \n] {
  set driver [get_pins -quiet [string trim $line]]
  if {![llength $driver]} continue
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  error "readback: $bare loaded nets have no parasitics in $spef"
}

checked "reading $sdc" {read_sdc $sdc}
set setup [worst_slack -max]
set hold [worst_slack -min]
set output [open $::env(READBACK_OUT) w]
puts $output [join [list $design $mode $corner [format %.3f $setup] [format %.3f $hold]] \t]
close $output
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "readback: %s %s %s setup %.1f ps hold %.1f ps" $design $mode $corner $setup $hold]
