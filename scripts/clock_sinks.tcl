# usage: openroad -exit scripts/clock_sinks.tcl, with CLOCK_CORNER (slow or fast), CLOCK_NETLIST, CLOCK_SPEF,
# CLOCK_DEF, CLOCK_PART_LIB, CLOCK_SDC, CLOCK_OUT, TECH_LEF, SC_LEF, MACRO_LEFS, PART_LEF, MACRO_LIB_FILES and
# SLOW_LIB_FILES or FAST_LIB_FILES set
proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_sinks: $name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "clock_sinks: $file ($name) is missing"
    }
  }
  return $::env($name)
}

# runs a command with its messages held and stops on any warning or error that the caller does not expect
proc checked {what command {expected {}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    puts -nonewline $text
    error "clock_sinks: $what: $message"
  }
  set unexpected {}
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line] && ($expected eq "" || ![regexp $expected $line])} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    error "clock_sinks: $what gave [llength $unexpected] unexpected messages, the first: [lindex $unexpected 0]"
  }
  return $text
}

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
if {$corner ni {slow fast}} {
  error "clock_sinks: CLOCK_CORNER must be slow or fast"
}
set netlist [input CLOCK_NETLIST]
set spef [input CLOCK_SPEF]
set def [input CLOCK_DEF]
set part_lib [input CLOCK_PART_LIB]
set sdc [input CLOCK_SDC]
set lefs [concat [input TECH_LEF] [input SC_LEF] [input MACRO_LEFS] [input PART_LEF]]
set libs [concat [input [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]] [input MACRO_LIB_FILES] $part_lib]
if {![info exists ::env(CLOCK_OUT)] || $::env(CLOCK_OUT) eq ""} {
  error "clock_sinks: CLOCK_OUT is not set"
}
set out $::env(CLOCK_OUT)
file mkdir $out
set start [clock seconds]
proc elapsed {} {
  expr {[clock seconds] - $::start}
}

# libraries, then the netlist on the kit's abstracts with the placement of the routed layout
# The kit's liberty repeats a timing group on some output pins (STA-1212), which the timer ignores.
foreach lib $libs {
  checked "reading $lib" {read_liberty $lib} {STA-1212}
}
foreach lef $lefs {
  checked "reading $lef" {read_lef $lef} {ODB-0394}
}
checked "reading $netlist" {read_verilog $netlist}
set text [checked "linking tsb_top" {link_design tsb_top} {ORD-2011}]
set physical [regexp -all -line {ORD-2011} $text]

# The routed database is written in a newer schema than the open tools read, so the places come from the
# DEF that the same stage wrote. Its supply pins are not in the netlist.
set text [checked "reading $def" {read_def -incremental $def} {ODB-0247.* (VDD|VSS) }]
set block [ord::get_db_block]
if {![regexp {Updated (\d+) components} $text -> placed] || $placed != [llength [$block getInsts]]} {
  error "clock_sinks: $def places [expr {[info exists placed] ? $placed : 0}] of [llength [$block getInsts]] instances"
}
checked "reading $spef" {read_spef $spef}
puts "clock_sinks: $corner corner read ([elapsed] s), $physical physical-only masters without liberty"

# constraints behind the built tree, as sign-off reads them
set ::clock_tree_built 1
checked "reading $sdc" {read_sdc $sdc}
set clock [get_clocks clk]
set_propagated_clock $clock
set port [lindex [get_property $clock sources] 0]
set port_name [get_full_name $port]
set arrival_pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} [get_property $clock name]]

# units and names
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "clock_sinks: [get_full_name $pin] has no place"
  }
  list [um $x] [um $y]
}

# early, late and midway arrival of the clock's rising edge. A pin that the clock reaches only as a
# constant has arrivals but no clock edge among them.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp $::arrival_pattern $text -> early late]} {
    error "clock_sinks: no clock arrival at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}
proc loads {net} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# the unit of an instance, from its name
set units {
  {^u_router\.u_step_merge\.} step_merge
  {^u_router\.} router
  {^u_return\.u_west_column\.} return_west
  {^u_return\.u_east_column\.} return_east
  {^u_return\.} return_final
  {^u_spill\.g_slice\[0\]\.} spill_slice0
  {^u_spill\.g_slice\[1\]\.} spill_slice1
  {^u_spill\.} spill
  {^u_cfg\.} cfg
  {^(reset_|partitions_live)} reset
  {^scan_lockup_} scan
  {^u_part[0-9]$} partition
}
proc unit {name} {
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# registers by trigger, and the partition's cell in its view
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $cell] 1
}
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}
# the partition's view is the only library with a tsb_part cell, whatever its library is named
set part_cells [get_lib_cells -quiet */tsb_part]
if {[llength $part_cells] != 1} {
  error "clock_sinks: the libraries hold [llength $part_cells] tsb_part cells, not one from $part_lib"
}
set part_cell [[lindex $part_cells 0] name]

