# usage: openroad -exit tests/cases/routed_top_faults.tcl, with TECH_LEF, SC_LEF, MACRO_LEFS, PART_LEF,
# LAYOUT_DEF (the routed top) and FAULTY_DEF set
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(PART_LEF)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set die [$block getDieArea]

# u_part3 1.08 um lower and 0.144 um west of its neighbours, and u_part2 not mirrored
set inst [$block findInst u_part3]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[[$inst getBBox] xMin] - 144}] [expr {[[$inst getBBox] yMin] - 1080}]
$inst setPlacementStatus FIRM
set inst [$block findInst u_part2]
set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$corner
$inst setPlacementStatus FIRM

# the die 8 um taller, which widens the north margin past 12 um, and a flip-flop in the west margin
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 8000}]]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation 1000 100000
    break
  }
}

# the east spill bank turned with its pins to the east
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$box xMin] > [$die dx] / 2} {
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
  }
}

# a signal wire on M8
set wire [odb::dbWire_create [odb::dbNet_create $block fault_m8]]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
set y [lindex [[$block findTrackGrid [$tech findLayer M8]] getGridY] 3000]
$encoder addPoint 100000 $y
$encoder addPoint 120000 $y
$encoder end

# a clock wire on M5 across the middle of u_part0, which the partition owns
set clock [odb::dbNet_create $block fault_clock]
$clock setSigType CLOCK
set wire [odb::dbWire_create $clock]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M5] ROUTED
set part [[$block findInst u_part0] getBBox]
set x [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridX] 1000]
$encoder addPoint $x [expr {[$part yMin] + 20000}]
$encoder addPoint $x [expr {[$part yMin] + 40000}]
$encoder end

# a vrf_ pin on the east edge
set channel_middle [expr {([[[$block findInst u_part0] getBBox] yMin] + [[[$block findInst u_part2] getBBox] yMax]) / 2000.0}]
place_pin -pin_name vrf_opr_req_valid -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] $channel_middle] -force_to_die_boundary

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
puts "routed_top_faults: $swapped cells swapped to SLVT"

write_def $::env(FAULTY_DEF)
