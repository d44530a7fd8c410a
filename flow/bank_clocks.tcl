# Clock schedule of the SRAM banks. Every bank is clocked ahead of the registers that drive it, so that
# the macro's 50 ps hold is met by the clock instead of by buffers on each address, data and enable pin.
# The derivation is in the floorplan document (Clock tree, SRAM banks).

# clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "bank clocks: no rising clock arrival at $pin in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc bank_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the timer's cell of a bank, whose name has no escapes
proc bank_cell {bank} {
  set name [string map {\\ {}} [$bank getName]]
  foreach cell [get_cells -quiet -filter "ref_name == [[$bank getMaster] getName]" *] {
    if {[get_full_name $cell] eq $name} { return $cell }
  }
  error "bank clocks: the timer has no cell $name"
}

proc bank_pin {bank name} {
  foreach pin [get_pins -of_objects [bank_cell $bank]] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "bank clocks: [$bank getName] has no pin $name"
}

# clock pins of the registers whose outputs reach the bank's inputs
proc bank_launch_clocks {bank} {
  set name [$bank getName]
  set inputs {}
  foreach pin [get_pins -of_objects [bank_cell $bank]] {
    if {[regexp {^(addr_in|wd_in|we_in|ce_in)} [get_property $pin lib_pin_name]]} { lappend inputs $pin }
  }
  if {![llength $inputs]} {
    error "bank clocks: $name has no address, data or enable pins"
  }
  set clocks {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[regexp {^(SDF|DFF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend clocks $pin
    }
  }
  if {![llength $clocks]} {
    error "bank clocks: no register drives $name"
  }
  return $clocks
}

# the earliest of the launching registers, which sets the hold into the bank
proc earliest_arrival {pins scene} {
  tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin $scene }]
}

# lead of a bank's clock over the earliest clock of its launching registers, at each corner
proc bank_leads {bank launch} {
  set pin [bank_pin $bank clk]
  lmap scene {func_fast func_slow} {
    expr {[earliest_arrival $launch $scene] - [clock_arrival $pin $scene]}
  }
}

# Each bank gets a buffer beside its clock pin, fed by a second buffer that stands beside one of the tree
# buffers on the walk from the bank's nearest leaf buffer up to the root, on that tree buffer's input net.
# The walk goes up until the lead at FF reaches lead_fast, and a feed whose lead at SS passes
# lead_slow_limit is not taken. The tree's net takes one more pin and no more wire, so the registers below
# it keep their balance, and the second buffer drives the wire to the bank.
proc hang_banks {banks leaves buffer_master feed_master name_prefix lead_fast lead_slow_limit} {
  set block [ord::get_db_block]
  set index 0
  foreach bank $banks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [[bank_net_driver $leaf] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # the tree buffers from the nearest leaf buffer up to the root, each with its input net
    set walk {}
    set driver [bank_net_driver $best]
    while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
      lappend walk [list $feed $driver]
      set driver [bank_net_driver $feed]
    }

    set buffer [odb::dbInst_create $block $buffer_master ${name_prefix}_buffer_$index]
    set net [odb::dbNet_create $block ${name_prefix}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [$bank getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}] $pin_y
    $buffer setPlacementStatus PLACED
    set feeder [odb::dbInst_create $block $feed_master ${name_prefix}_feed_$index]
    set feeder_net [odb::dbNet_create $block ${name_prefix}_feed_${index}_out]
    $feeder_net setSigType CLOCK
    [$feeder findITerm Y] connect $feeder_net
    [$buffer findITerm A] connect $feeder_net
    $feeder setPlacementStatus PLACED

    set launch [bank_launch_clocks $bank]
    set chosen ""
    foreach step $walk {
      lassign $step feed anchor
      $feeder setLocation {*}[$anchor getLocation]
      [$feeder findITerm A] connect $feed
      estimate_parasitics -placement
      lassign [bank_leads $bank $launch] fast slow
      [$feeder findITerm A] disconnect
      if {$slow > $lead_slow_limit && $chosen ne ""} break
      set chosen [list $feed $anchor $fast $slow]
      if {$fast >= $lead_fast} break
    }
    lassign $chosen feed anchor fast slow
    $feeder setLocation {*}[$anchor getLocation]
    [$feeder findITerm A] connect $feed
    puts [format "bank clocks: %s on %s fed beside %s from %s, %d launching registers, lead %.1f ps at FF, %.1f ps at SS" \
      [$bank getName] [$buffer getName] [$anchor getName] [$feed getName] [llength $launch] $fast $slow]
    if {$fast < $lead_fast} {
      puts [format "bank clocks: %s falls %.1f ps short of the %.1f ps lead at FF" [$bank getName] \
        [expr {$lead_fast - $fast}] $lead_fast]
    }
    incr index
  }
  estimate_parasitics -placement
}