# the tree from the clock port. A tree cell is a buffer or a clock gate; a gate is a sink as well. Each
# sink and tree cell keeps its driver, the number of buffers above it and the nearest gate above it.
set tree {}
set sinks {}
set other {}
set port_net [get_nets -quiet $port_name]
if {[llength $port_net] != 1} {
  error "clock_sinks: no net of the clock port $port_name"
}
set queue [list [list $port_net port 0 0 -]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net driver buffers level gate
  foreach pin [loads $net] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set lib_cell [$inst liberty_cell]
    if {$lib_cell eq "NULL"} {
      error "clock_sinks: $name on the clock network has no liberty cell"
    }
    set master [$lib_cell name]
    set record [dict create pin $pin driver $driver buffers $buffers level [expr {$level + 1}] gate $gate master $master]
    if {[get_property $lib_cell is_inverter]} {
      error "clock_sinks: $name inverts the clock, which this report does not follow"
    }
    if {[get_property $lib_cell is_buffer] || [get_property $inst is_clock_gate]} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {[llength $output] != 1} {
        error "clock_sinks: $name has [llength $output] outputs"
      }
      set kind [expr {[get_property $inst is_clock_gate] ? "gate" : "buffer"}]
      dict set record output $output
      dict set record kind $kind
      dict set tree $name $record
      set next [get_nets -quiet -of_objects $output]
      if {$kind eq "gate"} {
        dict set sinks $name $record
      }
      if {$next ne ""} {
        lappend queue [list $next $name [expr {$kind eq "gate" ? $buffers : $buffers + 1}] [expr {$level + 1}] \
          [expr {$kind eq "gate" ? $name : $gate}]]
      }
      continue
    }
    if {$master eq $part_cell} {
      set kind partition
    } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set kind bank
    } elseif {[dict exists $latches $name]} {
      set kind latch
    } elseif {[dict exists $flops $name]} {
      set kind flop
    } else {
      lappend other "$name/[$pin port_name]"
      continue
    }
    dict set record kind $kind
    dict set sinks $name $record
  }
}
if {[llength $other]} {
  error "clock_sinks: the clock reaches [llength $other] pins of no known kind, such as [lrange $other 0 4]"
}
puts "clock_sinks: [dict size $tree] tree cells, [dict size $sinks] sinks ([elapsed] s)"

# every register the timer clocks is a sink of the tree
set missed {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {![dict exists $sinks $name]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  error "clock_sinks: [llength $missed] register clock pins lie off the tree from $port_name, such as [lrange $missed 0 4]"
}

# parasitics on every net of the tree
set text [checked "annotation" {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $text \n] {
  dict set unannotated [string trim $line] 1
}
foreach name [concat port [dict keys $tree]] {
  set driver [expr {$name eq "port" ? $port_name : [get_full_name [dict get $tree $name output]]}]
  if {[dict exists $unannotated $driver]} {
    error "clock_sinks: the clock net driven by $driver has no parasitics"
  }
}

# arrivals and places of the tree cells, in the order found, so that every driver comes before its loads.
# Each cell keeps the sums of wire, buffer and gate delay from the port to its input, the single-fanout
# buffers above it and the longest wire and slowest cell on the way.
set port_arrival [lindex [arrivals $port] 2]
set port_box [[$block findBTerm $port_name] getBBox]
set port_place [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
dict for {name record} $tree {
  set input [arrivals [dict get $record pin]]
  set output [arrivals [dict get $record output]]
  set driver [dict get $record driver]
  set in_place [place [dict get $record pin]]
  if {$driver eq "port"} {
    set wire_in [expr {[lindex $input 2] - $port_arrival}]
    set length [distance $port_place $in_place]
    set above [dict create wires $wire_in cells 0.0 gates 0.0 padding 0 longest [list $wire_in $name $length] slowest {0.0 - - 0}]
  } else {
    set parent [dict get $tree $driver]
    set wire_in [expr {[lindex $input 2] - [lindex [dict get $parent arrival] 2]}]
    set length [distance [dict get $parent place] $in_place]
    set above [dict get $parent above]
    set parent_cell [dict get $parent cell]
    dict set above wires [expr {[dict get $above wires] + $wire_in}]
    if {[dict get $parent kind] eq "gate"} {
      dict set above gates [expr {[dict get $above gates] + $parent_cell}]
    } else {
      dict set above cells [expr {[dict get $above cells] + $parent_cell}]
    }
    if {[dict get $parent kind] eq "buffer" && [dict get $parent fanout] == 1} {
      dict incr above padding
    }
    if {$wire_in > [lindex [dict get $above longest] 0]} {
      dict set above longest [list $wire_in $name $length]
    }
    if {$parent_cell > [lindex [dict get $above slowest] 0]} {
      dict set above slowest [list $parent_cell $driver [dict get $parent master] [dict get $parent fanout]]
    }
  }
  dict set tree $name input $input
  dict set tree $name arrival $output
  dict set tree $name cell [expr {[lindex $output 2] - [lindex $input 2]}]
  dict set tree $name wire_in $wire_in
  dict set tree $name length $length
  dict set tree $name place [place [dict get $record output]]
  dict set tree $name fanout [llength [loads [get_nets -of_objects [dict get $record output]]]]
  dict set tree $name above $above
  dict set tree $name below 0
}
proc driver_arrival {driver} {
  if {$driver eq "port"} {
    return $::port_arrival
  }
  lindex [dict get $::tree $driver arrival] 2
}
proc driver_place {driver} {
  if {$driver eq "port"} {
    return $::port_place
  }
  dict get $::tree $driver place
}

# each sink's delay in five parts that add up to its arrival: wire, buffer and gate delay above its leaf
# driver, the leaf driver's own delay and the leaf wire
dict for {name record} $sinks {
  lassign [arrivals [dict get $record pin]] early late mid
  set place [place [dict get $record pin]]
  set driver [dict get $record driver]
  set leaf_wire [expr {$mid - [driver_arrival $driver]}]
  set leaf_distance [distance [driver_place $driver] $place]
  if {$driver eq "port"} {
    set above [dict create wires 0.0 cells 0.0 gates 0.0 padding 0 longest {0.0 - 0} slowest {0.0 - - 0}]
    set leaf_cell 0.0
  } else {
    set leaf [dict get $tree $driver]
    set above [dict get $leaf above]
    set leaf_cell [dict get $leaf cell]
    if {[dict get $leaf kind] eq "buffer" && [dict get $leaf fanout] == 1} {
      dict incr above padding
    }
    if {$leaf_cell > [lindex [dict get $above slowest] 0]} {
      dict set above slowest [list $leaf_cell $driver [dict get $leaf master] [dict get $leaf fanout]]
    }
  }
  if {$leaf_wire > [lindex [dict get $above longest] 0]} {
    dict set above longest [list $leaf_wire "the sink" $leaf_distance]
  }
  set added {}
  set node $driver
  while {$node ne "port"} {
    if {![string match clkbuf_* $node] && [dict get $tree $node kind] eq "buffer"} {
      lappend added $node
    }
    set node [dict get $tree $node driver]
  }
  dict set sinks $name early $early
  dict set sinks $name late $late
  dict set sinks $name mid $mid
  dict set sinks $name place $place
  dict set sinks $name unit [unit $name]
  dict set sinks $name above_wires [dict get $above wires]
  dict set sinks $name above_cells [dict get $above cells]
  dict set sinks $name above_gates [dict get $above gates]
  dict set sinks $name leaf_cell $leaf_cell
  dict set sinks $name leaf_wire $leaf_wire
  dict set sinks $name leaf_distance $leaf_distance
  dict set sinks $name padding [dict get $above padding]
  dict set sinks $name longest [dict get $above longest]
  dict set sinks $name slowest [dict get $above slowest]
  dict set sinks $name added $added
}
puts "clock_sinks: arrivals found ([elapsed] s)"

# the partitions' insertion delay from the clock tree arcs of their view, at the slew of each clock pin
proc view_arcs {view} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set arcs {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock_sinks: $view has no $kind arc"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock_sinks: $view has no slew index for its $kind arc"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      error "clock_sinks: the $kind arc of $view does not match its index"
    }
    dict set arcs [string range $kind 0 2] [list $index $values]
  }
  return $arcs
}
# a slew past either end of the index takes the value at that end
proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  set fraction [expr {min(1.0, max(0.0, ($slew - $low) / double($high - $low)))}]
  expr {[lindex $values $i] + $fraction * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}
}
set arcs [view_arcs $part_lib]

