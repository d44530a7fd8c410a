proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "risks: $name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "risks: $file ($name) is missing"
    }
  }
  return $::env($name)
}

# runs a command with its messages held and stops on an error or on a warning that the caller does not allow
proc quietly {what command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "risks: $what: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      error "risks: $what: $line"
    }
  }
  return $text
}

proc objects {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {![llength $found]} {
    error "risks: no $kind match $pattern"
  }
  return $found
}

set session $::env(RISK_SESSION)
if {$session ni {part flat table}} {
  error "risks: RISK_SESSION must be part, flat or table"
}

if {$session ne "table"} {
  set corner $::env(RISK_CORNER)
  if {$corner ni {slow fast}} {
    error "risks: RISK_CORNER must be slow or fast"
  }
  set part_netlist [input RISK_PART_NETLIST]
  set part_spefs [input RISK_PART_SPEF]
  set macro_libs [input RISK_MACRO_LIBS]
  set cell_libs [input [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]]
  if {$session eq "part"} {
    set sdc [input RISK_PART_SDC]
    set design tsb_part
    set contexts {{}}
  } else {
    set sdc [input RISK_TOP_SDC]
    set top_netlist [input RISK_TOP_NETLIST]
    set top_spef [input RISK_TOP_SPEF]
    set design tsb_top
    set contexts {u_part0/ u_part1/ u_part2/ u_part3/}
    if {[llength $part_spefs] ni {1 4}} {
      error "risks: RISK_PART_SPEF names one file for every copy or one for each"
    }
  }
  set out $::env(RISK_OUT)
  file mkdir $out
  set start [clock seconds]

  # The kit's liberty repeats a timing group on some output pins (message 1212), which the timer ignores.
  foreach lib [concat $cell_libs $macro_libs] {
    quietly "reading $lib" {read_liberty $lib} {^Warning 1212:}
  }

  quietly "reading $part_netlist" {read_verilog $part_netlist}
  if {$session eq "flat"} {
    quietly "reading $top_netlist" {read_verilog $top_netlist}
  }
  set black_box {module (\S+) not found\. Creating black box for (\S+)\.$}
  set text [quietly "linking $design" {link_design $design} "^Warning 198: .* $black_box"]

  # fillers and taps have no liberty and no pins, and any other black box is a missing cell
  foreach {- module instance} [regexp -all -inline -line $black_box $text] {
    set found [get_cells -quiet $instance]
    foreach context $contexts {
      if {![llength $found]} {
        set found [get_cells -quiet $context$instance]
      }
    }
    if {![llength $found] || [llength [get_pins -quiet -of_objects $found]]} {
      error "risks: $module has no liberty"
    }
  }

  # parasitics, the top's first because each partition's nets join the top's at the partition pins
  if {$session eq "part"} {
    quietly "reading $part_spefs" {read_spef $part_spefs}
  } else {
    quietly "reading $top_spef" {read_spef $top_spef}
    foreach context $contexts index {0 1 2 3} {
      set spef [lindex $part_spefs [expr {[llength $part_spefs] == 4 ? $index : 0}]]
      set path [string trimright $context /]
      quietly "reading $spef for $path" {read_spef -path $path $spef}
    }
  }
  set text [quietly "annotation" {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
  set listed 0
  set counted 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr counted $count
    } elseif {$line ne "" && ([llength [get_pins -quiet $line]] || [llength [get_ports -quiet $line]])} {
      dict set unannotated $line 1
      incr listed
    } elseif {$line ne ""} {
      error "risks: unparsed annotation line: $line"
    }
  }
  if {$listed != $counted || ![regexp {Found \d+ unannotated drivers\.} $text]} {
    error "risks: the annotation report lists $listed drivers of $counted"
  }
  puts "risks: $session $corner read ([expr {[clock seconds] - $start}] s), $counted drivers without parasitics"

  # The partition srams have a typical view only and take 10%, which the top's constraints do not set.
  set macros {}
  foreach lib $macro_libs {
    set cells [objects lib_cells [file rootname [file tail $lib]]/*]
    lappend macros {*}[lmap cell $cells { get_name $cell }]
    if {$session eq "flat"} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }

  # constraints of the functional mode, behind the built tree
  set ::clock_tree_built 1
  quietly "reading $sdc" {read_sdc $sdc}
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }

  # A scan link keeps its hold check at SI in functional mode and is the tightest path out of most registers.
  # These checks are dropped here, because no risk runs through a scan link and shift mode times them.
  set_disable_timing -from CLK -to SI [objects lib_cells */SDF*]

  set netlists [expr {$session eq "part" ? $part_netlist : "$top_netlist $part_netlist"}]
  set rows [list [join [list layout $session $corner $netlists] \t]]
  file delete $out/paths.tsv $out/paths.rpt

  # The worst path over every query of a group, each of which must find one. A path end lives only until the
  # next search, so it is read out before the path is reported.
  proc worst {group side queries} {
    upvar #0 unannotated unannotated out out corner corner macros macros rows rows
    set worst {}
    foreach query $queries {
      set counts [join [lmap {option objects} $query { string cat $option " " [llength $objects] }] {, }]
      set ends [find_timing_paths -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "risks: $group finds no path ($counts objects)"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "risks: $group has no timed path ($counts objects)"
      }

      # a path through a macro rests on its abstract model
      set estimate 0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[dict exists $unannotated $name]} {
          error "risks: $group passes $name, which has no parasitics"
        }
        if {![get_property $pin is_hierarchical] && [get_property [get_cells -of_objects $pin] ref_name] in $macros} {
          set estimate 1
        }
      }
      set endpoint [get_property $end endpoint]
      set found [list $slack $estimate [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $found
      }
      report_checks -path_delay $side {*}[dict remove $query -to] -to $endpoint -fields {slew capacitance fanout} \
        -digits 1 >> $out/paths.rpt
    }
    lassign $worst slack estimate startpoint endpoint
    set check [dict get {max setup min hold} $side]
    lappend rows [join [list $group $check $corner [format %.1f $slack] $estimate $startpoint $endpoint] \t]
    puts [format "risks: %s %s %.1f ps" $group $check $slack]
  }

  set side [dict get {slow max fast min} $corner]
  if {$session eq "part"} {
    if {$side ne "max"} {
      error "risks: the partition session times setup at the slow corner only"
    }
    set hit_data [objects pins {g_bank*u_hit.u_ram/rd_out*}]
    set collector [objects cells {u_collector.*}]
    set compare [objects cells {u_commit.win_mask*}]
    set forwarded [objects cells {u_arbiter.hit_forward_*}]
    worst crossbar max [list [list -through $hit_data -to $collector]]
    worst compare max [list [list -to $compare]]
    worst compare_forwarded max [list [list -from $forwarded -to $compare]]
  } else {

    # each context's return pins, each column's merge up to the west end registers, and the west pins
    foreach context $contexts {
      worst return_[string trimright $context /] $side [list [list -through [objects pins ${context}opr_rsp_*]]]
    }
    set west_end [concat [objects cells u_return.vrf_opr_rsp_*] [objects cells u_return.east_pause*] \
      [objects cells u_return.u_return_gate.*]]
    foreach column {west east} {
      set merge [objects cells u_return.u_${column}_column.*]
      worst return_${column}_column $side [list [list -from $merge -to [concat $merge $west_end]]]
    }
    worst return_west_pins $side [list [list -to [objects ports vrf_opr_rsp_*]]]
  }

  # the table goes last, so that make sees a finished session
  set table [open $out/paths.tsv w]
  puts $table [join $rows \n]
  close $table
  puts "risks: $session $corner done ([expr {[clock seconds] - $start}] s)"
} else {
  set out $::env(RISK_OUT)
  file mkdir $out

  # paths of the timing sessions
  set paths {}
  set layouts {}
  foreach file [input RISK_PATHS] {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {![regexp {^layout\t(part|flat)\t(slow|fast)\t(.+)$} [lindex $lines 0] -> session corner netlists]} {
      error "risks: $file does not begin with its layout"
    }
    lappend layouts "$session $corner: $netlists"
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      lassign $fields group check corner slack estimate startpoint endpoint
      if {[llength $fields] != 7 || $check ni {setup hold} || $corner ni {slow fast} || ![string is double -strict $slack]
          || $estimate ni {0 1} || $startpoint eq "" || $endpoint eq ""} {
        error "risks: unparsed line in $file: $line"
      }
      dict set paths $group,$check [lrange $fields 2 end]
    }
  }

  # the testbench's forwarding test and its latency figure
  set bench [input RISK_BENCH]
  set handle [open $bench]
  set text [read $handle]
  close $handle
  proc line_of {text pattern} {
    upvar bench bench
    if {![regexp -indices -- $pattern $text found]} {
      error "risks: $bench has no match for $pattern"
    }
    return [llength [split [string range $text 0 [lindex $found 0]] \n]]
  }
  line_of $text {"collisions": run_collisions\(}
  set collisions [line_of $text {task automatic run_collisions\(}]
  if {![regexp {task automatic run_collisions\(.*?endtask} $text body]
      || ![regexp {lane_pair_groups\(} $body] || ![regexp {init_between_groups\(} $body]} {
    error "risks: the collisions test of $bench does not run lane_pair_groups and init_between_groups"
  }
  set lane_pair [line_of $text {task automatic lane_pair_groups\(}]
  set between [line_of $text {task automatic init_between_groups\(}]
  line_of $text {"latency": run_latency\(}
  if {![regexp {task automatic run_latency\(.*?endtask} $text body]
      || ![regexp {\$display\("FIGURE operand_latency_cycles } $body]} {
    error "risks: the latency test of $bench does not print operand_latency_cycles"
  }
  set latency_line [line_of $text {\$display\("FIGURE operand_latency_cycles }]

  # the figure as sign-off recorded it, against the limit
  set handle [open [input RISK_FIGURES]]
  set figures [read $handle]
  close $handle
  set config [expr {[info exists ::env(RISK_CONFIG)] ? $::env(RISK_CONFIG) : "tsb_top"}]
  if {![regexp -line "^$config,bench_operand_latency_cycles,(\\d+)\$" $figures -> latency]} {
    error "risks: $::env(RISK_FIGURES) has no bench_operand_latency_cycles for $config"
  }
  set handle [open [input RISK_LIMITS]]
  set limits [read $handle]
  close $handle
  if {![regexp {figure = "bench_operand_latency_cycles"\s*\nmax = (\d+)} $limits -> limit]} {
    error "risks: $::env(RISK_LIMITS) has no limit for bench_operand_latency_cycles"
  }

  set rows {}
  proc row {risk figure group check} {
    upvar paths paths rows rows
    if {![dict exists $paths $group,$check]} {
      error "risks: no $check result for $group"
    }
    lassign [dict get $paths $group,$check] corner slack estimate startpoint endpoint
    if {$estimate} {
      append figure " (estimate)"
    }
    lappend rows [list $risk $figure $check [dict get {slow SS fast FF} $corner] [format %.1f $slack] "$startpoint -> $endpoint"]
  }
  foreach check {setup hold} {
    foreach context {u_part0 u_part1 u_part2 u_part3} {
      row 1 "operand return, $context pins" return_$context $check
    }
    row 1 "operand return, west column merge" return_west_column $check
    row 1 "operand return, east column merge" return_east_column $check
    row 1 "operand return, vrf_opr_rsp pins" return_west_pins $check
  }
  row 2 "bank crossbar into the collector" crossbar setup
  row 3 "t compare into win_mask" compare setup
  row 3 "forwarded t into win_mask" compare_forwarded setup
  lappend rows [list 3 "forwarding test" - - - "+test=collisions, run_collisions at $bench:$collisions,\
    with lane_pair_groups (line $lane_pair) and init_between_groups (line $between)"]
  lappend rows [list 4 "operand_latency_cycles" - - "$latency of $limit" \
    "printed at $bench:$latency_line (+test=latency), recorded by sign-off's bench in $::env(RISK_FIGURES)"]

  set report [open $out/report.txt w]
  if {[info exists ::env(RISK_RUN)] && $::env(RISK_RUN) ne ""} {
    puts $report "layout: $::env(RISK_RUN)"
  }
  foreach layout $layouts {
    puts $report "session $layout"
  }
  puts $report ""
  set format "%-4s  %-45s  %-5s  %-6s  %9s  %s"
  puts $report [format $format risk figure check corner slack_ps "path or source"]
  foreach row $rows {
    puts $report [format $format {*}$row]
  }
  puts $report ""
  puts $report "Slack is in ps, in functional mode with the constraints' derates. An estimate passes an SRAM, whose"
  puts $report "timing is a typical-only abstract model. The latency row is in cycles against its limit."
  close $report
  set handle [open $out/report.txt]
  puts -nonewline [read $handle]
  close $handle
}
