set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl

read_both_corners
read_db $::env(SCAN_DB)
read_modes
define_both_corners
source $flow/bank_clocks.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow/clock_routing.tcl

# The tree is estimated with the wire that the router gives the nets above the leaves, 22 ohm and
# 0.15 fF a micron with its vias as extracted on the routed top, well below the platform's clock figure.
set_wire_rc -clock -resistance 2.2e-2 -capacitance 1.5e-1

# The tree has two parts. The builder makes the register tree of the channel from the clock port, with
# the partitions and the spill banks off it. The partitions then get a trunk of their own along the middle
# of the channel: a buffer beside the port drives east to a buffer midway between the columns, which feeds
# a tap buffer in each column, and each tap feeds the clock pins of the column's two partitions, which
# face each other 91 um apart.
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
# Leaf nets run on M2 and M3 at about 60 ohm a micron with their vias, near three times the estimate of
# the upper nets, so each leaf's registers are kept within 25 um.
set leaf_span 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -no_inverters \
  -max_skew $clock_skew -max_slew $clock_slew -sink_clustering_max_diameter $leaf_span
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

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The trunk's cells stand on the nearest free site of a row, held there, and the legalizer moves the
# logic out of their way. Left to legalization in the crowded east half, two pin drivers had moved 20
# and 42 um from their pins, and the tap net took the detour.
proc fixed_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
proc fix_on_site {inst x y} {
  # room for the largest size that the trunk's sizing may give the cell
  set master [$inst getMaster]
  set width [expr {max([$master getWidth], [[[ord::get_db] findMaster BUFx24_ASAP7_75t_L] getWidth])}]
  set height [$master getHeight]
  set ::wanted_y $y
  set rows [lsort -command {apply {{a b} {
    expr {abs([[$a getBBox] yMin] - $::wanted_y) - abs([[$b getBBox] yMin] - $::wanted_y)}
  }}} [$::block getRows]]
  set boxes [fixed_boxes]
  foreach row [lrange $rows 0 5] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set base [expr {$x - ($x - [$box xMin]) % $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set free 1
        foreach fixed $boxes {
          lassign $fixed x0 y0 x1 y1
          if {$candidate < $x1 && $candidate + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate $row_y
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "cts: no free site for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# a new net is named after its driver with a suffix, since a net and an instance of one name are taken
# for each other in a parasitics file
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  return $net
}

proc clock_cell {master name feed x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [clock_net $name]
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $inst
}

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
set trunk_x [expr {[$port_box xMax] + [ord::microns_to_dbu 6]}]
set middle_x [expr {([lindex [dict get $taps west] 0] + [lindex [dict get $taps east] 0]) / 2}]
set trunk [clock_cell BUFx16f_ASAP7_75t_L clock_trunk $port_net $trunk_x $channel_y]
fix_on_site $trunk $trunk_x $channel_y
set middle [clock_cell BUFx16f_ASAP7_75t_L clock_trunk_middle [[$trunk findITerm Y] getNet] $middle_x $channel_y]
fix_on_site $middle $middle_x $channel_y
set middle_net [[$middle findITerm Y] getNet]
dict for {column tap_place} $taps {
  lassign $tap_place x y pins
  set tap [clock_cell BUFx16f_ASAP7_75t_L clock_tap_$column [[$middle findITerm Y] getNet] $x $y]
  fix_on_site $tap $x $y

  # a driver beside each clock pin keeps the edge at the partition sharp
  foreach pin $pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set driver [clock_cell BUFx12f_ASAP7_75t_L clock_pin_$name [[$tap findITerm Y] getNet] \
      $pin_x [expr {$pin_y + ($pin_y < $y ? 1 : -1) * [ord::microns_to_dbu 2]}]]
    fix_on_site $driver $pin_x [expr {$pin_y + ($pin_y < $y ? 1 : -1) * [ord::microns_to_dbu 2]}]
    $pin connect [[$driver findITerm Y] getNet]
  }
}
detailed_placement
read_modes_propagated
estimate_parasitics -placement

# The banks are clocked ahead of the slice registers that drive them (Floorplan, Clock tree). The write
# data of the east bank has about 150 ps of setup room at SS once its hold buffers are gone.
set leaves [ungated_leaves $port_net]
if {![llength $leaves]} {
  error "cts: the clock reaches no register through buffers alone"
}
set bank_lead_fast 30.0
set bank_lead_slow_limit 100.0
hang_banks $banks $leaves [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
  bank_clock $bank_lead_fast $bank_lead_slow_limit
detailed_placement
estimate_parasitics -placement

# The partitions are balanced against the top's registers at both corners. A delay cell goes in front of
# the register tree's root, or in front of a column's tap, wherever it lowers the largest offset of a
# partition's registers from the top's mean at either corner, until none does.
set latency [dict create slow [partition_latency [partition_view slow]] fast [partition_latency [partition_view fast]]]

# a delay cell in front of a buffer's input, placed on it, and its removal
proc insert_delay {target master name} {
  set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [clock_net $name]
  set feed [[$target findITerm A] getNet]
  [$target findITerm A] disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  [$target findITerm A] connect $net
  lassign [$target getLocation] x y
  place_cell $delay $x $y
  return $delay
}
proc remove_delay {delay target} {
  set feed [[$delay findITerm A] getNet]
  set net [[$delay findITerm Y] getNet]
  [$target findITerm A] disconnect
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  [$target findITerm A] connect $feed
}

proc register_root {} {
  foreach iterm [$::port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $::trunk} {
      return [$iterm getInst]
    }
  }
  error "cts: the clock port drives no register tree"
}
# The register tree takes its clock from the trunk's middle buffer, through a chain of delay cells beside
# it and a wire back west to the tree's root at the port. The run from the port to the middle is then
# common to both parts, and the wire back puts into the register tree about as much wire delay as the
# partitions' path holds beyond the middle, so that the balance found at SS holds at FF as well.
set root [register_root]
set feed_cell [clock_cell BUFx4_ASAP7_75t_L clock_delay_0 $middle_net $middle_x \
  [expr {$channel_y - [ord::microns_to_dbu 2]}]]
[$root findITerm A] disconnect
[$root findITerm A] connect [[$feed_cell findITerm Y] getNet]
set targets [list register_root $feed_cell]
foreach name $partitions {
  lappend targets clock_pin_$name [$block findInst clock_pin_$name]
}
set step 1
set added [list [$feed_cell getName]]
detailed_placement
estimate_parasitics -placement

# Whole delay cells go in front of the register tree's chain while the partitions are late, or in front
# of both taps while they are early, as long as one more is expected to lower the worst offset over both
# corners, by the shift that the last one of its kind gave (about 24 ps at SS and 14 ps at FF).
set shift [dict create register_root {24.0 14.0} taps {-24.0 -14.0}]
while {1} {
  set skews [partition_skews]
  report_skews cts $skews
  set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
  set kind [expr {$mean > 0 ? "register_root" : "taps"}]
  lassign [dict get $shift $kind] slow fast
  set expected [concat [lmap skew [lrange $skews 0 3] { expr {$skew - $slow} }] \
    [lmap skew [lrange $skews 4 7] { expr {$skew - $fast} }]]
  if {[worst_offset $expected] >= [worst_offset $skews]} break
  if {$step == 24} {
    error "cts: the trunk is not balanced after $step delay cells"
  }
  if {$kind eq "register_root"} {
    lappend added [[insert_delay [dict get $targets register_root] BUFx4_ASAP7_75t_L clock_delay_$step] getName]
    incr step
  } else {
    foreach column {west east} {
      lappend added [[insert_delay [$block findInst clock_tap_$column] BUFx4_ASAP7_75t_L clock_delay_$step] getName]
      incr step
    }
  }
  estimate_parasitics -placement
  set after [partition_skews]
  dict set shift $kind [list [expr {[lindex $skews 0] - [lindex $after 0]}] [expr {[lindex $skews 4] - [lindex $after 4]}]]
}

# A last small cell at the root may split what is left between the corners, and a partition early at
# both corners gets a small cell at its pin. Each goes in only where it lowers the worst offset over both
# corners.
proc try_delay {target master name} {
  set worst [worst_offset [partition_skews]]
  set delay [insert_delay $target $master $name]
  estimate_parasitics -placement
  set skews [partition_skews]
  if {[worst_offset $skews] < $worst - 0.5} {
    puts [format "cts: %s in front of %s, worst offset %.1f -> %.1f ps" $master [$target getName] $worst \
      [worst_offset $skews]]
    report_skews cts $skews
    return $delay
  }
  remove_delay $delay $target
  estimate_parasitics -placement
  return ""
}
foreach {name target} $targets {
  if {$name eq "register_root"} {
    set delay [try_delay $target BUFx2_ASAP7_75t_L clock_delay_$step]
  } elseif {[string match clock_pin_* $name]} {
    set skews [partition_skews]
    set index [lsearch -exact $partitions [string range $name 10 end]]
    if {[lindex $skews $index] > -5.0 || [lindex $skews [expr {$index + 4}]] > -5.0} continue
    set delay [try_delay $target BUFx2_ASAP7_75t_L clock_delay_$step]
  } else {
    continue
  }
  if {$delay ne ""} {
    lappend added [$delay getName]
    incr step
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $added] delay cells balance the trunk against the register tree"

# trunk sizes
for {set pass 0} {$pass < 2} {incr pass} {
  size_trunk {clock_tap_west clock_tap_east} $tap_sizes {}
  size_trunk [lrange [trunk_cells] 2 end] $pin_sizes {}
  size_trunk [delay_cells] $delay_sizes {}
}
report_skews cts [partition_skews]
puts "cts: trunk sizes [join [lmap name [concat [trunk_cells] [delay_cells]] { string cat $name = [[[$block findInst $name] getMaster] getName] }] {, }]"
detailed_placement
estimate_parasitics -placement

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
report_partition_balance func_fast
report_bank_clocks tree {func_fast func_slow}
report_scenes tree slow
report_scenes tree fast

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
report_partition_balance func_fast
report_bank_clocks cts {func_fast func_slow}
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt
report_scenes cts slow
report_scenes cts fast
report_design_area

apply_clock_rules M4-M7 {tsb_part}

save_stage cts
