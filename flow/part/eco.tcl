set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl

read_scene_libraries
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# the timer takes the extracted wires from the written file
proc extract_and_time {stage} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::results/eco.spef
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

set block [ord::get_db_block]
set setup_margin 5
set hold_margin 5
set rounds 3
# rounds go on while they gain, since a path that the repair cannot mend would repeat forever
set last_setup ""
for {set round 1} {$round <= $rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= 0 && $hold >= 0} break
  if {$last_setup ne "" && $hold >= 0 && $setup < $last_setup + 1.0} {
    puts [format "eco: round %d gained no setup, stopped at %.1f ps" [expr {$round - 1}] $setup]
    break
  }
  set last_setup $setup
  puts [format "eco: round %d from setup %.1f ps, hold %.1f ps" $round $setup $hold]

  # hold repair pads ends that meet narrowly too, so it runs only where hold fails
  set before [cell_states]
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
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