# The view's clock tree arcs run to every clock pin, the banks' included, which are clocked ahead. The
# registers' own mean insertion delay stands beside the views, and the arcs give only how it
# moves with the slew at the pin.
if {![regexp {tsb_part_(ss|tt|ff)} [file tail $part_lib] -> view_corner]} {
  error "clock_sinks: $part_lib names no corner"
}
set latency_file [file join [file dirname $part_lib] tsb_part_${view_corner}.latency]
if {![file readable $latency_file]} {
  error "clock_sinks: $latency_file is missing"
}
set stream [open $latency_file]
set register_latency [string trim [read $stream]]
close $stream
if {![string is double -strict $register_latency]} {
  error "clock_sinks: $latency_file holds no number"
}
set partitions {}
dict for {name record} $sinks {
  if {[dict get $record kind] ne "partition"} continue
  set pin [dict get $record pin]
  set inner_early [lookup [dict get $arcs min] [get_property $pin slew_min_rise]]
  set inner_late [lookup [dict get $arcs max] [get_property $pin slew_max_rise]]
  set sharpest [expr {([lindex [dict get $arcs min] 1 0] + [lindex [dict get $arcs max] 1 0]) / 2.0}]
  dict set partitions $name [dict create slew [get_property $pin slew_max_rise] inner_early $inner_early \
    inner_late $inner_late sharpest $sharpest \
    registers [expr {[dict get $record mid] + $register_latency + ($inner_early + $inner_late) / 2.0 - $sharpest}]]
}
if {[dict size $partitions] != 4} {
  error "clock_sinks: the clock reaches [dict size $partitions] partitions, not four"
}

# the channel and the gaps between the partitions' columns, from the partitions' outlines
set south_top -1e9
set north_bottom 1e9
set west_right -1e9
set east_left 1e9
set centre_x [mean [lmap name [dict keys $partitions] { lindex [dict get $sinks $name place] 0 }]]
foreach name [dict keys $partitions] {
  set box [[$block findInst $name] getBBox]
  set pin_y [lindex [dict get $sinks $name place] 1]
  if {[um [$box yMax]] - $pin_y < 1.0} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
  if {[um [$box xMax]] < $centre_x + 1.0} {
    set west_right [expr {max($west_right, [um [$box xMax]])}]
  } else {
    set east_left [expr {min($east_left, [um [$box xMin]])}]
  }
}
if {$south_top >= $north_bottom || $west_right >= $east_left} {
  error "clock_sinks: the partitions leave no channel (rows [format %.2f $south_top] to [format %.2f $north_bottom] um)"
}
proc region {place} {
  lassign $place x y
  if {$y >= $::south_top && $y <= $::north_bottom} {
    return channel
  }
  if {$x >= $::west_right && $x <= $::east_left} {
    return [expr {$y > $::north_bottom ? "north gap" : "south gap"}]
  }
  return margin
}
set column_width 20.0
proc column {place} {
  set low [expr {int(floor([lindex $place 0] / $::column_width) * $::column_width)}]
  format "%3d-%-3d" $low [expr {$low + int($::column_width)}]
}

