# usage: openroad -no_splash -exit scripts/repair_nets.tcl, with REPAIR_TOP, REPAIR_LEFS (technology LEF first),
# REPAIR_DEF, REPAIR_SYNTH and REPAIR_OUT set; REPAIR_LIBS, REPAIR_SDC and REPAIR_SPEF add slew, capacitance and
# slack, and REPAIR_STAGES (LABEL=NETLIST ...) the stage at which each repair cell first appears
proc fail {message} {
  puts "repair_nets: FAIL $message"
  exit 1
}

proc input {name {optional 0}} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    if {$optional} {
      return {}
    }
    fail "$name is not set"
  }
  foreach file $::env($name) {
    set path [lindex [split $file =] end]
    if {![file readable $path]} {
      fail "cannot read $path ($name)"
    }
  }
  return $::env($name)
}

set lefs [input REPAIR_LEFS]
set def [input REPAIR_DEF]
set synth_path [input REPAIR_SYNTH]
set libs [input REPAIR_LIBS 1]
set sdc [input REPAIR_SDC 1]
set spef [input REPAIR_SPEF 1]
set stages [input REPAIR_STAGES 1]
foreach name {REPAIR_TOP REPAIR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set top $::env(REPAIR_TOP)
set out $::env(REPAIR_OUT)
if {$sdc ne "" && $libs eq ""} {
  fail "REPAIR_SDC needs REPAIR_LIBS"
}
set started [clock milliseconds]
proc elapsed {} {
  format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# names as the layout database and the netlists give them, without escapes
proc plain {name} {
  string map {\\ ""} $name
}

# gate-level verilog
# Every statement must be a declaration, a bitwise assign, an instance with named connections or the end of
# the module, or the script stops at its line.
set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S}

proc unparsed {wanted} {
  fail "$::parse_path:$::parse_line: unparsed line, $wanted expected: [string range [string trim $::parse_text] 0 99]"
}

proc take {} {
  if {$::position >= [llength $::tokens]} {
    unparsed "more"
  }
  set token [lindex $::tokens $::position]
  incr ::position
  return $token
}

proc peek {} {
  lindex $::tokens $::position
}

proc expect {wanted} {
  if {[take] ne $wanted} {
    unparsed "'$wanted'"
  }
}

proc identifier {} {
  set token [take]
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
    unparsed "a name"
  }
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  plain $token
}

proc number {} {
  set token [take]
  if {![string is digit -strict $token]} {
    unparsed "a number"
  }
  return $token
}

proc bit_range {msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set index $msb} {$index != $lsb + $step} {incr index $step} {
    lappend bits $index
  }
  return $bits
}

