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

# The tree has two parts. The builder makes the register tree of the channel from the clock port, with
# the partitions and the spill banks off it. The partitions then get a trunk of their own along the middle
# of the channel: one buffer beside the port drives a wire east to a tap buffer in each column, and each tap
# feeds the clock pins of the column's two partitions, which face each other 91 um apart. The trunk is
# delayed until every partition's registers, its pin arrival plus the insertion delay of its view, meet
# the mean arrival of the top's registers.
set block [ord::get_db_block]
set partitions {u_part0 u_part1 u_part2 u_part3}
set port_net [[$block findBTerm clk] getNet]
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
foreach name $partitions {
  [[$block findInst $name] findITerm clk] disconnect
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 15
# sign-off holds clock pins to 60 ps at the typical corner, and routed wires added up to 2 ps there over a
# tree built to that figure on estimated wires
set clock_slew 50
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -no_inverters \
  -max_skew $clock_skew -max_slew $clock_slew
set port_net [[$block findBTerm clk] getNet]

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

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a new net is named after its driver with a suffix, since a net and an instance of one name are taken
# for each other in a parasitics file
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  return $net
}

# each bank hangs on a buffer of its own beside its clock pin, fed by the net that feeds the nearest
# ungated leaf buffer, so that it is clocked with the registers around it
set leaves [ungated_leaves $port_net]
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
  set net [clock_net "bank_clock_$index"]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # west of the pin, outside the bank's halo, where the slice logic sits
  place_cell $buffer [expr {$pin_x - [ord::microns_to_dbu 2.5]}] $pin_y
  puts [format "cts: %s hangs on %s, fed like %s" [$bank getName] [$buffer getName] [$leaf_buffer getName]]
  incr index
}

# trunk to the partitions: a driver beside the port, a second one in the middle of the channel between the
# columns, and a tap in each column between the clock pins of its two partitions, so that both taps lie the
# same distance from the second driver. Each tap drives a buffer beside each of its two clock pins.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_box [[$block findBTerm clk] getBBox]
set channel_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set taps {}
foreach {column north south} {west u_part0 u_part2 east u_part1 u_part3} {
  set pins [list [[$block findInst $north] findITerm clk] [[$block findInst $south] findITerm clk]]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  dict set taps $column [list [expr {$x / 2}] [expr {$y / 2}] $pins]
}
set trunk [odb::dbInst_create $block $trunk_master clock_trunk]
set trunk_net [clock_net clock_trunk]
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
place_cell $trunk [expr {[$port_box xMax] + [ord::microns_to_dbu 6]}] $channel_y
set middle [odb::dbInst_create $block $trunk_master clock_trunk_middle]
set middle_net [clock_net clock_trunk_middle]
[$middle findITerm A] connect $trunk_net
[$middle findITerm Y] connect $middle_net
place_cell $middle [expr {([lindex [dict get $taps west] 0] + [lindex [dict get $taps east] 0]) / 2}] $channel_y
dict for {column tap_place} $taps {
  lassign $tap_place x y pins
  set tap [odb::dbInst_create $block $trunk_master clock_tap_$column]
  set tap_net [clock_net clock_tap_$column]
  [$tap findITerm A] connect $middle_net
  [$tap findITerm Y] connect $tap_net
  place_cell $tap $x $y

  # a driver beside each clock pin keeps the edge at the partition sharp
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set driver [odb::dbInst_create $block $pin_master clock_pin_$name]
    set net [clock_net clock_pin_$name]
    [$driver findITerm A] connect $tap_net
    [$driver findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found pin_x pin_y
    place_cell $driver $pin_x [expr {$pin_y + ($pin_y < $y ? 1 : -1) * [ord::microns_to_dbu 2]}]
  }
}
detailed_placement
read_modes_propagated
estimate_parasitics -placement

# delay the partitions' clock pins, or the register tree behind the port, one buffer at a time, until the
# partitions' registers meet the top's within half a buffer's delay
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set latency [partition_latency [partition_view slow]]
proc partition_skews {} {
  set top_mean [mean_clock_arrival clk func_slow]
  lmap name $::partitions { expr {[pin_arrival $name/clk func_slow] + $::latency - $top_mean} }
}
proc register_root {} {
  foreach iterm [$::port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $::trunk} {
      return [$iterm getInst]
    }
  }
  error "cts: the clock port drives no register tree"
}
set step 0
set added {}
while {1} {
  set skews [partition_skews]
  set late [tcl::mathfunc::max {*}$skews]
  set early [tcl::mathfunc::min {*}$skews]
  puts [format "cts: partitions' registers against the top's: %s ps" [join [lmap skew $skews { format %+.1f $skew }] {, }]]
  if {$step == 24} {
    error "cts: the trunk is not balanced after $step delay buffers"
  }
  if {$late > 12.0 && $early > -12.0} {
    # the partitions are late, so the register tree waits behind a buffer at its root
    set root [register_root]
    set delay [odb::dbInst_create $block $delay_master clock_delay_$step]
    set net [clock_net clock_delay_$step]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $net
    lassign [$root getLocation] x y
    place_cell $delay $x $y
  } elseif {$early < -12.0} {
    # the earliest partition's column waits behind a buffer in front of its tap
    set name [lindex $partitions [lsearch -exact $skews $early]]
    set column [expr {$name in {u_part0 u_part2} ? "west" : "east"}]
    set tap [$block findInst clock_tap_$column]
    set net [clock_net clock_delay_$step]
    set delay [odb::dbInst_create $block $delay_master clock_delay_$step]
    set feed [[$tap findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    [$tap findITerm A] connect $net
    lassign [$tap getLocation] x y
    place_cell $delay $x $y
  } else {
    break
  }
  lappend added [$delay getName]
  incr step
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [llength $added] delay buffers balance the trunk against the register tree"

# the top's scan segments regrouped by clock leaf, ahead of the hold repair
source $flow/scan_reorder.tcl
reorder_scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}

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