# groups of the top's registers, banks included
set registers [dict keys [dict filter $sinks script {name record} { expr {[dict get $record kind] in {flop latch bank}} }]]
foreach name $registers {
  set place [dict get $sinks $name place]
  set gate [dict get $sinks $name gate]
  dict set sinks $name region [region $place]
  dict set sinks $name column [column $place]
  dict set sinks $name gate_name [expr {$gate eq "-" ? "free" : $gate}]
  dict set sinks $name leaf_driver [dict get $sinks $name driver]
}
set all_mids [lmap name $registers { dict get $sinks $name mid }]
set register_mean [mean $all_mids]
set register_skew [spread $all_mids]

# the top's skew as every document quotes it: the spread of the flip-flops alone, since the banks are
# clocked ahead on purpose and the lockup latches take the falling edge
set flop_mids [lmap name $registers { if {[dict get $sinks $name kind] ne "flop"} continue; dict get $sinks $name mid }]
set flop_skew [spread $flop_mids]
set parts {above_wires above_cells above_gates leaf_cell leaf_wire}
foreach part [concat $parts padding] {
  set means($part) [mean [lmap name $registers { dict get $sinks $name $part }]]
}
set counts {}
foreach name $registers {
  if {[dict get $sinks $name gate] eq "-"} {
    dict incr counts [dict get $sinks $name buffers]
  }
}
set usual_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

# The top registers below each tree cell, and the cell's offset: how far the mean of its registers lies
# from the mean of its driver's. A register's offsets along its path and its place on its leaf net add
# up to its distance from the mean of all.
set members {}
foreach name $registers {
  set node [dict get $sinks $name driver]
  while {$node ne "port"} {
    dict lappend members $node $name
    set node [dict get $tree $node driver]
  }
}
dict for {name record} $tree {
  dict set tree $name below [expr {[dict exists $members $name] ? [llength [dict get $members $name]] : 0}]
}
proc registers_below {driver} {
  expr {$driver eq "port" ? $::registers : [dict get $::members $driver]}
}
dict for {name names} $members {
  set driver [dict get $tree $name driver]
  set reference [mean [lmap member [registers_below $driver] { dict get $sinks $member mid }]]
  dict set tree $name offset [expr {[mean [lmap member $names { dict get $sinks $member mid }]] - $reference}]
}
proc offsets {name} {
  set found {}
  set node [dict get $::sinks $name driver]
  while {$node ne "port"} {
    if {abs([dict get $::tree $node offset]) >= 0.05} {
      lappend found [list $node [dict get $::tree $node offset]]
    }
    set node [dict get $::tree $node driver]
  }
  return $found
}