# the bits of a reference, most significant first; constants are empty strings
proc reference {} {
  upvar #0 parse_width width
  set token [peek]
  if {$token eq "\{"} {
    take
    set bits [reference]
    while {[set token [take]] eq ","} {
      lappend bits {*}[reference]
    }
    if {$token ne "\}"} {
      unparsed "'\}'"
    }
    return $bits
  }
  if {[regexp {^(\d*)'} $token -> count]} {
    take
    return [lrepeat [expr {$count eq "" ? 1 : $count}] ""]
  }
  set name [identifier]
  if {[peek] eq "\["} {
    take
    set msb [number]
    if {[peek] eq ":"} {
      take
      set lsb [number]
      expect "\]"
      return [lmap index [bit_range $msb $lsb] { string cat $name "\[$index\]" }]
    }
    expect "\]"
    return [list "$name\[$msb\]"]
  }
  if {[info exists width($name)]} {
    return [lmap index [bit_range {*}$width($name)] { string cat $name "\[$index\]" }]
  }
  return [list $name]
}

proc declaration {kind} {
  upvar #0 parse_width width parse_ports ports
  if {[peek] in {wire reg}} {
    take
  }
  set bounds {}
  if {[peek] eq "\["} {
    take
    set msb [number]
    expect ":"
    set lsb [number]
    expect "\]"
    set bounds [list $msb $lsb]
  }
  while {1} {
    set name [identifier]
    if {[llength $bounds]} {
      set width($name) $bounds
    }
    if {$kind in {input output inout}} {
      set ports($name) $kind
    }
    set token [take]
    if {$token eq ";"} {
      return
    }
    if {$token ne ","} {
      unparsed "',' or ';'"
    }
  }
}

# instances as {name master {pin bits ...}}
proc instance {master} {
  set name [identifier]
  expect "("
  set pins {}
  if {[peek] ne ")"} {
    while {1} {
      expect "."
      set pin [identifier]
      expect "("
      set bits {}
      if {[peek] ne ")"} {
        set bits [reference]
      }
      expect ")"
      lappend pins $pin $bits
      set token [take]
      if {$token eq ")"} {
        break
      }
      if {$token ne ","} {
        unparsed "',' or ')'"
      }
    }
  } else {
    take
  }
  expect ";"
  lappend ::parse_instances [list $name $master $pins]
}

proc statement {} {
  set ::position 0
  set keyword [take]
  switch -- $keyword {
    module {
      set name [identifier]
      if {$::parse_module ne ""} {
        unparsed "endmodule"
      }
      set ::parse_module $name
      if {[peek] eq "("} {
        take
        while {[take] ne ")"} {}
      }
      expect ";"
    }
    endmodule {
      set ::parse_module ""
    }
    input - output - inout - wire {
      if {$::parse_module eq $::parse_top} {
        declaration $keyword
      }
    }
    assign {
      if {$::parse_module eq $::parse_top} {
        set left [reference]
        expect "="
        set right [reference]
        expect ";"
        if {[llength $left] != [llength $right]} {
          unparsed "an assign of equal widths"
        }
        foreach bit $left source $right {
          lappend ::parse_assigns $bit $source
        }
      }
    }
    default {
      if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $keyword]} {
        unparsed "a declaration or an instance"
      }
      if {$::parse_module eq $::parse_top} {
        instance [plain $keyword]
      }
    }
  }
  if {$::parse_module eq "" && $keyword ne "endmodule"} {
    unparsed "module"
  }
  if {$::position != [llength $::tokens]} {
    unparsed "the end of the statement"
  }
}

# reads one module of a netlist into parse_instances, parse_ports, parse_width and parse_assigns
proc read_netlist {path top} {
  global parse_width parse_ports
  array unset parse_width
  array unset parse_ports
  set ::parse_instances {}
  set ::parse_assigns {}
  set ::parse_path $path
  set ::parse_top $top
  set ::parse_module ""
  set found 0
  set stream [open $path]
  set ::tokens {}
  set ::parse_text ""
  set line_number 0
  set comment 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {$comment} {
      set end [string first "*/" $line]
      if {$end < 0} {
        continue
      }
      set line [string range $line $end+2 end]
      set comment 0
    }
    regsub -all {/\*.*?\*/} $line " " line
    if {[set begin [string first "/*" $line]] >= 0} {
      set line [string range $line 0 $begin-1]
      set comment 1
    }
    regsub {//.*$} $line "" line
    foreach token [regexp -all -inline $::token_pattern $line] {
      if {![llength $::tokens]} {
        set ::parse_line $line_number
        set ::parse_text $line
      }
      lappend ::tokens $token
      if {$token eq ";" || ($token eq "endmodule" && [llength $::tokens] == 1)} {
        if {[lindex $::tokens 0] eq "module" && [lindex $::tokens 1] eq $top} {
          set found 1
        }
        statement
        set ::tokens {}
      }
    }
  }
  close $stream
  if {[llength $::tokens]} {
    unparsed "';'"
  }
  if {$::parse_module ne ""} {
    fail "$path: module $::parse_module has no endmodule"
  }
  if {!$found} {
    fail "$path: no module $top"
  }
}

# pin directions come from the masters in the layout database
proc direction {master pin} {
  upvar #0 directions directions
  if {![info exists directions($master,$pin)]} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      fail "$::parse_path: master $master is in no LEF file"
    }
    set term [$cell findMTerm $pin]
    if {$term eq "NULL"} {
      fail "$::parse_path: master $master has no pin $pin"
    }
    set directions($master,$pin) [$term getIoType]
  }
  return $directions($master,$pin)
}

