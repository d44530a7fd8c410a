# usage: openroad -exit readback_floorplan.tcl, with TECH_LEF, SC_LEF, SITE, READBACK_LEF, READBACK_LIB,
# READBACK_PERIOD and READBACK_DIR set
foreach name {READBACK_LEF READBACK_LIB} {
  if {![file readable $::env($name)]} {
    error "readback: $::env($name) ($name) is missing"
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)
set master [[ord::get_db] findMaster tsb_top]
if {$master eq "NULL"} {
  error "readback: $::env(READBACK_LEF) has no macro tsb_top"
}

# a wrapper that holds the block as its one instance, with a port for every signal pin
set directions {}
set bits {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name $direction
  dict lappend bits $name $bit
}
set wrapper $::env(READBACK_DIR)/wrapper.v
set output [open $wrapper w]
puts $output "module handoff_wrapper ([join [dict keys $directions] {, }]);"
dict for {name indices} $bits {
  set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
  puts $output "  [dict get $directions $name] $range$name;"
}
puts $output "  tsb_top u_block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design handoff_wrapper

# the block placed in a die with a 10 um margin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 20}] [expr {$height + 20}]] \
  -core_area [list 10 10 [expr {$width + 10}] [expr {$height + 10}]] -site $::env(SITE)
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set die [$block getDieArea]
if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
  error "readback: tsb_top does not fit its die"
}

# every signal pin has a shape and a Liberty port, and the supply pins reach M9
set shapeless 0
set untimed {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![llength [$mterm getMPins]]} {
    incr shapeless
  }
  set pin [get_pins u_block/[$mterm getName]]
  if {[$pin liberty_port] eq "NULL"} {
    lappend untimed [$mterm getName]
  }
}
if {$shapeless || [llength $untimed]} {
  error "readback: $shapeless signal pins without a shape, [llength $untimed] without a Liberty port: [lrange $untimed 0 9]"
}
foreach supply {VDD VSS} {
  set layers {}
  set mterm [$master findMTerm $supply]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {"M9" ni $layers} {
    error "readback: supply pin $supply has no shape on M9"
  }
}

# arcs of the model by kind, and the wrapper timed with its ports on the clock's edge
set cell [get_lib_cells */tsb_top]
set checked {}
set launched {}
set through {}
foreach arcs [$cell timing_arc_sets] {
  set role [$arcs role]
  if {$role eq "setup"} {
    dict set checked [[$arcs to] bus_name] 1
  } elseif {$role eq "Reg Clk to Q"} {
    dict set launched [[$arcs to] bus_name] 1
  } elseif {$role eq "combinational"} {
    dict set through [[$arcs to] bus_name] 1
  }
}
if {![dict size $checked] || ![dict size $launched]} {
  error "readback: $::env(READBACK_LIB) has no setup checks or no clocked outputs"
}
create_clock -name clk -period $::env(READBACK_PERIOD) [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
puts [format "readback: %s and %s in a %.2f x %.2f um die, %d signal pins, supply pins %s on M9" \
  [file tail $::env(READBACK_LEF)] [file tail $::env(READBACK_LIB)] [expr {$width + 20}] [expr {$height + 20}] \
  [expr {[llength [$instance getITerms]] - [llength $supplies]}] [join $supplies {, }]]
puts [format "readback: %s has setup checks on %d pins, clocked arcs to %d and combinational arcs to %d" \
  [file tail $::env(READBACK_LIB)] [dict size $checked] [dict size $launched] [dict size $through]]
puts [format "readback: wrapper with its ports on the clock edge, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