# report
set report [open $out/report.txt w]
set path_width [tcl::mathfunc::max 40 {*}[lmap name [dict keys $tree] { string length $name }]]
proc line {args} {
  puts $::report [join $args]
}
proc stats {values} {
  format "%6d %8.1f %8.1f %8.1f %7.1f" [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
    [tcl::mathfunc::max {*}$values] [spread $values]
}
set stats_head [format "%6s %8s %8s %8s %7s" count min_ps mean_ps max_ps skew_ps]
proc groups {key} {
  set groups {}
  foreach name $::registers {
    dict lappend groups [dict get $::sinks $name $key] [dict get $::sinks $name mid]
  }
  return $groups
}
proc group_table {title key {order {}}} {
  set groups [groups $key]
  set width [tcl::mathfunc::max 12 {*}[lmap group [dict keys $groups] { string length $group }]]
  line ""
  line $title
  line [format "  %-*s %s" $width $key $::stats_head]
  set keys [expr {$order eq "" ? [lsort -dictionary [dict keys $groups]] : $order}]
  foreach group $keys {
    if {![dict exists $groups $group]} continue
    line [format "  %-*s %s" $width $group [stats [dict get $groups $group]]]
  }
}

# skew that a grouping explains: the fall in skew once every group is moved to the common mean
proc explained {key} {
  set moved {}
  dict for {group values} [groups $key] {
    set offset [expr {$::register_mean - [mean $values]}]
    foreach value $values {
      lappend moved [expr {$value + $offset}]
    }
  }
  list [expr {$::register_skew - [spread $moved]}] [spread $moved]
}

set corner_name [dict get {slow SS fast FF} $corner]
line "Clock sinks of tsb_top, functional mode, $corner_name corner"
line ""
line "netlist $netlist"
line "parasitics $spef"
line "places $def"
line "partition view $part_lib"
line "constraints $sdc"
line ""
line "Arrivals are rising-edge clock arrivals at the sink's clock pin, in ps from the edge at $port_name, midway between"
line "early and late unless marked. The spill banks' figures rest on their typical-only model and are estimates. A"
line "partition's registers are its clock pin plus its registers' mean insertion delay ($register_latency ps, written beside"
line "the view), moved with the pin's slew as the view's clock tree arcs move. Depth counts the buffers from the port,"
line "without gates."

# summary
set kinds {}
foreach name [dict keys $sinks] {
  dict lappend kinds [dict get $sinks $name kind] [dict get $sinks $name mid]
}
dict for {name record} $partitions {
  dict lappend kinds "partition registers" [dict get $record registers]
  dict lappend kinds "at sharpest slew" [expr {[dict get $sinks $name mid] + [dict get $record sharpest]}]
}
line ""
line "Sinks by kind"
line [format "  %-20s %s" kind $stats_head]
foreach kind {flop latch gate bank partition {partition registers} {at sharpest slew}} {
  if {[dict exists $kinds $kind]} {
    line [format "  %-20s %s" $kind [stats [dict get $kinds $kind]]]
  }
}
line [format "  %-20s %s" "top registers" [stats $all_mids]]
line ""
line [format "The top's registers (flip-flops, latches and banks) arrive at a mean of %.1f ps with a spread of %.1f ps." $register_mean $register_skew]
line [format "The top's skew, over its %d flip-flops alone, is %.1f ps." [llength $flop_mids] $flop_skew]
line [format "On average their delay holds %.1f ps of wire, %.1f ps of buffers and %.1f ps of gates above the leaf driver," \
  $means(above_wires) $means(above_cells) $means(above_gates)]
line [format "%.1f ps in the leaf driver and %.1f ps of leaf wire, and passes %.1f single-fanout buffers. An ungated register is usually %d buffers deep." \
  $means(leaf_cell) $means(leaf_wire) $means(padding) $usual_depth]

group_table "Top registers by unit" unit
group_table "Top registers by clock gate (free: no gate above)" gate_name
group_table "Top registers by depth" buffers
group_table "Top registers by single-fanout buffers on the path" padding
group_table "Top registers by region" region {channel {north gap} {south gap} margin}
foreach region {channel {north gap} {south gap} margin} {
  set names [lmap name $registers { if {[dict get $sinks $name region] ne $region} continue; set name }]
  if {![llength $names]} continue
  set keep $registers
  set registers $names
  group_table "Top registers in the $region by column of [expr {int($column_width)}] um" column
  set registers $keep
}

# clock gates
set gates [lsort -dictionary [dict keys [dict filter $tree script {name record} { expr {[dict get $record kind] eq "gate"} }]]]
set width [tcl::mathfunc::max {*}[lmap name $gates { string length $name }]]
line ""
line "Clock gates (arrival at the gate's clock pin, its cell delay and the registers behind it)"
line [format "  %-*s %7s %7s %7s %7s %6s %8s %8s %8s %7s" $width gate x_um y_um clk_ps cell_ps sinks min_ps mean_ps max_ps skew_ps]
foreach name $gates {
  set record [dict get $tree $name]
  set values [lmap sink $registers { if {[dict get $sinks $sink gate] ne $name} continue; dict get $sinks $sink mid }]
  lassign [dict get $record place] x y
  set row [format "  %-*s %7.1f %7.1f %7.1f %7.1f %6d" $width $name $x $y [lindex [dict get $record input] 2] [dict get $record cell] [llength $values]]
  if {[llength $values]} {
    append row [format " %8.1f %8.1f %8.1f %7.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [spread $values]]
  }
  line $row
}

# causes
line ""
line "Skew explained by each grouping (the skew left once every group is moved to the common mean)"
line [format "  %-34s %8s %12s %8s" grouping groups explained_ps left_ps]
set ranking {}
foreach key {unit gate_name buffers padding region column leaf_driver} \
        title {unit {clock gate} depth {single-fanout buffers} region column {leaf driver}} {
  lappend ranking [concat [list $title [dict size [groups $key]]] [explained $key]]
}
foreach row [lsort -real -decreasing -index 2 $ranking] {
  line [format "  %-34s %8d %12.1f %8.1f" {*}$row]
}

# branches furthest from their siblings
set ranked [lrange [lsort -real -decreasing -index 1 [lmap name [dict keys $members] { list $name [expr {abs([dict get $tree $name offset])}] }]] 0 14]
line ""
line "Branches whose registers lie furthest from their driver's registers (offset: their mean less the driver's mean)"
line [format "  %-*s %-22s %7s %7s %6s %6s %9s %7s %6s %7s %s" $path_width cell master x_um y_um fanout below offset_ps wire_ps um cell_ps driver]
foreach item $ranked {
  set name [lindex $item 0]
  set record [dict get $tree $name]
  lassign [dict get $record place] x y
  line [format "  %-*s %-22s %7.1f %7.1f %6d %6d %+9.1f %7.1f %6.1f %7.1f %s" $path_width $name [dict get $record master] $x $y \
    [dict get $record fanout] [dict get $record below] [dict get $record offset] [dict get $record wire_in] [dict get $record length] \
    [dict get $record cell] [dict get $record driver]]
}

# the latest against the earliest register, by the offsets below their common driver
set ordered [lsort -real -index 1 [lmap name $registers { list $name [dict get $sinks $name mid] }]]
set first [lindex $ordered 0 0]
set last [lindex $ordered end 0]
proc ancestors {name} {
  set found {}
  for {set node [dict get $::sinks $name driver]} {$node ne "port"} {set node [dict get $::tree $node driver]} {
    lappend found $node
  }
  return $found
}
set first_path [ancestors $first]
set common port
foreach node [ancestors $last] {
  if {$node in $first_path} {
    set common $node
    break
  }
}
line ""
line [format "The skew of %.1f ps lies between %s (%.1f ps) and %s (%.1f ps), whose paths part below %s:" $register_skew \
  $last [dict get $sinks $last mid] $first [dict get $sinks $first mid] $common]
foreach name [list $last $first] {
  set steps {}
  foreach node [lreverse [ancestors $name]] {
    if {$node eq $common} {
      set steps {}
    } elseif {abs([dict get $tree $node offset]) >= 0.05} {
      lappend steps [format "%+.1f at %s" [dict get $tree $node offset] $node]
    }
  }
  set leaf [expr {[dict get $sinks $name mid] - [mean [lmap member [registers_below [dict get $sinks $name driver]] { dict get $sinks $member mid }]]}]
  line [format "  %s: %s, %+.1f on its leaf net" $name [join $steps {, }] $leaf]
}

# Causes in the order that balancing them would take them. Each step takes the branch on the path of the
# latest or the earliest register whose registers, moved to the mean of the registers of the branch's
# driver, leave the smallest skew, or a register moved to the mean of its leaf net.
foreach name $registers {
  set now($name) [dict get $sinks $name mid]
}
proc current_mean {names} {
  mean [lmap name $names { set ::now($name) }]
}
proc skew_after {moved delta} {
  set shift {}
  foreach name $moved {
    dict set shift $name $delta
  }
  set high -1e30
  set low 1e30
  foreach name $::registers {
    set value [expr {$::now($name) + ([dict exists $shift $name] ? $delta : 0.0)}]
    set high [expr {max($high, $value)}]
    set low [expr {min($low, $value)}]
  }
  expr {$high - $low}
}
proc branch_cells {node} {
  set cells {}
  dict for {name record} $::tree {
    for {set up $name} {$up ne "port"} {set up [dict get $::tree $up driver]} {
      if {$up eq $node} {
        lappend cells $name
        break
      }
    }
  }
  return $cells
}
line ""
line "Causes, in the order that balancing would take them (each step moves one branch to the mean of its driver's"
line "registers, or one register to the mean of its leaf net, and gives the skew left)"
line [format "  %4s %8s %7s %6s %-44s %s" step skew_ps gain_ps moved branch cause]
set skew $register_skew
for {set step 1} {$step <= 12} {incr step} {
  set current [lsort -real -stride 2 -index 1 [array get now]]
  set extremes [list [lindex $current 0] [lindex $current end-1]]
  set best {}
  foreach extreme $extremes {
    set node [dict get $sinks $extreme driver]
    set leaf_names [registers_below $node]
    if {[llength $leaf_names] > 1} {
      set delta [expr {[current_mean $leaf_names] - $now($extreme)}]
      lappend best [list [skew_after [list $extreme] $delta] $extreme [list $extreme] $delta]
    }
    while {$node ne "port"} {
      set driver [dict get $tree $node driver]
      set names [registers_below $node]
      set parent_names [registers_below $driver]
      if {[llength $names] < [llength $parent_names]} {
        set delta [expr {[current_mean $parent_names] - [current_mean $names]}]
        lappend best [list [skew_after $names $delta] $node $names $delta]
      }
      set node $driver
    }
  }
  if {![llength $best]} break
  lassign [lindex [lsort -real -index 0 $best] 0] left node moved delta
  if {$skew - $left < 0.1} break
  foreach name $moved {
    set now($name) [expr {$now($name) + $delta}]
  }
  if {[dict exists $tree $node]} {
    set record [dict get $tree $node]
    set cells [branch_cells $node]
    set longest [lindex [lsort -real -decreasing -index 1 [lmap cell $cells { list $cell [dict get $tree $cell wire_in] }]] 0]
    set slowest [lindex [lsort -real -decreasing -index 1 [lmap cell $cells { list $cell [dict get $tree $cell cell] }]] 0]
    set cause [format "%s %s (fanout %d, from %s) is %+.1f ps off its driver's registers, and in its branch the longest wire is %.1f ps into %s over %.1f um and the slowest cell %.1f ps in %s" \
      [expr {[dict get $record kind] eq "gate" ? "gate" : "buffer"}] [dict get $record master] [dict get $record fanout] \
      [dict get $record driver] [expr {-$delta}] [lindex $longest 1] [lindex $longest 0] [dict get $tree [lindex $longest 0] length] \
      [lindex $slowest 1] [lindex $slowest 0]]
  } else {
    set cause [format "register %+.1f ps off its leaf net, leaf wire %.1f ps over %.1f um" [expr {-$delta}] \
      [dict get $sinks $node leaf_wire] [dict get $sinks $node leaf_distance]]
  }
  line [format "  %4d %8.1f %7.1f %6d %-44s %s" $step $left [expr {$skew - $left}] [llength $moved] $node $cause]
  set skew $left
}

# leaf nets
set nets {}
foreach name $registers {
  dict lappend nets [dict get $sinks $name driver] [dict get $sinks $name mid]
}
set ranked [lsort -real -index 1 [lmap driver [dict keys $nets] { list $driver [mean [dict get $nets $driver]] }]]
line ""
line "Leaf nets, the 10 earliest and the 10 latest by mean arrival (the driver's output and the registers on the net)"
line [format "  %-40s %-22s %7s %7s %6s %s  %s" driver master x_um y_um out_ps $stats_head units]
foreach item [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
  set driver [lindex $item 0]
  set names [lmap name $registers { if {[dict get $sinks $name driver] ne $driver} continue; set name }]
  set net_units [lsort -unique [lmap name $names { dict get $sinks $name unit }]]
  if {$driver eq "port"} {
    lassign $port_place x y
    set master port
  } else {
    lassign [dict get $tree $driver place] x y
    set master [dict get $tree $driver master]
  }
  line [format "  %-40s %-22s %7.1f %7.1f %6.1f %s  %s" $driver $master $x $y [driver_arrival $driver] \
    [stats [dict get $nets $driver]] [join $net_units ,]]
}

# longest wires and slowest cells of the tree
foreach {title key unit} {{Longest wires into tree cells} wire_in wire_ps {Slowest tree cells} cell cell_ps} {
  set ranked [lrange [lsort -real -decreasing -index 1 [lmap name [dict keys $tree] { list $name [dict get $tree $name $key] }]] 0 14]
  line ""
  line $title
  line [format "  %-40s %-22s %-40s %7s %7s %8s %6s %6s %6s" cell master driver x_um y_um $unit um fanout below]
  foreach item $ranked {
    set name [lindex $item 0]
    set record [dict get $tree $name]
    lassign [dict get $record place] x y
    line [format "  %-40s %-22s %-40s %7.1f %7.1f %8.1f %6.1f %6d %6d" $name [dict get $record master] [dict get $record driver] \
      $x $y [dict get $record $key] [dict get $record length] [dict get $record fanout] [dict get $record below]]
  }
}

# earliest and latest registers, with the parts of their delay against the means
set count [expr {min(20, [llength $ordered] / 2)}]
set earliest [lmap item [lrange $ordered 0 [expr {$count - 1}]] { lindex $item 0 }]
set latest [lmap item [lreverse [lrange $ordered end-[expr {$count - 1}] end]] { lindex $item 0 }]
proc reason {name} {
  set record [dict get $::sinks $name]
  set reasons {}
  set depth [dict get $record buffers]
  if {$depth != $::usual_depth} {
    lappend reasons [format "%d buffers against %d" $depth $::usual_depth]
  }
  set gate [dict get $record gate]
  lappend reasons [expr {$gate eq "-" ? "no gate" : "behind $gate"}]
  set deltas {}
  foreach part $::parts title {{wires above} {buffers above} {gates above} {leaf driver} {leaf wire}} {
    set delta [expr {[dict get $record $part] - $::means($part)}]
    if {abs($delta) >= 1.0} {
      lappend deltas [list $part $title $delta [expr {abs($delta)}]]
    }
  }
  set deltas [lrange [lsort -real -decreasing -index 3 $deltas] 0 2]
  foreach item $deltas {
    lassign $item part title delta magnitude
    lappend reasons [format "%s %+.1f" $title $delta]
  }
  switch -- [expr {[lindex $deltas 0 2] > 0 ? [lindex $deltas 0 0] : "early"}] {
    above_wires - leaf_wire {
      lassign [dict get $record longest] delay into length
      lappend reasons [format "longest wire %.1f ps into %s over %.1f um" $delay $into $length]
    }
    above_cells - leaf_cell {
      lassign [dict get $record slowest] delay cell master fanout
      lappend reasons [format "slowest cell %.1f ps in %s (%s, fanout %d)" $delay $cell $master $fanout]
    }
  }
  set largest [lrange [lsort -real -decreasing -index 2 [lmap item [offsets $name] { concat $item [expr {abs([lindex $item 1])}] }]] 0 2]
  if {[llength $largest]} {
    lappend reasons "branches [join [lmap item $largest { format "%+.1f at %s" [lindex $item 1] [lindex $item 0] }] {, }]"
  }
  foreach buffer [dict get $record added] {
    lappend reasons "through $buffer"
  }
  join $reasons ", "
}
set leaf_drivers {}
foreach {title names} [list "Earliest $count top registers" $earliest "Latest $count top registers" $latest] {
  set width [tcl::mathfunc::max {*}[lmap name $names { string length $name }]]
  line ""
  line $title
  line [format "  %-*s %-5s %-12s %7s %7s %7s %7s %7s %7s  %s" $width sink kind unit x_um y_um early late mid vs_mean leaf_driver]
  foreach name $names {
    set record [dict get $sinks $name]
    lassign [dict get $record place] x y
    line [format "  %-*s %-5s %-12s %7.1f %7.1f %7.1f %7.1f %7.1f %+7.1f  %s" $width $name [dict get $record kind] \
      [dict get $record unit] $x $y [dict get $record early] [dict get $record late] [dict get $record mid] \
      [expr {[dict get $record mid] - $register_mean}] [dict get $record driver]]
    line "      [reason $name]"
    if {[dict get $record driver] ni $leaf_drivers} {
      lappend leaf_drivers [dict get $record driver]
    }
  }
}

# paths from the port
proc path {driver} {
  set stages {}
  while {$driver ne "port"} {
    set stages [linsert $stages 0 $driver]
    set driver [dict get $::tree $driver driver]
  }
  return $stages
}
proc path_lines {driver indent} {
  lassign $::port_place x y
  line [format "%s%-*s %-22s %7.1f %7.1f %6s %6s %7s %7s %8.1f" $indent $::path_width $::port_name port $x $y - - - - $::port_arrival]
  foreach stage [path $driver] {
    set record [dict get $::tree $stage]
    lassign [dict get $record place] x y
    line [format "%s%-*s %-22s %7.1f %7.1f %6d %6.1f %7.1f %7.1f %8.1f" $indent $::path_width $stage [dict get $record master] $x $y \
      [dict get $record fanout] [dict get $record length] [dict get $record wire_in] [dict get $record cell] \
      [lindex [dict get $record arrival] 2]]
  }
}
set path_head [format "%-*s %-22s %7s %7s %6s %6s %7s %7s %8s" $path_width cell master x_um y_um fanout um wire_ps cell_ps out_ps]
line ""
line "Paths to the leaf drivers named above (places are output pins; um is the distance from the driver)"
foreach driver $leaf_drivers {
  if {$driver eq "port"} continue
  line "  $driver"
  line "    $path_head"
  path_lines $driver "    "
}

# structure of the tree
set levels {}
dict for {name record} $tree {
  dict lappend levels [dict get $record level] $name
}
line ""
line "Tree levels (cells counted from the port, gates included; arrivals at the outputs)"
line [format "  %5s %6s %6s %7s %7s %7s %15s %15s %8s %8s  %s" level cells gates fan_min fan_avg fan_max x_range_um y_range_um out_min out_max masters]
foreach level [lsort -integer [dict keys $levels]] {
  set names [dict get $levels $level]
  set masters {}
  set gate_count 0
  foreach name $names {
    dict incr masters [regsub {_ASAP7_75t} [dict get $tree $name master] ""]
    if {[dict get $tree $name kind] eq "gate"} {
      incr gate_count
    }
  }
  set fanouts [lmap name $names { dict get $tree $name fanout }]
  set xs [lmap name $names { lindex [dict get $tree $name place] 0 }]
  set ys [lmap name $names { lindex [dict get $tree $name place] 1 }]
  set outs [lmap name $names { lindex [dict get $tree $name arrival] 2 }]
  set mix [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] { string cat $number x $master }] " "]
  line [format "  %5d %6d %6d %7d %7.1f %7d %6.1f-%-8.1f %6.1f-%-8.1f %8.1f %8.1f  %s" $level [llength $names] $gate_count \
    [tcl::mathfunc::min {*}$fanouts] [mean $fanouts] [tcl::mathfunc::max {*}$fanouts] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] $mix]
}

