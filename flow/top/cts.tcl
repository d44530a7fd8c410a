set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl

read_corner_libraries slow
read_db $::env(SCAN_DB)
read_modes
define_corner_scenes slow
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

# the tree's upper levels run on m5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# The spill banks leave the tree while it is built, since the builder would give them a branch of their
# own that arrives far ahead of the registers. The partitions stay: their views carry the insertion delay
# of their own trees, against which the builder balances the top's registers.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}
if {[llength $banks] != 2} {
  error "cts: expected two spill banks, found [llength $banks]"
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 20
# sign-off holds clock pins to 60 ps at the typical corner, and routed wires added up to 2 ps there over a
# tree built to that figure on estimated wires
set clock_slew 50
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -no_inverters \
  -max_skew $clock_skew -max_slew $clock_slew

# nets of the tree reached from the clock port through buffers alone that drive registers
proc ungated_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {[regexp {^SDFH} $master]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "cts: net [$net getName] has no driver"
}

# each bank hangs on a buffer of its own beside its clock pin, fed by the net that feeds the nearest
# ungated leaf buffer, so that it is clocked with the registers around it
set leaves [ungated_leaves [[$block findBTerm clk] getNet]]
if {![llength $leaves]} {
  error "cts: the clock reaches no register through buffers alone"
}
set index 0
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [[net_driver $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [net_driver $best]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # west of the pin, outside the bank's halo, where the slice logic sits
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 2.5]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s hangs on %s, fed like %s" [$bank getName] [$buffer getName] [$leaf_buffer getName]]
  incr index
}
global_connect
detailed_placement
check_placement

read_modes_propagated
estimate_parasitics -placement
report_clock_skew -digits 1

report_partition_balance func_slow
report_scenes tree slow

# setup with a margin for the routed wires, then hold in both modes
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

check_macros
check_supplies 0
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_partition_balance func_slow
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt
report_scenes cts slow
report_design_area

save_stage cts
