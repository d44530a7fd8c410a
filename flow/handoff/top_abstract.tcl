# usage: openroad -exit top_abstract.tcl, with TECH_LEF, SC_LEF, HANDOFF_LEFS, LAYOUT_DEF and ABSTRACT_LEF set
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}

set abstract $::env(ABSTRACT_LEF)
set scratch $abstract.full
write_abstract_lef -bloat_occupied_layers $scratch
set input [open $scratch]
set lines [split [read $input] \n]
close $input
file delete $scratch

proc to_dbu {values} {
  lmap value $values {expr {round($value * $::dbu)}}
}
proc clip {rect} {
  lassign $rect xl yl xh yh
  lassign $::outline left bottom right top
  list [expr {max($xl, $left)}] [expr {max($yl, $bottom)}] [expr {min($xh, $right)}] [expr {min($yh, $top)}]
}
proc rect_line {indent rect} {
  format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $rect {expr {double($value) / $::dbu}}]
}

# the outline less the given rectangles, cut into horizontal slices at every edge and merged again where
# neighbouring slices keep the same stretches
proc outline_less {holes} {
  lassign $::outline left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique [lmap value $edges {expr {max($bottom, min($top, $value))}}]]
  set open {}
  set done {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covers {}
    foreach hole $holes {
      lassign $hole xl yl xh yh
      if {$yl <= $low && $yh >= $high} {
        lappend covers [list $xl $xh]
      }
    }
    set stretches {}
    set x $left
    foreach cover [lsort -integer -index 0 $covers] {
      lassign $cover xl xh
      if {$xl > $x} {
        lappend stretches [list $x $xl]
      }
      set x [expr {max($x, $xh)}]
    }
    if {$x < $right} {
      lappend stretches [list $x $right]
    }
    set next {}
    foreach stretch $stretches {
      dict set next $stretch [expr {[dict exists $open $stretch] ? [dict get $open $stretch] : $low}]
    }
    dict for {stretch start} $open {
      if {![dict exists $next $stretch]} {
        lappend done [list [lindex $stretch 0] $start [lindex $stretch 1] $low]
      }
    }
    set open $next
  }
  dict for {stretch start} $open {
    lappend done [list [lindex $stretch 0] $start [lindex $stretch 1] $top]
  }
  return $done
}

# supply pins
# The chip's grid reaches the block on M9 and M8 alone, so the supply pins keep their shapes on those two
# layers. The rail and strap ends that the tool also writes as pin shapes on M1, M2 and M6 at the west
# and east edges are left under the obstruction, so that no abutting block joins them.
set grid_layers {M8 M9}
set kept {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} continue
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {$pin ni $supplies} continue
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {[regexp {^\s*POLYGON} $line]} {
    error "abstract: a polygon in supply pin $pin is not handled"
  }
  if {$layer in $grid_layers && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> xl yl xh yh]} {
    dict lappend kept [list $pin $layer] [clip [to_dbu [list $xl $yl $xh $yh]]]
  }
}
foreach supply $supplies {
  if {![dict exists $kept [list $supply M9]]} {
    error "abstract: the full abstract gives $supply no pin shape on M9"
  }
}

# obstructions on the grid layers, open over each supply shape and the layer's spacing around it
set holes {}
dict for {key rects} $kept {
  set layer [lindex $key 1]
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  foreach rect $rects {
    lassign $rect xl yl xh yh
    dict lappend holes $layer [list [expr {$xl - $spacing}] [expr {$yl - $spacing}] [expr {$xh + $spacing}] [expr {$yh + $spacing}]]
  }
}

# the abstract written again: shapes clipped to the outline, supply pins on the grid layers alone, and
# the grid layers' obstruction rebuilt
set output [open $abstract w]
set pin ""
set layer ""
set in_obs 0
set edges {west 0 east 0}
set off_edge {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set layer ""
    set touches {}
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    set layer ""
  }
  if {[regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
    if {$pin in $supplies && $layer ni $grid_layers} continue
    puts $output $line
    if {$in_obs && [dict exists $holes $layer]} {
      foreach rect [outline_less [dict get $holes $layer]] {
        puts $output [rect_line "     " $rect]
      }
    }
    continue
  }
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent xl yl xh yh]} {
    if {$pin in $supplies && $layer ni $grid_layers} continue
    if {$in_obs && [dict exists $holes $layer]} continue
    set rect [clip [to_dbu [list $xl $yl $xh $yh]]]
    if {$pin ne "" && $pin ni $supplies} {
      lassign $rect rxl - rxh
      if {$rxl == [lindex $outline 0]} {
        dict set touches west 1
      }
      if {$rxh == [lindex $outline 2]} {
        dict set touches east 1
      }
    }
    puts $output [rect_line $indent $rect]
    continue
  }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    if {$pin ni $supplies} {
      if {[dict size $touches] != 1} {
        lappend off_edge $pin
      } else {
        dict incr edges [dict keys $touches]
      }
    }
    set pin ""
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  puts $output $line
}
close $output

if {[llength $off_edge]} {
  error "abstract: [llength $off_edge] signal pins lie on neither the west nor the east edge: [lrange $off_edge 0 9]"
}
foreach layer $grid_layers {
  if {![dict exists $holes $layer]} {
    error "abstract: no supply shape on $layer to open the obstruction for"
  }
}
puts "abstract: [dict get $edges west] signal pins on the west edge, [dict get $edges east] on the east edge"
dict for {key rects} $kept {
  puts "abstract: [lindex $key 0] pin with [llength $rects] shapes on [lindex $key 1]"
}
puts "abstract: wrote $abstract"