set upper 12
line ""
line "Upper tree cells (the levels of at most $upper cells), with the top registers below each"
line [format "  %5s %-*s %-22s %7s %7s %6s %6s %-*s %6s %7s %7s %8s" level $path_width cell master x_um y_um fanout below $path_width driver um wire_ps cell_ps out_ps]
foreach level [lsort -integer [dict keys $levels]] {
  set names [dict get $levels $level]
  if {[llength $names] > $upper} break
  foreach name [lsort -dictionary $names] {
    set record [dict get $tree $name]
    lassign [dict get $record place] x y
    line [format "  %5d %-*s %-22s %7.1f %7.1f %6d %6d %-*s %6.1f %7.1f %7.1f %8.1f" $level $path_width $name [dict get $record master] \
      $x $y [dict get $record fanout] [dict get $record below] $path_width [dict get $record driver] [dict get $record length] \
      [dict get $record wire_in] [dict get $record cell] [lindex [dict get $record arrival] 2]]
  }
}

# partitions against the top's registers
line ""
line "Partition clock pins"
foreach name [lsort [dict keys $partitions]] {
  set record [dict get $partitions $name]
  set sink [dict get $sinks $name]
  lassign [dict get $sink place] x y
  line [format "  %s/clk at (%.1f, %.1f) um: %.1f:%.1f ps (mid %.1f), slew %.1f ps, %d buffers from the port" \
    $name $x $y [dict get $sink early] [dict get $sink late] [dict get $sink mid] [dict get $record slew] [dict get $sink buffers]]
  line [format "    insertion in the view %.1f:%.1f ps at the pin's slew, so its registers are at %.1f ps (%+.1f against the top's)" \
    [dict get $record inner_early] [dict get $record inner_late] [dict get $record registers] [expr {[dict get $record registers] - $register_mean}]]
  line [format "    at the sharpest slew of the view %.1f ps, so %.1f ps (%+.1f against the top's)" [dict get $record sharpest] \
    [expr {[dict get $sink mid] + [dict get $record sharpest]}] [expr {[dict get $sink mid] + [dict get $record sharpest] - $register_mean}]]
  line "    $path_head"
  path_lines [dict get $sink driver] "    "
  line [format "    %-*s %-22s %7.1f %7.1f %6s %6.1f %7.1f %7s %8.1f" $path_width $name/clk $part_cell $x $y - \
    [dict get $sink leaf_distance] [dict get $sink leaf_wire] - [dict get $sink mid]]
}
set flop_mids [lmap name $registers { if {[dict get $sinks $name kind] ne "flop"} continue; dict get $sinks $name mid }]
set part_mids [lmap name [dict keys $partitions] { dict get $partitions $name registers }]
set sharpest_mids [lmap name [dict keys $partitions] { expr {[dict get $sinks $name mid] + [dict get $partitions $name sharpest]} }]
line ""
line [format "Insertion delay: the top's flip-flops at %.1f ps mean (%.1f to %.1f), the partitions' registers at %.1f ps mean (%.1f to %.1f)," \
  [mean $flop_mids] [tcl::mathfunc::min {*}$flop_mids] [tcl::mathfunc::max {*}$flop_mids] [mean $part_mids] \
  [tcl::mathfunc::min {*}$part_mids] [tcl::mathfunc::max {*}$part_mids]]