# layout
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
  fail "$def holds no design $top"
}
set dbu [$block getDbUnitsPerMicron]
puts "repair_nets: read the layout ([elapsed] s)"

# synthesized netlist: master of each instance, net of each pin bit, driver and loads of each net
read_netlist $synth_path $top
array set alias {}
foreach {bit source} $parse_assigns {
  set alias($bit) $source
}
proc resolve {bit} {
  set seen 0
  while {[info exists ::alias($bit)] && [incr seen] < 100} {
    set bit $::alias($bit)
  }
  return $bit
}
foreach name [array names parse_ports] {
  set bits [expr {[info exists parse_width($name)] ? [lmap index [bit_range {*}$parse_width($name)] { string cat $name "\[$index\]" }] : [list $name]}]
  foreach bit $bits {
    set net [resolve $bit]
    if {$parse_ports($name) eq "input"} {
      set synth_driver($net) [list port $bit]
    } else {
      lappend synth_loads($net) [list port $bit]
    }
  }
}
foreach item $parse_instances {
  lassign $item name master pins
  set synth_master($name) $master
  foreach {pin bits} $pins {
    set count [llength $bits]
    set index $count
    foreach bit $bits {
      incr index -1
      if {$bit eq ""} continue
      set net [resolve $bit]
      set key [expr {$count > 1 ? "$pin\[$index\]" : $pin}]
      set synth_net($name/$key) $net
      set kind [direction $master $key]
      if {$kind eq "OUTPUT"} {
        lappend synth_outputs($name) $net
        if {[info exists synth_driver($net)]} {
          fail "$synth_path: net $net has two drivers, $synth_driver($net) and $name/$key"
        }
        set synth_driver($net) [list pin $name $key]
      } else {
        lappend synth_loads($net) [list pin $name $key]
      }
    }
  }
}
set synth_count [llength $parse_instances]
unset parse_instances
puts "repair_nets: read $synth_count synthesized instances ([elapsed] s)"

# display names
# A register or partition pin names the net it drives. A net of unnamed logic is named by the pin it feeds,
# a partition pin or port first, then a macro pin, then a named cell.
proc cell_name {name} {
  regsub {\$_[A-Z0-9_]+$} $name "" name
  string map {. /} $name
}

proc block_master {master} {
  set cell [[ord::get_db] findMaster $master]
  expr {$cell ne "NULL" && [$cell isBlock]}
}

# named loads of a net as {rank name}
proc named_loads {net} {
  set ranked {}
  foreach load [expr {[info exists ::synth_loads($net)] ? $::synth_loads($net) : {}}] {
    if {[lindex $load 0] eq "port"} {
      lappend ranked [list 0 [lindex $load 1]]
      continue
    }
    lassign $load - name pin
    if {[regexp {^_\d+_$} $name]} continue
    set master $::synth_master($name)
    set rank [expr {[block_master $master] ? ([string match tsb_part* $master] ? 0 : 1) : 2}]
    lappend ranked [list $rank "[cell_name $name]/$pin"]
  }
  return $ranked
}

# the best of the named loads; the same pin of several partitions is written u_part*
proc best_load {ranked} {
  set ranked [lsort -index 0 -integer [lsort -index 1 -dictionary $ranked]]
  set rank [lindex $ranked 0 0]
  set best [lindex $ranked 0 1]
  set pattern [regsub {^u_part\d+/} $best "u_part*/"]
  set copies 0
  foreach item $ranked {
    if {[lindex $item 0] == $rank && [regsub {^u_part\d+/} [lindex $item 1] "u_part*/"] eq $pattern} {
      incr copies
    }
  }
  expr {$copies > 1 ? $pattern : $best}
}

