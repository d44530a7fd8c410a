set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl
source $flow/extraction.tcl

read_scene_libraries
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
source $flow/clock_routing.tcl
route_clock_first $bottom_routing_layer-$top_routing_layer {}

proc extract_and_time {stage} {
  extract_routed $::results/eco.spef
  read_spef $::results/eco.spef
  read_modes
  report_scenes $stage
}
extract_and_time routed

# places and masters of the cells, so that only new and changed cells move and lose their wires
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# a marker report from an earlier run must not stand for this one
file delete -force $reports/eco_drc.rpt

# Sign-off wants a buffer at every input that switches. Hold repair used to leave one on every input
# path, but with the port registers clocked early some inputs need none, so those get a buffer at the pin.
proc bare_inputs {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 1
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 0
      }
    }
    if {$bare} {
      lappend bterms $bterm
    }
  }
  return $bterms
}
set bare [bare_inputs]
puts "eco: [llength $bare] inputs reach their registers without a buffer"

set block [ord::get_db_block]
set setup_margin 5
# Hold is mended up to the floor that flat timing needs, since a partition's own hold reads 4 to 6 ps
# better alone than in the top.
set hold_floor 9.0
set hold_margin 10
# the hold buffers may not take setup below this, which keeps them off the port paths
set hold_setup_margin 28
set rounds 3
# rounds go on while they gain, since a path that the repair cannot mend would repeat forever
set last_setup ""
for {set round 1} {$round <= $rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= 0 && $hold >= $hold_floor && ![llength $bare]} break
  if {$last_setup ne "" && $hold >= $hold_floor && $setup < $last_setup + 1.0} {
    puts [format "eco: round %d gained no setup, stopped at %.1f ps" [expr {$round - 1}] $setup]
    break
  }
  set last_setup $setup
  puts [format "eco: round %d from setup %.1f ps, hold %.1f ps" $round $setup $hold]

  # hold repair pads every end under its margin, so it runs only where hold is under the floor
  set before [cell_states]
  global_route -start_incremental
  foreach bterm $bare {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer \
      -net_name port_net -location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
  }
  set bare {}
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < $hold_floor} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  }

  # cells that kept their master and place are locked while the new ones find legal places
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # nets of new, resized or moved cells are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round routes [dict size $touched] nets again"
  global_connect
  route_clock_first $bottom_routing_layer-$top_routing_layer {}
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
  extract_and_time eco_$round
}

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]
} else {
  detailed_route -check_only -output_drc $reports/eco_drc.rpt
  set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]
}
puts "eco: $violations violations left by the router"
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco: $antennas nets break the antenna rules"
check_supplies 0

report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_paths.txt
write_worst_paths $reports/eco_worst_paths.txt
report_clock_skew -digits 1
report_scenes eco
report_design_area

save_stage eco
