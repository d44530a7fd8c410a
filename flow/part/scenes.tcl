# functional and scan shift modes, each at the slow and the fast corner. The srams have one typical view,
# which serves both corners under the derate of the constraints.
proc read_scene_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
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

proc define_scenes {} {
  set slow [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)]
  set fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
}

# worst setup and hold of each scene, one line each for the run records
proc report_scenes {stage} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
}

# worst setup paths of the functional mode at the slow corner, with their cells, as the placement lists them
proc write_worst_paths {file} {
  set table [open $file w]
  puts $table [format "%8s %8s %6s %6s  %s -> %s" slack_ps arrival levels logic startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 40 -sort_by_slack] {
    set levels 0
    set logic 0
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      incr levels
      if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
    puts $table [format "%8.1f %8.1f %6d %6d  %s -> %s" [get_property $path_end slack] \
      [get_property [lindex $points end] arrival] $levels $logic \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $table
}

# latency and spread of the register clock pins at each corner, midway between early and late, with the
# banks, the clock gates and the port registers that are clocked ahead on purpose left out
proc report_clock_tree {stage} {
  set block [ord::get_db_block]
  foreach scene {func_slow func_fast} {
    set times {}
    set ahead {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if {[get_property $pin lib_pin_name] ne "CLK" || [regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
      if {[regexp {^clkbuf_port_} [get_full_name [get_nets -of_objects $pin]]]} {
        lappend ahead [expr {($early + $late) / 2.0}]
      } else {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock tree: %s %s %d registers, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $stage $scene [llength $times] [lindex $times 0] [lindex $times end] $mean \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    if {[llength $ahead]} {
      puts [format "clock tree: %s %s %d port registers ahead, %.1f to %.1f ps before the mean" $stage $scene \
        [llength $ahead] [expr {$mean - [tcl::mathfunc::max {*}$ahead]}] [expr {$mean - [tcl::mathfunc::min {*}$ahead]}]]
    }
  }
}