proc net_display {net} {
  if {![info exists ::synth_driver($net)]} {
    fail "$::synth_path: net $net has no driver"
  }
  set driver $::synth_driver($net)
  if {[lindex $driver 0] eq "port"} {
    return [lindex $driver 1]
  }
  lassign $driver - name pin
  if {![regexp {^_\d+_$} $name]} {
    if {[block_master $::synth_master($name)]} {
      return "[cell_name $name]/$pin"
    }
    return [expr {$pin in {Q QN} ? [cell_name $name] : "[cell_name $name]/$pin"}]
  }
  set ranked [named_loads $net]
  if {[llength $ranked]} {
    return [best_load $ranked]
  }

  # a net between unnamed gates is named by the first named pins that its logic reaches
  set level [list $net]
  set seen [dict create $net 1]
  for {set depth 1} {$depth <= 8 && [llength $level]} {incr depth} {
    set next {}
    foreach item $level {
      foreach load [expr {[info exists ::synth_loads($item)] ? $::synth_loads($item) : {}}] {
        lassign $load kind name
        if {$kind ne "pin" || ![regexp {^_\d+_$} $name] || ![info exists ::synth_outputs($name)]} continue
        foreach output $::synth_outputs($name) {
          if {![dict exists $seen $output]} {
            dict set seen $output 1
            lappend next $output
          }
        }
      }
    }
    set ranked {}
    foreach item $next {
      lappend ranked {*}[named_loads $item]
    }
    if {[llength $ranked]} {
      return "$net>[best_load $ranked]"
    }
    set level $next
  }
  return $net
}

proc bus_of {display} {
  if {[regexp {^_\d+_$} $display]} {
    return "unnamed logic"
  }
  regsub {^_\d+_>} $display "logic into " display
  regsub -all {\[\d+\]} $display {[*]} bus
  return $bus
}

# classes of the cells that the flow adds, by the names it gives them
set classes {
  rebuffer {^rebuffer\d+$}
  load_slew {^load_slew\d+$}
  wire {^wire\d+$}
  remap {^remap\d+$}
  hold {^hold\d+$}
  lockup {^scan_lockup_(top_)?\d+$}
  repeater {^repeater\d+$}
}
set repair_classes {rebuffer load_slew wire remap}
proc flow_class {name} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

proc repeater {inst} {
  upvar #0 repeater_masters cache
  set master [$inst getMaster]
  set key [$master getName]
  if {![info exists cache($key)]} {
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {SIGNAL CLOCK}} continue
      if {[$term getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$term getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    set cache($key) [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|CKINV|HB)} $key]}]
  }
  return $cache($key)
}

proc signal_iterm {inst kind} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getMTerm] getIoType] eq $kind} {
      return $iterm
    }
  }
  fail "[plain [$inst getName]] has no signal $kind pin"
}

# the driving end of a net: {port NAME} or {pin INST PIN}
proc net_driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port $bterm]
    }
  }
  if {[llength $found] != 1} {
    fail "net [plain [$net getName]] has [llength $found] drivers"
  }
  lindex $found 0
}

# root of a repair cell's tree: back through the flow's buffers and inverters to a synthesized driver, a port
# or a remapped gate
proc root_of {inst} {
  upvar #0 roots roots
  set name [plain [$inst getName]]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  if {[flow_class $name] eq "remap" && ![repeater $inst]} {
    set roots($name) [list remap $name]
    return $roots($name)
  }
  if {![repeater $inst]} {
    fail "$name ([[$inst getMaster] getName]) is named as a repair buffer but is no buffer or inverter"
  }
  set path {}
  set cell $inst
  while {1} {
    set cell_name [plain [$cell getName]]
    lappend path $cell_name
    set net [[signal_iterm $cell INPUT] getNet]
    if {$net eq "NULL"} {
      fail "$name cannot be traced to a net: the input of $cell_name is unconnected"
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
      set root [list port [plain [[lindex $driver 1] getName]]]
      break
    }
    lassign $driver - source pin
    set source_name [plain [$source getName]]
    if {[info exists ::synth_master($source_name)]} {
      set root [list pin $source_name $pin]
      break
    }
    if {[info exists roots($source_name)]} {
      set root $roots($source_name)
      break
    }
    if {[flow_class $source_name] eq "remap" && ![repeater $source]} {
      set root [list remap $source_name]
      break
    }
    if {[flow_class $source_name] eq "lockup"} {
      set root [list lockup $source_name]
      break
    }
    if {![repeater $source]} {
      fail "$name cannot be traced to a net: $source_name ([[$source getMaster] getName]) drives it and is neither synthesized nor a buffer"
    }
    if {$source_name in $path} {
      fail "$name cannot be traced to a net: the buffers through $source_name form a loop"
    }
    set cell $source
  }
  foreach cell_name $path {
    if {![info exists ::synth_master($cell_name)]} {
      set roots($cell_name) $root
    }
  }
  return $root
}

