# usage: openroad -exit scripts/check_layout.tcl, with TECH_LEF, SC_LEF, MACRO_LEFS and LAYOUT_DEF set, the
# routed DEF of the partition or of the top; the top also needs PART_LEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
  read_lef $::env(PART_LEF)
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set die [$block getDieArea]
proc um {dbu} {
  expr {double($dbu) / [$::tech getDbUnitsPerMicron]}
}

set missed 0
proc judge {name ok text} {
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr ::missed
  }
}

# Cells are the standard cells that the netlist holds. Taps, fillers and decaps are left out, as in
# the cell counts of every stage, because they are all regular-Vt and would only dilute the share.
set slvt_limit 28.0
set cells 0
set slvt 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]] || ![string match CORE* [$master getType]]} {
    lappend unknown [$master getName]
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set unknown [lsort -unique $unknown]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
judge slvt [expr {$cells > 0 && ![llength $unknown] && $share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%; %d taps, fillers and decaps not counted%s" \
    $slvt $cells $share $slvt_limit $physical [expr {[llength $unknown] ? "; masters of no known flavour: [join $unknown {, }]" : ""}]]
# counts for the share of the whole block
puts "figures $level cells $cells slvt $slvt"

# every wire and via of the routed nets, as {net layer box} with the via's upper layer
proc routed_shapes {} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [odb::dbWirePathShape_shape_get $piece]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [$via getTopLayer]
          } else {
            set layer [$shape getTechLayer]
          }
          lappend shapes [list $net $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        lappend shapes [list $net $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}
proc supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc level_of {name} {
  [$::tech findLayer $name] getRoutingLevel
}
set shapes [routed_shapes]

if {$level eq "tsb_part"} {
  # utilization as the floorplan defines it: cells and taps plus macros over the core area. The figure
  # at global placement is held to 51 to 55%; the routed layout adds the clock tree and the setup and
  # hold repair, and may take up to 60% before the partition outline has to grow.
  set utilization_band {51.0 60.0}
  set core [$block getCoreArea]
  set standard 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set standard [expr {$standard + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * ($standard + $macro) / $core_area}]
  lassign $utilization_band low high
  judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core routed (%.0f um2 of cells and taps, %.0f um2 of macros), target 53%% at placement, band %.0f to %.0f%%" \
      $utilization [um [um $standard]] [um [um $macro]] $low $high]

  # nothing routed above M6
  set limit [level_of M6]
  set highest_signal 0
  set highest_supply 0
  set above {}
  foreach shape $shapes {
    lassign $shape net layer
    set routing [$layer getRoutingLevel]
    if {[supply $net]} {
      set highest_supply [expr {max($highest_supply, $routing)}]
    } else {
      set highest_signal [expr {max($highest_signal, $routing)}]
    }
    if {$routing > $limit} {
      lappend above [$net getName]
    }
  }
  set above [lsort -unique $above]
  judge routed_layers [expr {![llength $above]}] \
    "signal wires up to M$highest_signal, supply wires up to M$highest_supply, limit M6[expr {[llength $above] ? "; above it: [join [lrange $above 0 4] {, }]" : ""}]"

  # m6 tracks left free for the top in the bands, which are the M6 routing blockages
  set m6 [$tech findLayer M6]
  set half [expr {[$m6 getWidth] / 2}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set in_bands {}
  set intruders {}
  foreach shape $shapes {
    lassign $shape net layer box
    if {$layer ne $m6} continue
    foreach band $bands {
      if {[overlaps $box $band]} {
        lappend in_bands $box
        if {![supply $net]} {
          lappend intruders [$net getName]
        }
      }
    }
  }
  set grid [$block findTrackGrid $m6]
  set tracks {}
  if {$grid ne "NULL"} {
    set tracks [$grid getGridY]
  }
  set free 0
  foreach y $tracks {
    set line [list [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]]
    set inside 0
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if {$x0 <= [$die xMin] && $x1 >= [$die xMax] && $y - $half >= $y0 && $y + $half <= $y1} {
        set inside 1
      }
    }
    if {!$inside} continue
    set taken 0
    foreach box $in_bands {
      if {[overlaps $box $line]} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      incr free
    }
  }
  set intruders [lsort -unique $intruders]
  set reserved [expr {[llength $tracks] ? double($free) / [llength $tracks] : 0}]
  judge m6_reserved [expr {$reserved >= 1.0 / 3 && ![llength $intruders]}] \
    [format "%d of %d M6 tracks free in %d bands (%.1f%%), at least a third; %d signal nets on M6 in a band%s" \
      $free [llength $tracks] [llength $bands] [expr {100 * $reserved}] [llength $intruders] \
      [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]
} elseif {$level eq "tsb_top"} {
  set plain_limit 12.0
  set partitions {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tsb_part"} {
      dict set partitions [$inst getName] $inst
    } elseif {[$master isBlock]} {
      lappend banks $inst
    }
  }

  # partitions in two columns and two rows, the south row mirrored about the x axis
  set names [lsort [dict keys $partitions]]
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
    judge part_places 0 "expected u_part0 to u_part3, found [join $names {, }]"
    judge part_mirror 0 "no partitions to judge"
    judge part_pins 0 "no partitions to judge"
    judge channels 0 "no partitions to judge"
    set partitions {}
  }
  if {[dict size $partitions]} {
    foreach name $names {
      set box($name) [[dict get $partitions $name] getBBox]
    }
    set faults {}
    foreach {a b} {u_part0 u_part2 u_part1 u_part3} {
      if {[$box($a) xMin] != [$box($b) xMin]} {
        lappend faults [format "%s at x %.3f, %s at x %.3f" $a [um [$box($a) xMin]] $b [um [$box($b) xMin]]]
      }
    }
    foreach {a b} {u_part0 u_part1 u_part2 u_part3} {
      if {[$box($a) yMin] != [$box($b) yMin]} {
        lappend faults [format "%s at y %.3f, %s at y %.3f" $a [um [$box($a) yMin]] $b [um [$box($b) yMin]]]
      }
    }
    if {[$box(u_part1) xMin] < [$box(u_part0) xMax] || [$box(u_part0) yMin] < [$box(u_part2) yMax]} {
      lappend faults "the partitions overlap or stand in the wrong quarters"
    }
    foreach name $names {
      if {[[dict get $partitions $name] getPlacementStatus] ne "FIRM" && [[dict get $partitions $name] getPlacementStatus] ne "LOCKED"} {
        lappend faults "$name is [[dict get $partitions $name] getPlacementStatus]"
      }
    }
    judge part_places [expr {![llength $faults]}] \
      [format "columns at x %.3f and %.3f, rows at y %.3f and %.3f um%s" [um [$box(u_part0) xMin]] [um [$box(u_part1) xMin]] \
        [um [$box(u_part2) yMin]] [um [$box(u_part0) yMin]] [expr {[llength $faults] ? ": [join $faults {; }]" : ""}]]

    set faults {}
    foreach name $names orient {R0 R0 MX MX} {
      if {[[dict get $partitions $name] getOrient] ne $orient} {
        lappend faults "$name is [[dict get $partitions $name] getOrient], not $orient"
      }
    }
    judge part_mirror [expr {![llength $faults]}] \
      "[join [lmap name $names {list $name [[dict get $partitions $name] getOrient]}] {, }][expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"

    # pins on the edge that faces the central channel, facing pins at the same x
    set off_edge {}
    set pin_count 0
    foreach name $names {
      set inst [dict get $partitions $name]
      set north [expr {$name in {u_part0 u_part1}}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x($name,[[$iterm getMTerm] getName]) [expr {[$pin xMin] + [$pin xMax]}]
        incr pin_count
        if {($north && [$pin yMin] != [$box($name) yMin]) || (!$north && [$pin yMax] != [$box($name) yMax])} {
          lappend off_edge "$name/[[$iterm getMTerm] getName]"
        }
      }
    }
    set apart {}
    foreach {a b} {u_part0 u_part2 u_part1 u_part3} {
      foreach key [array names x $a,*] {
        set pin [lindex [split $key ,] 1]
        if {![info exists x($b,$pin)] || $x($b,$pin) != $x($key)} {
          lappend apart "$a/$pin"
        }
      }
    }
    judge part_pins [expr {$pin_count > 0 && ![llength $off_edge] && ![llength $apart]}] \
      [format "%d partition signal pins, %d off the edge facing the channel, %d facing pins at different x%s" \
        $pin_count [llength $off_edge] [llength $apart] \
        [expr {[llength $off_edge] + [llength $apart] ? ": [join [lrange [concat $off_edge $apart] 0 4] {, }]" : ""}]]

    # plain channels: the margins and the channel between the columns, with no cells but repeaters
    set widths [list \
      west [um [expr {max([$box(u_part0) xMin], [$box(u_part2) xMin]) - [$die xMin]}]] \
      east [um [expr {[$die xMax] - min([$box(u_part1) xMax], [$box(u_part3) xMax])}]] \
      south [um [expr {max([$box(u_part2) yMin], [$box(u_part3) yMin]) - [$die yMin]}]] \
      north [um [expr {[$die yMax] - min([$box(u_part0) yMax], [$box(u_part1) yMax])}]] \
      between [um [expr {max([$box(u_part1) xMin] - [$box(u_part0) xMax], [$box(u_part3) xMin] - [$box(u_part2) xMax])}]]]
    set channel_low [expr {max([$box(u_part2) yMax], [$box(u_part3) yMax])}]
    set channel_high [expr {min([$box(u_part0) yMin], [$box(u_part1) yMin])}]
    set in_plain {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
      set cell [$inst getBBox]
      if {[$cell yMin] >= $channel_low && [$cell yMax] <= $channel_high} continue
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend in_plain [$inst getName]
      }
    }
    set widest [tcl::mathfunc::max {*}[dict values $widths]]
    judge channels [expr {$widest <= $plain_limit && ![llength $in_plain]}] \
      "[join [lmap {side width} $widths {format "%s %.2f" $side $width}] {, }] um, limit $plain_limit um;\
 [llength $in_plain] cells other than repeaters outside the central channel[expr {[llength $in_plain] ? ": [join [lrange $in_plain 0 4] {, }]" : ""}]"

    # spill banks upright in the central channel, one in front of each column, pins west towards their slice
    set faults {}
    set distances {}
    set columns {}
    foreach bank $banks {
      set name [$bank getName]
      set outline [$bank getBBox]
      if {[$bank getOrient] ne "R0"} {
        lappend faults "$name is [$bank getOrient]"
      }
      if {[$outline yMin] < $channel_low || [$outline yMax] > $channel_high} {
        lappend faults "$name leaves the central channel"
      }
      set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
      if {$middle >= [$box(u_part0) xMin] && $middle <= [$box(u_part0) xMax]} {
        lappend columns west
      } elseif {$middle >= [$box(u_part1) xMin] && $middle <= [$box(u_part1) xMax]} {
        lappend columns east
      } else {
        lappend faults "$name stands in front of no column"
      }
      set off_west 0
      set sum 0.0
      set count 0
      foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getBBox] xMin] != [$outline xMin]} {
          incr off_west
        }
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] eq $bank} continue
          set cell [[$other getInst] getBBox]
          set sum [expr {$sum + ([$cell xMin] + [$cell xMax]) / 2.0}]
          incr count
        }
      }
      if {$off_west} {
        lappend faults "$name has $off_west pins off its west edge"
      }
      set distance [expr {$count ? [um [expr {[$outline xMin] - $sum / $count}]] : 0}]
      if {$distance <= 0} {
        lappend faults "the logic of $name lies east of its pins"
      }
      lappend distances [format "%.1f" $distance]
    }
    if {[lsort $columns] ne {east west}} {
      lappend faults "banks in front of the columns: [join [lsort $columns] {, }]"
    }
    judge spill_banks [expr {[llength $banks] == 2 && ![llength $faults]}] \
      "[llength $banks] banks, [join [lmap bank $banks {$bank getOrient}] {, }], their logic [join $distances { and }] um west of their pins[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"

    # top pins: vrf_ on the west edge and rt_ on the east edge, all within the central channel
    set counts {vrf_ 0 rt_ 0 other 0}
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set group [expr {[string match vrf_* $name] ? "vrf_" : [string match rt_* $name] ? "rt_" : "other"}]
      dict incr counts $group
      foreach bpin [$bterm getBPins] {
        foreach pin [$bpin getBoxes] {
          set west [expr {[$pin xMin] == [$die xMin]}]
          set east [expr {[$pin xMax] == [$die xMax]}]
          set inside [expr {[$pin yMin] >= $channel_low && [$pin yMax] <= $channel_high}]
          if {!$inside || ($group eq "vrf_" && !$west) || ($group eq "rt_" && !$east) || ($group eq "other" && !$west && !$east)} {
            lappend misplaced $name
          }
        }
      }
    }
    set misplaced [lsort -unique $misplaced]
    judge top_pins [expr {[dict get $counts vrf_] > 0 && [dict get $counts rt_] > 0 && ![llength $misplaced]}] \
      [format "%d vrf_ pins west, %d rt_ pins east, %d others on those edges, all within the central channel; %d misplaced%s" \
        [dict get $counts vrf_] [dict get $counts rt_] [dict get $counts other] [llength $misplaced] \
        [expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]]
  }

  # signals route up to M7; M8 and M9 carry VDD and VSS only
  set limit [level_of M7]
  set highest 0
  set above {}
  set upper {}
  set power_shapes {}
  foreach shape $shapes {
    lassign $shape net layer
    set routing [$layer getRoutingLevel]
    if {$routing > $limit} {
      if {[$net getName] in {VDD VSS} && [supply $net]} {
        dict incr power_shapes "[$net getName] [$layer getName]"
      } else {
        lappend upper [$net getName]
      }
    }
    if {![supply $net]} {
      set highest [expr {max($highest, $routing)}]
      if {$routing > $limit} {
        lappend above [$net getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        set routing [[$pin getTechLayer] getRoutingLevel]
        set highest [expr {max($highest, $routing)}]
        if {$routing > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  set above [lsort -unique $above]
  judge signal_layers [expr {![llength $above]}] \
    "signal wires and pins up to M$highest, limit M7[expr {[llength $above] ? "; above it: [join [lrange $above 0 4] {, }]" : ""}]"

  set upper [lsort -unique $upper]
  set carried [lmap key {{VDD M8} {VSS M8} {VDD M9} {VSS M9}} {
    expr {[dict exists $power_shapes $key] ? [dict get $power_shapes $key] : 0}
  }]
  judge power_layers [expr {![llength $upper] && [lsearch -exact $carried 0] < 0}] \
    [format "M8 holds %d VDD and %d VSS shapes, M9 %d and %d; %d other nets above M7%s" {*}$carried [llength $upper] \
      [expr {[llength $upper] ? ": [join [lrange $upper 0 4] {, }]" : ""}]]

  # Clock wires stay in the central channel, whose partition pins face it. Over a partition they may run
  # only where the top owns the tracks: on M7, or on M6 clear of the partition's M6 obstructions (the
  # bands). Wire in the plain channels is counted, not refused.
  set obstructions {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    if {![info exists box($name)]} continue
    set inst [$block findInst $name]
    set origin_x [$box($name) xMin]
    set origin_y [$box($name) yMin]
    set height [[$inst getMaster] getHeight]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
      if {[$inst getOrient] eq "MX"} {
        lappend obstructions [list [expr {$origin_x + [$obstruction xMin]}] [expr {$origin_y + $height - [$obstruction yMax]}] \
          [expr {$origin_x + [$obstruction xMax]}] [expr {$origin_y + $height - [$obstruction yMin]}]]
      } else {
        lappend obstructions [list [expr {$origin_x + [$obstruction xMin]}] [expr {$origin_y + [$obstruction yMin]}] \
          [expr {$origin_x + [$obstruction xMax]}] [expr {$origin_y + [$obstruction yMax]}]]
      }
    }
  }
  if {![info exists channel_low]} {
    set channel_low [$die yMax]
    set channel_high [$die yMin]
  }
  set pin_boxes {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set iterm [[$block findInst $name] findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      lappend pin_boxes [$iterm getNet] [list [expr {[$pin xMin] - 200}] [expr {[$pin yMin] - 200}] \
        [expr {[$pin xMax] + 200}] [expr {[$pin yMax] + 200}]]
    }
  }
  set clock_nets 0
  set outside 0.0
  set plain 0.0
  set by_net {}
  set intruders {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  foreach shape $shapes {
    lassign $shape net layer rect
    if {[$net getSigType] ne "CLOCK"} continue
    lassign $rect x0 y0 x1 y1
    if {$y0 >= $channel_low && $y1 <= $channel_high} continue
    set length [um [expr {max($x1 - $x0, $y1 - $y0)}]]
    set over {}
    foreach name {u_part0 u_part1 u_part2 u_part3} {
      if {[info exists box($name)] && [overlaps $rect [list [$box($name) xMin] [$box($name) yMin] [$box($name) xMax] [$box($name) yMax]]]} {
        set over $name
      }
    }
    if {$over eq ""} {
      set plain [expr {$plain + $length}]
      continue
    }
    set access 0
    foreach {pin_net pin_box} $pin_boxes {
      if {$pin_net eq $net && [overlaps $rect $pin_box]} {
        set access 1
      }
    }
    if {$access} continue
    set outside [expr {$outside + $length}]
    dict set by_net [$net getName] [expr {[dict exists $by_net [$net getName]] ? [dict get $by_net [$net getName]] + $length : $length}]
    set owned [expr {[$layer getName] eq "M7"}]
    if {[$layer getName] eq "M6"} {
      set owned 1
      foreach obstruction $obstructions {
        if {[overlaps $rect $obstruction]} {
          set owned 0
          break
        }
      }
    }
    if {!$owned} {
      lappend intruders "[$net getName] on [$layer getName] over $over"
    }
  }
  set intruders [lsort -unique $intruders]
  set longest [lrange [lsort -stride 2 -index 1 -real -decreasing $by_net] 0 5]
  judge clock_channel [expr {$clock_nets > 0 && ![llength $intruders]}] \
    [format "%d clock nets; %.1f um of clock wire on %d nets over the partitions, all on M7 or in the M6 bands%s; %.1f um in the plain channels; longest %s" \
      $clock_nets $outside [dict size $by_net] [expr {[llength $intruders] ? ", except [llength $intruders]: [join [lrange $intruders 0 4] {, }]" : ""}] $plain \
      [join [lmap {name length} $longest { format "%s %.1f" $name $length }] {, }]]
} else {
  judge design 0 "$level is neither tsb_part nor tsb_top"
}

if {$missed} {
  puts "check_layout: $level, $missed targets missed"
  exit 1
}
puts "check_layout: $level, all targets met"