# each bank's clock against its launching registers and against the mean of all registers, after the
# tree, the repairs or the routing
proc report_bank_clocks {stage scenes} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "tsb_part"} continue
    set pin [bank_pin $inst clk]
    set launch [bank_launch_clocks $inst]
    foreach scene $scenes {
      set bank [clock_arrival $pin $scene]
      set registers [earliest_arrival $launch $scene]
      puts [format "bank clocks: %s %s %s at %.1f ps, its earliest launching register at %.1f ps, lead %.1f ps" \
        $stage $scene [$inst getName] $bank $registers [expr {$registers - $bank}]]
    }
  }
}

# Port registers clocked ahead. An input port in shift mode changes as early as the mean clock arrival,
# and that reference takes the early derate while the capturing register takes the late one, so every
# capture register at a port needs about 30 ps of hold delay at FF. On the ports whose budgets leave
# least room those hold buffers cost the setup margin of the level. Such registers, and the latches and
# registers behind the outputs that are short of setup, are taken one or more tree levels up instead.

# the odb instance of a timer cell, whose name may carry escaped brackets
proc db_instance {cell} {
  set block [ord::get_db_block]
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "port clocks: no instance $name"
  }
  return $inst
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
  }
  error "port clocks: [get_full_name $cell] has no clock pin"
}

# {instance clock_pin} of the capture registers of inputs that are short of setup room and fail shift
# hold at FF, and of the launching elements of outputs that are short of setup
proc early_port_registers {input_limit output_limit} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
  }
  set found {}
  set tight {}
  foreach path [find_timing_paths -path_delay max -scenes func_slow -from $inputs -slack_max $input_limit \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    lappend tight $pin
  }
  if {[llength $tight]} {
    foreach path [find_timing_paths -path_delay min -scenes shift_fast -to $tight -slack_max 0 \
                    -group_path_count 2000 -endpoint_path_count 1] {
      if {![get_property [get_property $path startpoint] is_port]} continue
      set cell [get_cells -of_objects [get_property $path endpoint]]
      dict set found [get_full_name $cell] [list [db_instance $cell] [clock_pin_of $cell]]
    }
  }
  foreach path [find_timing_paths -path_delay max -scenes func_slow -to [all_outputs] -slack_max $output_limit \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set found [get_full_name $cell] [list [db_instance $cell] [clock_pin_of $cell]]
  }
  return [dict values $found]
}

# The registers of each leaf are moved onto a buffer that stands beside a tree buffer on the walk from
# their leaf buffer up to the root, on that tree buffer's input net, as for the banks. The walk goes up
# until the lead over their own leaf reaches lead_fast at FF and stops below lead_slow_limit at SS, which
# keeps the registers within the port skew limit. A group whose lead stays under lead_least keeps its leaf.
proc hang_port_registers {registers feed_master name_prefix lead_fast lead_slow_limit lead_least} {
  set block [ord::get_db_block]
  set groups {}
  foreach entry $registers {
    lassign $entry inst pin
    dict lappend groups [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName] $entry
  }
  set index 0
  set moved 0
  dict for {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    set pins [lmap entry $members { lindex $entry 1 }]
    set iterms [lmap entry $members { [lindex $entry 0] findITerm [get_property [lindex $entry 1] lib_pin_name] }]
    set before [lmap scene {func_fast func_slow} { lmap pin $pins { clock_arrival $pin $scene } }]

    set walk {}
    set driver [bank_net_driver $leaf]
    while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
      lappend walk [list $feed $driver]
      set driver [bank_net_driver $feed]
    }

    set feeder [odb::dbInst_create $block $feed_master ${name_prefix}_feed_$index]
    set net [odb::dbNet_create $block ${name_prefix}_$index]
    $net setSigType CLOCK
    [$feeder findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $feeder setPlacementStatus PLACED

    set chosen ""
    foreach step $walk {
      lassign $step feed anchor
      $feeder setLocation {*}[$anchor getLocation]
      [$feeder findITerm A] connect $feed
      estimate_parasitics -placement
      set after [lmap scene {func_fast func_slow} { lmap pin $pins { clock_arrival $pin $scene } }]
      [$feeder findITerm A] disconnect
      set fast [tcl::mathfunc::min {*}[lmap old [lindex $before 0] new [lindex $after 0] { expr {$old - $new} }]]
      set slow [tcl::mathfunc::max {*}[lmap old [lindex $before 1] new [lindex $after 1] { expr {$old - $new} }]]
      if {$slow > $lead_slow_limit} break
      set chosen [list $feed $anchor $fast $slow]
      if {$fast >= $lead_fast} break
    }

    if {$chosen eq "" || [lindex $chosen 2] < $lead_least} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf
      }
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $net
      puts [format "port clocks: %d registers on %s keep their leaf" [llength $members] $leaf_name]
      continue
    }
    lassign $chosen feed anchor fast slow
    $feeder setLocation {*}[$anchor getLocation]
    [$feeder findITerm A] connect $feed
    puts [format "port clocks: %s (%d registers, first %s) on %s fed beside %s from %s, lead %.1f ps at FF, %.1f ps at SS" \
      $leaf_name [llength $members] [get_full_name [lindex $pins 0]] [$feeder getName] [$anchor getName] \
      [$feed getName] $fast $slow]
    incr index
    incr moved [llength $members]
  }
  estimate_parasitics -placement
  puts "port clocks: $moved registers on $index feeds"
}