proc synth_nets_ahead {start} {
  set found {}
  set queue [list $start]
  set seen {}
  while {[llength $queue] && ![llength $found]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [plain [[$iterm getInst] getName]]
      set key $name/[[$iterm getMTerm] getName]
      if {[info exists ::synth_net($key)]} {
        lappend found $::synth_net($key)
      } elseif {![info exists ::synth_master($name)]} {
        set next [[signal_iterm [$iterm getInst] OUTPUT] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [plain [$bterm getName]]
      }
    }
  }
  return $found
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# routed length of a net's wire by layer, in database units
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {![$item isSegment]} continue
      dict incr lengths [[$shape cget -layer] getName] [$item getLength]
    }
  }
  return $lengths
}

# repair cells, the repeaters that the placement stage plans, and their roots
set repair_cells {}
set repeater_cells {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists synth_master($name)]} continue
  if {[flow_class $name] in $repair_classes} {
    lappend repair_cells $inst
  } elseif {[flow_class $name] eq "repeater"} {
    lappend repeater_cells $inst
  }
}
if {![llength $repair_cells]} {
  fail "$def has no repair cell"
}
set root_keys {}
foreach inst [concat $repair_cells $repeater_cells] {
  set root [root_of $inst]
  if {![info exists tree_seen($root)]} {
    set tree_seen($root) 1
    lappend root_keys $root
  }
}
puts "repair_nets: [llength $repair_cells] repair cells and [llength $repeater_cells] repeaters traced to [llength $root_keys] drivers ([elapsed] s)"

# each tree forward from its root through the flow's buffers and inverters to its loads
set timing [expr {$libs ne "" && $sdc ne ""}]
if {$timing} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  }
  puts "repair_nets: timing at [expr {$spef eq "" ? "wire load zero, no parasitics read" : $spef}]"
}

