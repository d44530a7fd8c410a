# usage: openroad -exit tests/cases/routed_part_faults.tcl, with TECH_LEF, SC_LEF, MACRO_LEFS, LAYOUT_DEF (the
# routed partition) and FAULTY_DEF set
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# a pin on the north edge, and one on M7
place_pin -pin_name step_in_valid -layer M5 -location [list 60 $height] -force_to_die_boundary
place_pin -pin_name "step_in_beat\[0\]" -layer M7 -location {90 0} -force_to_die_boundary

# a west-column sram turned with its pins to the west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
    break
  }
}

# the lowest band given up, a signal wire on M6 in the next one and one on M7
proc add_wire {name layer x0 y0 x1 y1} {
  set wire [odb::dbWire_create [odb::dbNet_create $::block $name]]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}
set bands [lsort -integer -index 1 [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  list $obstruction [$box yMin] [$box yMax]
}]]
odb::dbObstruction_destroy [lindex $bands 0 0]
set band_middle [expr {([lindex $bands 1 1] + [lindex $bands 1 2]) / 2}]
foreach y [[$block findTrackGrid [$tech findLayer M6]] getGridY] {
  if {$y >= $band_middle} break
}
add_wire fault_m6 M6 40000 $y 50000 $y
set x [lindex [[$block findTrackGrid [$tech findLayer M7]] getGridX] 1000]
add_wire fault_m7 M7 $x 80000 $x 90000

# cells turned to SLVT until they make up 40%
set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L)$} $name]} continue
  lappend cells $inst
}
set swapped 0
foreach inst $cells {
  if {$swapped >= 0.4 * [llength $cells]} break
  set slvt [$db findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}

# extra cells on top of each other until the core is 62% full
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set extra [$db findMaster DFFHQNx3_ASAP7_75t_SL]
set extra_area [expr {double([$extra getWidth]) * [$extra getHeight]}]
set wanted [expr {0.62 * [$core dx] * [$core dy] - $used}]
for {set index 0} {$index * $extra_area < $wanted} {incr index} {
  set inst [odb::dbInst_create $block $extra fault_cell_$index]
  $inst setLocation [expr {[$core xMin] + 30000}] [expr {[$core yMin] + 99900}]
  $inst setPlacementStatus PLACED
}
puts "routed_part_faults: $swapped cells swapped to SLVT, $index cells added"

write_def $::env(FAULTY_DEF)
