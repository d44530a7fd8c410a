# The partition's timing views differ by corner, and a session that reads several of them times every
# copy of the partition by one, so each session of the top reads the libraries of one corner only.
proc partition_view {corner} {
  set variable [dict get {slow PART_LIB_SLOW fast PART_LIB_FAST} $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  puts "views: no $corner timing view of tsb_part, so no path into or out of a partition is timed"
  return ""
}

proc read_corner_libraries {corner} {
  set cells [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set ::corner_libraries [concat $cells $::env(MACRO_LIB_FILES) [partition_view $corner]]
  foreach lib $::corner_libraries {
    read_liberty $lib
  }
}

# a query of the constraints that finds nothing stops the flow
proc read_mode {mode sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc -mode $mode $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $text]
  if {$misses} {
    error "constraints: $misses lines of $sdc name objects that the design lacks"
  }
}

proc read_modes {} {
  read_mode func $::env(SDC_FILE)
  read_mode shift $::env(SHIFT_SDC_FILE)
}

proc define_corner_scenes {corner} {
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries
  }
}

# The clock tree stage balances the partitions at both corners, so it reads both. Each scene takes its
# own corner's partition view, by the library list of the scene.
proc read_both_corners {} {
  foreach corner {slow fast} {
    read_corner_libraries $corner
    set ::scene_libraries($corner) $::corner_libraries
  }
}

proc define_both_corners {} {
  foreach corner {slow fast} {
    foreach mode {func shift} {
      define_scene ${mode}_$corner -mode $mode -liberty $::scene_libraries($corner)
    }
  }
}

# behind the tree the constraints are read again, since the port budgets count from its mean arrival
proc read_modes_propagated {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc report_scenes {stage corner} {
  foreach mode {func shift} {
    set scene ${mode}_$corner
    puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# the partition registers' mean insertion delay at a view's corner, which the partition flow writes
# beside its views of that corner
proc partition_latency {view} {
  if {![regexp {tsb_part_(ss|tt|ff)} [file tail $view] -> corner]} {
    error "views: $view names no corner"
  }
  set file [file join [file dirname $view] tsb_part_${corner}.latency]
  if {![file readable $file]} {
    error "views: no insertion delay of the partition's registers in $file"
  }
  set stream [open $file]
  set text [string trim [read $stream]]
  close $stream
  if {![string is double -strict $text]} {
    error "views: $file holds no number"
  }
  return $text
}

# clock arrival at a pin, midway between early and late, from the timer's report
proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at $pin in $scene"
  }
  expr {($early + $late) / 2.0}
}

# worst setup endpoints of a scene, one line each, with whether the path is a scan link between the levels
proc write_worst_paths {file scene count} {
  set table [open $file w]
  puts $table [format "%8s  %-4s  %s -> %s" slack_ps kind startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count $count -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set kind func
    foreach point [get_property $path_end points] {
      if {[regexp {^(u_part[0-3]/scan_(in|out)\[|scan_out\[)} [get_full_name [get_property $point pin]]]} {
        set kind scan
      }
    }
    puts $table [format "%8.1f  %-4s  %s -> %s" [get_property $path_end slack] $kind $start $end]
  }
  close $table
}

# registers inside each partition against the top's registers
proc report_partition_balance {scene} {
  set view [partition_view [lindex [split $scene _] end]]
  set top_mean [mean_clock_arrival clk $scene]
  if {$view eq ""} {
    puts [format "balance: %s top registers at a mean of %.1f ps; partition balance not judged without a view" $scene $top_mean]
    return
  }
  set latency [partition_latency $view]
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set arrival [pin_arrival $name/clk $scene]
    puts [format "balance: %s %s clock pin %.1f ps, its registers %.1f ps, top registers %.1f ps, skew %+.1f ps" \
      $scene $name $arrival [expr {$arrival + $latency}] $top_mean [expr {$arrival + $latency - $top_mean}]]
  }
}

# offsets of each partition's registers from the mean of the top's, at SS then at FF, from the
# partition's mean insertion delay at each corner (::latency)
proc partition_skews {} {
  set skews {}
  foreach corner {slow fast} {
    set top_mean [top_mean $corner]
    foreach name $::partitions {
      lappend skews [expr {[pin_arrival $name/clk func_$corner] + [dict get $::latency $corner] - $top_mean}]
    }
  }
  return $skews
}

# The mean over the top's registers takes seconds, so it is measured once and then moved by the change of
# arrival at the register tree's root, below which nothing changes while the trunk is balanced.
proc register_root_pin {} {
  set net [[[$::block findInst clock_delay_0] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "balance: clock_delay_0 drives no register tree"
}
proc refresh_top_mean {} {
  set ::top_means {}
  foreach corner {slow fast} {
    dict set ::top_means $corner [list [mean_clock_arrival clk func_$corner] [pin_arrival [register_root_pin] func_$corner]]
  }
}
proc top_mean {corner} {
  if {![info exists ::top_means]} {
    refresh_top_mean
  }
  lassign [dict get $::top_means $corner] mean root
  expr {$mean + [pin_arrival [register_root_pin] func_$corner] - $root}
}

proc worst_offset {skews} {
  tcl::mathfunc::max {*}[lmap skew $skews { expr {abs($skew)} }]
}

proc report_skews {stage skews} {
  puts [format "%s: partitions' registers against the top's: %s ps at SS, %s ps at FF" $stage \
    [join [lmap skew [lrange $skews 0 3] { format %+.1f $skew }] {, }] \
    [join [lmap skew [lrange $skews 4 7] { format %+.1f $skew }] {, }]]
}

# Each named cell of the trunk takes the size among its kin that lowers the worst offset over both
# corners. A size step moves a partition by 2 to 8 ps, finer than a delay cell, and evens out the
# columns, whose wires differ (the middle buffer's west branch also carries the register tree's feed).
proc size_trunk {names sizes update} {
  refresh_top_mean
  foreach name $names {
    set inst [$::block findInst $name]
    set best [[$inst getMaster] getName]
    set best_offset [worst_offset [partition_skews]]
    foreach size $sizes {
      if {$size eq $best} continue
      $inst swapMaster [[ord::get_db] findMaster $size]
      eval $update
      set offset [worst_offset [partition_skews]]
      if {$offset < $best_offset - 0.3} {
        set best $size
        set best_offset $offset
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    eval $update
  }
}

proc trunk_cells {} {
  concat {clock_tap_west clock_tap_east} [lmap name $::partitions { string cat clock_pin_ $name }]
}

# the delay cells between the trunk and the register tree or the taps, whose sizes move the partitions
# against the top's registers as a whole
proc delay_cells {} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    $inst getName
  }]
}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tap_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set pin_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