set net_rows {}
foreach root $root_keys {
  switch -- [lindex $root 0] {
    port {
      set bterm [$block findBTerm [lindex $root 1]]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} [lindex $root 1]]]
      }
      set start [$bterm getNet]
      set driver_point [bterm_point $bterm]
      set driver_label [lindex $root 1]
    }
    pin - remap - lockup {
      set inst [$block findInst [lindex $root 1]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $root 1]]]
      }
      set iterm [expr {[lindex $root 0] eq "pin" ? [$inst findITerm [lindex $root 2]] : [signal_iterm $inst OUTPUT]}]
      if {$iterm eq "NULL"} {
        fail "[lindex $root 1] has no pin [lindex $root 2] in $def"
      }
      set start [$iterm getNet]
      set driver_point [iterm_point $iterm]
      set driver_label "[lindex $root 1]/[[$iterm getMTerm] getName]"
    }
  }
  if {$start eq "NULL"} {
    fail "$driver_label drives no net in $def"
  }

  set counts [dict create]
  set sinks {}
  set nets {}
  set queue [list $start]
  set synth_sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {![info exists synth_master($name)] && [repeater $inst]} {
        dict incr counts [flow_class $name]
        set next [[signal_iterm $inst OUTPUT] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      lappend sinks [iterm_point $iterm]
      if {[info exists synth_net($name/[[$iterm getMTerm] getName])]} {
        lappend synth_sinks $synth_net($name/[[$iterm getMTerm] getName])
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend sinks [bterm_point $bterm]
        lappend synth_sinks [plain [$bterm getName]]
      }
    }
  }
  if {[lindex $root 0] eq "remap"} {
    dict incr counts remap
  }

  # the synthesized net that the tree stands for
  switch -- [lindex $root 0] {
    port {
      set original [resolve [lindex $root 1]]
    }
    pin {
      set key "[lindex $root 1]/[lindex $root 2]"
      if {![info exists synth_net($key)]} {
        fail "$key drives no net in $synth_path"
      }
      set original $synth_net($key)
    }
    remap {
      # a remapped gate stands for the synthesized net that most of its loads took, found ahead through
      # further remapped gates where need be
      set votes {}
      foreach net [expr {[llength $synth_sinks] ? $synth_sinks : [synth_nets_ahead $start]}] {
        dict incr votes $net
      }
      if {![dict size $votes]} {
        fail "[lindex $root 1] cannot be traced to a net: none of its loads is in $synth_path"
      }
      set original [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  # a lockup latch of the scan chains drives a net that synthesis did not make
  if {[lindex $root 0] eq "lockup"} {
    set original "-"
    set display $driver_label
    set bus [regsub {\d+/} $display {*/}]
    set fanout 0
  } else {
    set display [net_display $original]
    set bus [bus_of $display]
    set fanout [expr {[info exists synth_loads($original)] ? [llength $synth_loads($original)] : 0}]
  }

  # spread of the driver and the loads
  lassign $driver_point x0 y0
  set x_min $x0
  set x_max $x0
  set y_min $y0
  set y_max $y0
  set reach 0
  foreach point $sinks {
    lassign $point x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }

  set layers {}
  foreach net $nets {
    dict for {layer length} [wire_lengths $net] {
      dict incr layers $layer $length
    }
  }

  set slew ""
  set cap ""
  set slack ""
  if {$timing} {
    set slew 0.0
    set cap 0.0
    set scene [sta::cmd_scene]
    foreach net $nets {
      set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
      if {$sta_net eq ""} {
        set sta_net [get_nets -quiet [$net getName]]
      }
      if {$sta_net eq ""} {
        fail "net [plain [$net getName]] is not in the timing graph"
      }
      set cap [expr {max($cap, [$sta_net capacitance $scene max])}]
      foreach pin [get_pins -quiet -of_objects $sta_net] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
    }
    set cap [expr {$cap * 1e15}]
    if {[lindex $root 0] eq "port"} {
      set root_pin [sta::get_port_pin_error port [get_ports [lindex $root 1]]]
    } else {
      set root_pin [get_pins [string map {\\ ""} $driver_label]]
    }
    if {[llength $root_pin] != 1} {
      fail "$driver_label is not in the timing graph"
    }
    # a pin held constant in this mode has no path through it
    if {[sta::pin_sim_logic_value $root_pin] in {0 1}} {
      set slack constant
    } else {
      set slack [get_property $root_pin slack_max]
    }
  }

  set row [dict create net $original display $display bus $bus driver $driver_label fanout $fanout \
    sinks [llength $sinks] nets [llength $nets] counts $counts layers $layers \
    box [list $x_min $y_min $x_max $y_max] reach $reach slew $slew cap $cap slack $slack]
  lappend net_rows $row
}
puts "repair_nets: [llength $net_rows] trees measured ([elapsed] s)"

# stage at which each repair cell first appears
set stage_labels {}
foreach item $stages {
  set label [lindex [split $item =] 0]
  set path [lindex [split $item =] end]
  read_netlist $path $top
  foreach instance $parse_instances {
    set name [lindex $instance 0]
    if {![info exists first_stage($name)]} {
      set first_stage($name) $label
    }
  }
  unset parse_instances
  lappend stage_labels $label
  puts "repair_nets: read stage $label ([elapsed] s)"
}
if {[llength $stage_labels]} {
  foreach inst $repair_cells {
    set name [plain [$inst getName]]
    set stage [expr {[info exists first_stage($name)] ? $first_stage($name) : "final"}]
    dict incr stage_count([root_of $inst]) $stage
  }
  foreach root $root_keys row $net_rows {
    set stage_counts [expr {[info exists stage_count($root)] ? $stage_count($root) : {}}]
    lappend rows_staged [dict replace $row stages $stage_counts]
  }
  set net_rows $rows_staged
  lappend stage_labels final
}

# per bus
proc um {value} {
  expr {$value / double($::dbu)}
}
proc dict_value {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}
set bus_names {}
foreach row $net_rows {
  set bus [dict get $row bus]
  if {![info exists bus_rows($bus)]} {
    lappend bus_names $bus
  }
  lappend bus_rows($bus) $row
}

set buses {}
foreach bus $bus_names {
  set summary [dict create bus $bus bits 0 fanout 0 sinks 0 reach 0 reach_sum 0 wire 0 slew "" cap "" slack ""]
  set counts {}
  set layers {}
  set stage_counts {}
  lassign {} x_min y_min x_max y_max
  foreach row $bus_rows($bus) {
    dict incr summary bits
    dict set summary fanout [expr {max([dict get $summary fanout], [dict get $row fanout])}]
    dict incr summary sinks [dict get $row sinks]
    dict set summary reach [expr {max([dict get $summary reach], [dict get $row reach])}]
    dict incr summary reach_sum [dict get $row reach]
    dict for {class count} [dict get $row counts] {
      dict incr counts $class $count
    }
    dict for {layer length} [dict get $row layers] {
      dict incr layers $layer $length
      dict incr summary wire $length
    }
    if {[dict exists $row stages]} {
      dict for {stage count} [dict get $row stages] {
        dict incr stage_counts $stage $count
      }
    }
    lassign [dict get $row box] x0 y0 x1 y1
    set x_min [expr {$x_min eq "" ? $x0 : min($x_min, $x0)}]
    set y_min [expr {$y_min eq "" ? $y0 : min($y_min, $y0)}]
    set x_max [expr {$x_max eq "" ? $x1 : max($x_max, $x1)}]
    set y_max [expr {$y_max eq "" ? $y1 : max($y_max, $y1)}]
    foreach {key pick} {slew max cap max slack min} {
      set value [dict get $row $key]
      if {$value eq "constant" && [dict get $summary $key] eq ""} {
        dict set summary $key constant
      }
      if {$value eq "" || $value eq "constant"} continue
      if {[dict get $summary $key] eq "constant"} {
        dict set summary $key ""
      }
      set held [dict get $summary $key]
      dict set summary $key [expr {$held eq "" ? $value : [tcl::mathfunc::$pick $held $value]}]
    }
  }
  set repair 0
  foreach class $repair_classes {
    incr repair [dict_value $counts $class]
  }
  dict set summary repair $repair
  dict set summary counts $counts
  dict set summary layers $layers
  dict set summary stages $stage_counts
  dict set summary box [list $x_min $y_min $x_max $y_max]
  lappend buses $summary
}
set buses [lsort -command {apply {{a b} {
  set order [expr {[dict get $b repair] - [dict get $a repair]}]
  expr {$order ? $order : [string compare [dict get $a bus] [dict get $b bus]]}
}}} $buses]

proc main_layer {layers total} {
  if {$total == 0} {
    return "-"
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $layers]
  format "%s %.0f%%" [lindex $ranked 0] [expr {100.0 * [lindex $ranked 1] / $total}]
}

proc figure {value format} {
  if {$value eq "constant"} {
    return $value
  }
  expr {$value eq "" ? "-" : [format $format $value]}
}

# the table
set columns {bus bits repair rebuffer load_slew wire remap hold repeater fanout sinks box_um reach_um reach_mean_um
  routed_um routed_per_bit_um layer slew_ps cap_ff slack_ps}
foreach label $stage_labels {
  lappend columns "at_$label"
}
set lines [list $columns]
set total_repair 0
set total_hold 0
set total_repeater 0
foreach summary $buses {
  set counts [dict get $summary counts]
  set bits [dict get $summary bits]
  lassign [dict get $summary box] x0 y0 x1 y1
  set line [list [dict get $summary bus] $bits [dict get $summary repair]]
  foreach class {rebuffer load_slew wire remap hold repeater} {
    lappend line [dict_value $counts $class]
  }
  lappend line [dict get $summary fanout] [dict get $summary sinks] \
    [format "%.0fx%.0f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] \
    [format %.1f [um [dict get $summary reach]]] [format %.1f [um [expr {[dict get $summary reach_sum] / double($bits)}]]] \
    [format %.0f [um [dict get $summary wire]]] [format %.1f [um [expr {[dict get $summary wire] / double($bits)}]]] \
    [main_layer [dict get $summary layers] [dict get $summary wire]] \
    [figure [dict get $summary slew] %.1f] [figure [dict get $summary cap] %.1f] [figure [dict get $summary slack] %.1f]
  foreach label $stage_labels {
    lappend line [dict_value [dict get $summary stages] $label]
  }
  lappend lines $line
  incr total_repair [dict get $summary repair]
  incr total_hold [dict_value $counts hold]
  incr total_repeater [dict_value $counts repeater]
}
if {$total_repair != [llength $repair_cells]} {
  fail "the buses hold $total_repair repair cells, the layout [llength $repair_cells]"
}
if {$total_repeater != [llength $repeater_cells]} {
  fail "the buses hold $total_repeater repeaters, the layout [llength $repeater_cells]"
}

proc table_text {lines} {
  set widths {}
  foreach line $lines {
    set index 0
    foreach cell $line {
      set width [string length $cell]
      if {$index >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  set text ""
  foreach line $lines {
    set cells [list [format "%-*s" [lindex $widths 0] [lindex $line 0]]]
    foreach cell [lrange $line 1 end] width [lrange $widths 1 end] {
      lappend cells [format "%*s" $width $cell]
    }
    append text [string trimright [join $cells "  "]] \n
  }
  return $text
}

set stream [open $out w]
puts $stream "repair cells of $top by the synthesized net they serve"
puts $stream "layout $def"
puts $stream "synthesized netlist $synth_path"
if {$timing} {
  puts $stream "timing $sdc with [expr {$spef eq "" ? "no parasitics" : $spef}], worst setup slack [format %.1f [worst_slack -max]] ps"
} else {
  puts $stream "timing not run"
}
puts $stream "repair cells $total_repair, repeaters $total_repeater, hold buffers in their trees $total_hold, nets [llength $net_rows], buses [llength $buses]"
puts $stream ""
puts -nonewline $stream [table_text $lines]
close $stream

# one row per net, tab separated
set nets_out [file rootname $out]_nets.tsv
set stream [open $nets_out w]
puts $stream [join {bus net synthesized driver repair hold repeater fanout sinks reach_um routed_um layer slew_ps cap_ff slack_ps} \t]
set keyed [lmap row $net_rows { list [dict get $row display] $row }]
foreach row [lmap pair [lsort -dictionary -index 0 $keyed] { lindex $pair 1 }] {
  set counts [dict get $row counts]
  set repair 0
  foreach class $repair_classes {
    incr repair [dict_value $counts $class]
  }
  set wire 0
  foreach {layer length} [dict get $row layers] {
    incr wire $length
  }
  puts $stream [join [list [dict get $row bus] [dict get $row display] [dict get $row net] [dict get $row driver] $repair \
    [dict_value $counts hold] [dict_value $counts repeater] [dict get $row fanout] [dict get $row sinks] \
    [format %.1f [um [dict get $row reach]]] \
    [format %.1f [um $wire]] [main_layer [dict get $row layers] $wire] [figure [dict get $row slew] %.1f] \
    [figure [dict get $row cap] %.2f] [figure [dict get $row slack] %.1f]] \t]
}
close $stream
puts "repair_nets: [llength $repair_cells] repair cells and [llength $repeater_cells] repeaters on [llength $net_rows] nets of [llength $buses] buses, written to $out ([elapsed] s)"
