set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl

read_scene_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $flow/eco1/timing.tcl

extract_and_time start
report_win_paths start
set file [open $results/eco1_start.tcl w]
puts $file "set start_setup [worst_slack -max]"
puts $file "set start_hold [worst_slack -min]"
close $file

# every start cell, which stays where it is while the new ones find legal places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the new gates and nets, and the register pins moved onto them
source $::env(ECO_NETS)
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

# The nets of the new cells and the nets that lost a pin are routed again by the next session, with
# every other wire held, so that no neighbour and no clock net gives way.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $results/eco1_route_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "eco1: [dict size $touched] nets to route again"
write_def $results/eco1_placed.def
