set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/top/scenes.tcl

read_both_corners
read_db $::env(ROUTE_DB)
read_modes_propagated
define_both_corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow/clock_routing.tcl

# The tree builder balances on estimated wires against the latency of the partition's routed view. The
# balance is measured here on the routed wires as sign-off extracts them, at SS and FF, and mended once.
# First the trunk's taps, pin drivers and delay cells are sized again, which moves single partitions,
# the columns and the register tree by a few ps at a time. Then, where the partitions' registers are still clocked late on the mean, the top's branches are
# delayed behind the point where they leave the partitions' path; where they are early, each
# partition's clock pin gets its own delay.
set block [ord::get_db_block]
set partitions {u_part0 u_part1 u_part2 u_part3}
set delay_cell BUFx4_ASAP7_75t_L

read_spef $::env(ROUTED_SPEF)
set latency [dict create slow [partition_latency [partition_view slow]] fast [partition_latency [partition_view fast]]]
set skews [partition_skews]
report_skews balance $skews
puts [format "balance: routed skew of the partitions' registers against the top's %s ps" \
  [join [lmap skew [lrange $skews 0 3] { format %+.1f $skew }] {, }]]

# Trunk sizes on the extracted wires, whose parasitics stay as they are, where a partition misses the
# target of 10 ps at either corner, inside the router's session of edits so that the nets of resized
# cells are routed again.
global_route -start_incremental
set sized [concat [trunk_cells] [delay_cells]]
set sizes_before [lmap name $sized { [[$block findInst $name] getMaster] getName }]
set balance_target 10.0
if {[worst_offset $skews] > $balance_target} {
  for {set pass 0} {$pass < 2} {incr pass} {
    size_trunk {clock_tap_west clock_tap_east} $tap_sizes {}
    size_trunk [lrange [trunk_cells] 2 end] $pin_sizes {}
    size_trunk [delay_cells] $delay_sizes {}
  }
}
set resized 0
foreach name $sized before $sizes_before {
  set after [[[$block findInst $name] getMaster] getName]
  if {$after ne $before} {
    puts "balance: $name $before -> $after"
    incr resized
  }
}
set skews [partition_skews]
report_skews balance $skews
set mean [expr {[tcl::mathop::+ {*}[lrange $skews 0 3]] / 4.0}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# nets from the clock port to the partitions' clock pins
proc partition_path_nets {} {
  set port_net [[$::block findBTerm clk] getNet]
  set nets [list $port_net]
  foreach name $::partitions {
    set net [[[$::block findInst $name] findITerm clk] getNet]
    while {$net ne $port_net && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "balance: $name's clock pin is reached through [expr {$driver eq "" ? "no driver" : [$driver getName]}]"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

# the loads on the partitions' path that lead elsewhere, grouped by net
proc top_branches {} {
  set path [partition_path_nets]
  set branches {}
  foreach net $path {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $::partitions} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [lsearch -exact $path [$output getNet]] >= 0} continue
      lappend loads $iterm
    }
    if {[llength $loads]} { lappend branches $net $loads }
  }
  return $branches
}

proc delay_chain {loads count name} {
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name ${name}_$i -net_name ${name}_$i \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -load_pins_on_diff_nets]
    set pins [get_pins [get_full_name $buffer]/A]
  }
}

# Delay of one buffer at the slow corner as sign-off read it: 36 ps in a chain on a top branch, 60 ps in
# front of a partition's clock pin. A change goes in only where it brings the skew nearer to 0.
set unit [expr {$mean > 0 ? 36.0 : 60.0}]
set count [expr {round(abs($mean) / $unit)}]
if {$count > 0 || $resized > 0} {
  if {$count == 0} {
    puts [format "balance: a mean skew of %+.1f ps is left as it is" $mean]
  } elseif {$mean > 0} {
    set index 0
    foreach {net loads} [top_branches] {
      delay_chain $loads $count clock_balance_$index
      incr index
    }
    puts "balance: $index top branches delayed by $count buffers"
  } else {
    foreach name $partitions {
      delay_chain [list [[$block findInst $name] findITerm clk]] $count clock_balance_$name
    }
    puts "balance: each partition's clock pin delayed by $count buffers"
  }
  detailed_placement
  check_placement
  apply_clock_rules M4-M7 {tsb_part}
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
} else {
  global_route -end_incremental
  puts [format "balance: a mean skew of %+.1f ps is left as it is" $mean]
}

set violations 0
file delete $reports/balance_drc.rpt
detailed_route -check_only -output_drc $reports/balance_drc.rpt
if {[file exists $reports/balance_drc.rpt]} {
  set stream [open $reports/balance_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "balance: $resized trunk cells resized, $count delay buffers added, $violations routing violations left"
check_supplies 0

# Timing after the change is left to the next stage, which reads the saved layout and its extraction.
save_stage balance
