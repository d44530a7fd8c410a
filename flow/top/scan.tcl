set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl

read_libraries
if {$::env(PART_LIB_SLOW) ne ""} {
  read_liberty $::env(PART_LIB_SLOW)
}
read_db $::env(PLACED_DB)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set partitions {u_part0 u_part1 u_part2 u_part3}
set scan_chains 4
set lockup_master DLLx1_ASAP7_75t_R

# scan flip-flops
# The swap makes new instances, so each scan flip-flop is put back in the place of the flip-flop it
# replaces and the rows are legalized after the stitch.
set places [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
source $flow/scan_swap.tcl
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net on port $name"
  }
  $bterm getNet
}

# buffers left driving nothing once a pin is taken off their net go with their nets
proc drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] drives the partition's scan input and is no buffer"
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { drop_unloaded $input }
}

# order of one lane: columns of column_width, eastwards or westwards, y alternating from column to column
set column_width [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
proc lane_order {flops eastwards} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $::column_width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastwards} { set keys [lreverse $keys] }
  set order {}
  set upwards 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    lappend order {*}[expr {$upwards ? $column : [lreverse $column]}]
    set upwards [expr {!$upwards}]
  }
  return $order
}

# the top's segments
# The flip-flops are cut into bands of equal count from south to north. Each chain runs east along the
# lower half of its band and back west along the upper half, so that both of its ends lie at the west
# edge, near the scan pins and the first partition's scan inputs.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < 2 * $scan_chains} {
  error "scan: $count scan flip-flops for $scan_chains chains"
}

set clock_net [port_net clk]
set lockup [[ord::get_db] findMaster $lockup_master]
set first_partition [$block findInst [lindex $partitions 0]]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [lane_order [lrange $band 0 [expr {$half - 1}]] 1] [lane_order [lrange $band $half end] 0]]

  # the top's segment goes between the scan input and the first partition
  set part_pin [$first_partition findITerm "scan_in\[$chain\]"]
  set old_net [$part_pin getNet]
  $part_pin disconnect
  if {$old_net ne "NULL" && $old_net ne [port_net "scan_in\[$chain\]"]} { drop_unloaded $old_net }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_top${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # lockup latch on the top's clock at the end of the segment
  set latch [odb::dbInst_create $block $lockup "scan_lockup_top_$chain"]
  set link [odb::dbNet_create $block "scan_link_top_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $link
  $part_pin connect $link
  lassign [[lindex $order end 0] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend lengths [llength $order]
}
global_connect

# chain check
# Each chain must run from its scan input through its flip-flops and its lockup latch into u_part0,
# through the four partitions in order and out at its scan output, past buffers and inverters only.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { lappend loads {*}[next_loads [$pin getNet]] }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}
proc single_load {net what} {
  set loads {}
  foreach load [next_loads $net] {
    if {[$load getTypeName] eq "dbBTerm"} {
      if {[regexp {^scan_out} [$load getName]]} { lappend loads $load }
    } elseif {[[$load getMTerm] getName] in {SI D} || [regexp {^scan_in} [[$load getMTerm] getName]]} {
      if {[[$load getMTerm] getName] eq "D" && ![regexp {^DLL} [[[$load getInst] getMaster] getName]]} continue
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    error "scan: $what reaches [llength $loads] scan loads: [lmap load $loads { $load getName }]"
  }
  lindex $loads 0
}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set load [single_load [port_net "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set length 0
  while {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] eq "SI"} {
    incr length
    set load [single_load [[[$load getInst] findITerm QN] getNet] "[[$load getInst] getName]/QN"]
  }
  if {[[$load getInst] getName] ne "scan_lockup_top_$chain"} {
    error "scan: chain $chain ends its top segment at [[$load getInst] getName]"
  }
  set net [[[$load getInst] findITerm Q] getNet]
  foreach name $partitions {
    set load [single_load $net "the segment before $name"]
    if {[$load getInst] ne [$block findInst $name] || [[$load getMTerm] getName] ne "scan_in\[$chain\]"} {
      error "scan: chain $chain reaches [[$load getInst] getName]/[[$load getMTerm] getName] in place of $name"
    }
    set net [[[$block findInst $name] findITerm "scan_out\[$chain\]"] getNet]
  }
  set load [single_load $net "scan_out of [lindex $partitions end]"]
  if {[$load getName] ne "scan_out\[$chain\]"} {
    error "scan: chain $chain leaves the last partition for [$load getName]"
  }
  if {$length != [lindex $lengths $chain]} {
    error "scan: chain $chain holds $length of its [lindex $lengths $chain] top flip-flops"
  }
  incr seen $length
}
if {$seen != $count} {
  error "scan: the chains hold $seen of $count scan flip-flops"
}
puts "scan: $scan_chains chains with top segments of [join $lengths {, }] flip-flops, each ended by a lockup latch ahead of [join $partitions { -> }]"

# the scan enable gets its buffer tree from the repair, which also buffers the long links between the levels
detailed_placement
estimate_parasitics -placement
repair_design -case_ports

# a buffer at every port
# Repair leaves a few ports wired straight to logic, and sign-off wants a buffer at each port that
# switches. Each such port gets one beside its pin, kept by dont_touch so that no later repair takes it out.
proc bare_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![regexp {^(BUF|INV)} [$master getName]]} {
      return 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [$master getName]]} {
      return 1
    }
  }
  return 0
}
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  if {![bare_port $bterm]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
  if {[llength $net] != 1} {
    error "scan: no single net of port [$bterm getName]"
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net $net \
    -buffer_name port_buffer -net_name port_net -location [list $x $y]]
  set_dont_touch $buffer
  incr port_buffers
}
puts "scan: $port_buffers ports without a buffer get one"
detailed_placement
improve_placement
check_placement

set scan_enable_drivers 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SE"} { incr scan_enable_drivers; break }
      }
    }
  }
}
puts "scan: scan enable reaches the SE pins from $scan_enable_drivers buffers"

check_macros
check_supplies 0

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/scan_setup_paths.txt
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_design_area

save_stage scan
