set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl
source $flow/extraction.tcl

read_scene_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
set block [ord::get_db_block]

proc extract_and_time {stage} {
  extract_routed $::results/$stage.spef
  read_spef $::results/$stage.spef
  read_modes
  report_scenes $stage
}

# the commit's win registers, whose inputs the change reaches
proc report_win_paths {stage} {
  set ends [get_pins {u_commit.win_mask*/D}]
  foreach scene {func_slow func_fast} {
    set path_delay [expr {$scene eq "func_slow" ? "max" : "min"}]
    set worst [lindex [find_timing_paths -path_delay $path_delay -scenes $scene -to $ends -sort_by_slack] 0]
    puts [format "eco1: %s %s slack into win_mask %.1f ps from %s" $stage $scene \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]]]
  }
  report_checks -path_delay max -scenes func_slow -to $ends -fields {slew capacitance fanout} -digits 1 \
    > $::reports/eco1_${stage}_win_setup.txt
  report_checks -path_delay min -scenes func_fast -to $ends -digits 1 > $::reports/eco1_${stage}_win_hold.txt
}

extract_and_time start
report_win_paths start
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

# every start cell, which stays where it is while the new ones find legal places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the new gates and nets, and the register pins moved onto them
source $::env(ECO_NETS)
global_route -start_incremental
set touched {}
# Each new gate starts at the middle of the cells that drive its inputs, and a gate that drives a win
# register's input also counts that register, so that the nets that it taps gain only a short branch.
set loads {}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name group
  dict set loads $net_name [[$block findInst $inst_name] getLocation]
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco1: net [$net getName] has no driver"
}
foreach cell $eco_cells {
  lassign $cell name master_name group connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set points {}
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    } elseif {[[$inst findITerm $pin] getIoType] eq "INPUT"} {
      lappend points [driver_location $net]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
    if {[dict exists $loads $net_name]} {
      lappend points [dict get $loads $net_name]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $inst setPlacementStatus PLACED
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name group
  set iterm [[$block findInst $inst_name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
puts "eco1: [llength $eco_cells] cells added, [llength $eco_rewires] pins moved onto their nets"

# Only the new cells find legal places. The fill is taken out first and put back after routing, so the
# base layers change only where a new cell stands.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# The nets of the new cells and the nets that gained or lost a pin are routed again. The router may move
# other wires to make way, and the sign-off's frozen table counts every net whose wire changed.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets routed again"
global_route -end_incremental
file delete -force $reports/eco1_drc.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco1_drc.rpt]]]
puts "eco1: $violations violations left by the router"
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
puts "eco1: $antennas nets break the antenna rules"
extract_and_time eco1

# Setup that the change took is won back by faster threshold flavours of cells where they stand, which
# keeps every place and wire. Only ends under the start's worst slack are touched, and the clock tree
# is left alone.
if {[worst_slack -max] < $start_setup} {
  repair_timing -setup -sequence vt_swap -setup_margin $start_setup -skip_last_gasp
  report_scenes vt_swap
}
report_win_paths eco1
puts [format "eco1: worst setup %.1f ps (start %.1f), worst hold %.1f ps (start %.1f)" \
  [worst_slack -max] $start_setup [worst_slack -min] $start_hold]

# the fill where no new cell stands, as the final stage places it
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies 0

report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/eco1_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco1_hold_paths.txt
report_design_area

set name $::env(DESIGN_NAME)
write_db $results/$name.odb
write_def $results/$name.def
write_verilog $results/$name.v