line [format "so the partitions sit %+.1f ps from the top, or %+.1f ps with the view at its sharpest slew." \
  [expr {[mean $part_mids] - [mean $flop_mids]}] [expr {[mean $sharpest_mids] - [mean $flop_mids]}]]
line [format "Session: %d s." [elapsed]]
close $report

# every sink, one line each
set table [open $out/sinks.tsv w]
puts $table [join [concat sink kind unit gate buffers single_fanout x_um y_um early_ps late_ps mid_ps \
  [lmap part $parts { string cat $part _ps }] leaf_driver leaf_um] \t]
foreach name [lsort -dictionary [dict keys $sinks]] {
  set record [dict get $sinks $name]
  lassign [dict get $record place] x y
  set row [list $name [dict get $record kind] [dict get $record unit] [dict get $record gate] [dict get $record buffers] \
    [dict get $record padding] [format %.2f $x] [format %.2f $y]]
  foreach key [concat early late mid $parts] {
    lappend row [format %.1f [dict get $record $key]]
  }
  lappend row [dict get $record driver] [format %.1f [dict get $record leaf_distance]]
  puts $table [join $row \t]
}
close $table
puts [format "clock_sinks: %d top registers at %.1f ps mean, spread %.1f ps, flip-flop skew %.1f ps; done (%d s), results in %s" \
  [llength $registers] $register_mean $register_skew $flop_skew [elapsed] $out]
