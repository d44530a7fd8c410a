# usage: sta -exit scripts/flat_timing.tcl, with FLAT_MODE (func or shift), FLAT_CORNER (slow or fast),
# FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_TOP_SPEF, FLAT_PART_SPEF (one file for every copy, or one per copy),
# FLAT_SDC, FLAT_PART_SDC, FLAT_MACRO_LIBS, SLOW_LIB_FILES or FAST_LIB_FILES, PART_SETTINGS and FLAT_OUT set
proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat: $name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "flat: $file ($name) is missing"
    }
  }
  return $::env($name)
}

# runs a command with its messages held, prints them unless told, and stops on any that the caller does
# not expect
proc checked {what command {expected {}} {print 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$print} {
    puts -nonewline $text
  }
  if {$failed} {
    error "flat: $what: $message"
  }
  set unexpected {}
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ($expected eq "" || ![regexp $expected $line])} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    error "flat: $what gave [llength $unexpected] unexpected messages, the first: [lindex $unexpected 0]"
  }
  return $text
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "flat: FLAT_MODE must be func or shift and FLAT_CORNER slow or fast"
}
set top_netlist [input FLAT_TOP_NETLIST]
set part_netlist [input FLAT_PART_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set part_spefs [input FLAT_PART_SPEF]
set sdc [input FLAT_SDC]
set part_sdc [input FLAT_PART_SDC]
set macro_libs [input FLAT_MACRO_LIBS]
set cell_libs [input [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]]
source [input PART_SETTINGS]
set out $::env(FLAT_OUT)
file mkdir $out
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 10}]
set contexts {u_part0 u_part1 u_part2 u_part3}
set start [clock seconds]
proc elapsed {} {
  expr {[clock seconds] - $::start}
}
puts "flat: $mode $corner on $top_netlist and $part_netlist"

# libraries of the one corner
# The kit's liberty repeats a timing group on some output pins (message 1212), which the timer ignores.
foreach lib [concat $cell_libs $macro_libs] {
  checked "reading $lib" {read_liberty $lib} {^Warning 1212:}
}

# both netlists, linked flat
checked "reading the netlists" {
  read_verilog $part_netlist
  read_verilog $top_netlist
}
set text [checked "linking tsb_top" {link_design tsb_top} {^Warning 198: .* module \S+ not found\. Creating black box for \S+\.$}]

# a cell without liberty must be a filler, decap or tap, which has no pins
set unlinked {}
set physical {}
foreach {- module instance} [regexp -all -inline -line {module (\S+) not found\. Creating black box for (\S+)\.$} $text] {
  set found [get_cells -quiet $instance]
  foreach context $contexts {
    if {![llength $found]} {
      set found [get_cells -quiet $context/$instance]
    }
  }
  if {![llength $found]} {
    lappend unlinked $module
    continue
  }
  set ports [[[lindex $found 0] cell] port_iterator]
  if {[$ports has_next]} {
    lappend unlinked $module
  } else {
    lappend physical $module
  }
  $ports finish
}
if {[llength $unlinked]} {
  error "flat: [llength $unlinked] cells have no liberty: [lrange $unlinked 0 9]"
}
foreach context $contexts {
  if {![llength [get_cells -quiet $context]] || [get_property [get_cells $context] ref_name] ne "tsb_part"} {
    error "flat: $context is not an instance of tsb_part"
  }
}
puts "flat: linked ([elapsed] s), [llength $physical] physical-only cells without liberty ([join [lsort $physical] {, }])"

# parasitics: the top's first, since a partition's wires join the top's network at each partition pin and
# a later read of the top would replace the joined networks
checked "reading $top_spef" {read_spef $top_spef}
foreach context $contexts index {0 1 2 3} {
  set spef [lindex $part_spefs [expr {[llength $part_spefs] == 4 ? $index : 0}]]
  checked "reading $spef for $context" {read_spef -path $context $spef}
}

# every driver that has a load annotated; some full adders leave their carry output open
proc loaded {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    return 0
  }
  set iterator [$net connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin ne $driver && ![get_property $pin is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}
set text [checked "annotation" {report_parasitic_annotation -report_unannotated} {} 0]
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
  error "flat: report_parasitic_annotation gave no count"
}
set missing $partial
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1] \n] {
  set name [string trim $line]
  if {$missing > $unannotated_limit} break
  if {$name ne "" && [loaded [get_pins $name]]} {
    incr missing
  }
}
puts "flat: parasitics ([elapsed] s): $unannotated drivers unannotated, $partial partially"
if {$missing > $unannotated_limit} {
  error "flat: more than $unannotated_limit drivers with a load lack parasitics"
}
puts "flat: $missing drivers with a load lack parasitics (at most $unannotated_limit), [expr {$unannotated + $partial - $missing}] outputs without a load"

# the srams have a typical view only, so they take 10% in place of 5%, as in each level's constraints.
# They are set ahead of the constraints, whose port delays need a timed design.
foreach lib $macro_libs {
  set cells [get_lib_cells -quiet [file rootname [file tail $lib]]/*]
  if {![llength $cells]} {
    error "flat: no cell found in $lib"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# constraints of the mode, read behind the built tree as sign-off reads them
set ::clock_tree_built 1
checked "reading $sdc" {read_sdc $sdc}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
puts "flat: constraints read ([elapsed] s)"

# Functional mode holds scan_en at 0, so a chain head never takes its scan data. The flip-flop's scan data
# check has a default arc that case analysis leaves, so the check of each partition's chain heads is
# disabled here, as the partition's functional view leaves it out. Every load of a scan input is such a
# scan data pin (the scan link proof).
if {$mode eq "func"} {
  set heads 0
  foreach context $contexts {
    set inputs [get_nets -quiet $context/scan_in*]
    if {[llength $inputs] != 4} {
      error "flat: $context has [llength $inputs] scan input nets, not four"
    }
    foreach input $inputs {
      set found {}
      set nets [list $input]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend found $cell
          } elseif {[regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          } else {
            error "flat: [get_full_name $pin] behind [get_full_name $input] is neither a buffer nor a scan data pin"
          }
        }
      }
      if {[llength $found] != 1} {
        error "flat: [get_full_name $input] reaches [llength $found] scan data pins, not one"
      }
      set_disable_timing -from CLK -to SI [lindex $found 0]
      incr heads
    }
  }
  puts "flat: scan data checks of $heads chain heads disabled in functional mode"
}

# every register clocked
set text [checked "check_setup" {check_setup -verbose -no_clock -loops}]
if {[string trim $text] ne ""} {
  error "flat: check_setup finds registers without a clock or loops"
}

# endpoints without a check are listed; in functional mode the scan links that the top's constraints cut
# are among them
set text [checked "check_setup" {check_setup -verbose -unconstrained_endpoints} {^Warning: There are \d+ unconstrained endpoints\.$}]
set unconstrained [lmap line [split [string trim $text] \n] { if {![regexp {^\s+(\S+)$} $line -> pin]} continue; set pin }]
set file [open $out/unconstrained.txt w]
puts $file [join $unconstrained \n]
close $file
puts "flat: [llength $unconstrained] endpoints without a check, listed in $out/unconstrained.txt"

# whole block
set summary {}
foreach {check side} {setup max hold min} {
  lappend summary [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]] [sta::endpoint_violation_count $side]
}
puts [format "flat: %s %s (%d s) setup WNS %s ps, TNS %s ps, %d failing, hold WNS %s ps, TNS %s ps, %d failing" \
  $mode $corner [elapsed] {*}$summary]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.rpt

# the level of each pin: a partition or the top
proc context {name} {
  if {[regexp {^(u_part[0-3])/} $name -> context]} {
    return $context
  }
  return top
}
proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# worst paths, with the levels that each one passes
set table [open $out/worst_paths.tsv w]
puts $table "check\tslack_ps\tlevels\tstartpoint\tendpoint"
foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set levels {}
    foreach point [get_property $path_end points] {
      set level [context [get_full_name [get_property $point pin]]]
      if {[lindex $levels end] ne $level} {
        lappend levels $level
      }
    }
    puts $table [format "%s\t%.1f\t%s\t%s\t%s" $check [get_property $path_end slack] [join $levels >] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $table

# worst slack at the endpoints of each level
set worst {}
foreach level [concat $contexts top] {
  dict set worst $level {max 1e30 min 1e30 max_count 0 min_count 0}
}
foreach pin [sta::endpoints] {
  set level [context [get_full_name $pin]]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![number $slack]} continue
    if {$slack < [dict get $worst $level $side]} {
      dict set worst $level $side $slack
    }
    if {$slack < 0} {
      dict set worst $level ${side}_count [expr {[dict get $worst $level ${side}_count] + 1}]
    }
  }
}
set table [open $out/levels.tsv w]
puts $table "level\tsetup_ps\tsetup_failing\thold_ps\thold_failing"
foreach level [concat $contexts top] {
  set figures [lmap side {max min} { expr {[dict get $worst $level $side] < 1e29 ? [format %.1f [dict get $worst $level $side]] : "-"} }]
  puts $table [join [list $level [lindex $figures 0] [dict get $worst $level max_count] [lindex $figures 1] \
    [dict get $worst $level min_count]] \t]
}
close $table

# clock arrival at every flip-flop, midway between early and late; clock gates and srams are no sinks
set arrivals {}
foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![number $early] || ![number $late]} {
    error "flat: no clock arrival at [get_full_name $pin]"
  }
  dict lappend arrivals [context [get_full_name $pin]] [expr {($early + $late) / 2.0}]
}

# the partitions' clock pins, at the first cell inside
proc clock_entry {context} {
  set iterator [[get_nets -of_objects [get_pins $context/clk]] connected_pin_iterator]
  set times {}
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin is_hierarchical] || [context [get_full_name $pin]] ne $context} continue
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  $iterator finish
  return [tcl::mathfunc::min {*}$times]
}

set table [open $out/clocks.tsv w]
puts $table "level\tflops\tentry_ps\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
set all {}
set means {}
foreach level [concat $contexts top] {
  if {![dict exists $arrivals $level]} {
    error "flat: no flip-flop found in $level"
  }
  set times [dict get $arrivals $level]
  set all [concat $all $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $level $mean
  set entry [expr {$level eq "top" ? "-" : [format %.1f [clock_entry $level]]}]
  puts $table [format "%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $level [llength $times] $entry $low $mean $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $table [format "block\t%d\t-\t%.1f\t%.1f\t%.1f\t%.1f" [llength $all] $low \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
close $table

# port budgets of the partition's constraints of this mode, read by an interpreter that records only the
# clock, its setup uncertainty and the port delays
set reader [interp create -safe]
$reader eval {
  set delays {}
  set period 0
  set uncertainty 0
  proc unknown {args} {}
  proc source {args} {}
  proc at_mean_arrival {clock} { list -clock $clock }
  proc all_inputs {} { list @input }
  proc all_outputs {} { list @output }
  proc get_ports {args} {
    if {[llength $args] != 1} {
      error "get_ports with options: $args"
    }
    lindex $args 0
  }
  proc delete_from_list {list remove} { concat $list [lmap item $remove { string cat ! $item }] }
  proc create_clock {args} { set ::period [lindex $args [expr {[lsearch $args -period] + 1}]] }
  proc set_clock_uncertainty {args} {
    if {[lindex $args 0] eq "-setup"} {
      set ::uncertainty [lindex $args 1]
    }
  }
  proc record {direction args} {
    set side [expr {"-min" in $args && "-max" ni $args ? "min" : "max"}]
    set values [lsearch -all -inline -not -regexp [lrange $args 0 end-1] {^-|^clk$}]
    lappend ::delays [list $direction $side [lindex $values 0] [lindex $args end]]
  }
  interp alias {} set_input_delay {} record input
  interp alias {} set_output_delay {} record output
}
set file [open $part_sdc]
$reader eval [read $file]
close $file
set period [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]

# ports of the partition by interface, with the budget of each
set ports {}
foreach {interface patterns} $interfaces {
  foreach pattern $patterns {
    foreach pin [get_pins u_part0/$pattern] {
      set name [string range [get_full_name $pin] [string length u_part0/] end]
      dict set ports $name [list $interface [get_property $pin direction]]
    }
  }
}
set budgets {}
foreach delay [$reader eval {set delays}] {
  lassign $delay direction side value objects
  if {$side ne "max"} continue
  set names {}
  foreach object $objects {
    if {$object eq "@$direction"} {
      set names [concat $names [dict keys [dict filter $ports script {name info} {expr {[lindex $info 1] eq $direction}}]]]
    } elseif {[string index $object 0] eq "!"} {
      set remove [lmap pin [get_pins u_part0/[string range $object 1 end]] { string range [get_full_name $pin] 8 end }]
      set names [lmap name $names { if {$name in $remove} continue; set name }]
    } else {
      set names [concat $names [lmap pin [get_pins u_part0/$object] { string range [get_full_name $pin] 8 end }]]
    }
  }
  foreach name $names {
    dict set budgets $name $value
  }
}
interp delete $reader
set unbudgeted [lmap name [dict keys $ports] { if {$name eq "clk" || [dict exists $budgets $name]} continue; set name }]
if {[llength $unbudgeted] || $period <= 0} {
  error "flat: $part_sdc gives no period or no budget for [llength $unbudgeted] ports, such as [lrange $unbudgeted 0 4]"
}

# worst path through every partition pin in every context. The paths through all pins of a context are
# found at once, a few to each endpoint, and each is credited to the pins it passes, known by the cell
# pin on the partition's side of each. A pin that no such path credits gets a search of its own.
# A partition side counts from the budget as its own constraints see it, against the mean clock arrival
# at its registers: an input is due at mean + budget, an output at mean + period - uncertainty - budget.
# The top side is the rest of the slack.
proc credit {context side path_end} {
  upvar #0 owner owner worst worst
  set slack [get_property $path_end slack]
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {![dict exists $owner $pin]} continue
    foreach name [dict get $owner $pin] {
      if {![dict exists $worst $context $name $side] || $slack < [lindex [dict get $worst $context $name $side] 0]} {
        dict set worst $context $name $side [list $slack [get_property $point arrival]]
      }
    }
  }
}
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set worst {}
set searched 0
foreach context $contexts {
  set owner {}
  set pins {}
  foreach name [dict keys $ports] {
    lassign [dict get $ports $name] interface direction
    if {$name eq "clk"} continue
    set iterator [[get_nets -of_objects [get_pins $context/$name]] connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![get_property $pin is_hierarchical] && [context [get_full_name $pin]] eq $context
          && [get_property $pin direction] eq $direction} {
        dict lappend owner [get_full_name $pin] $name
      }
    }
    $iterator finish
    lappend pins [get_pins $context/$name]
  }
  foreach side $sides {
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 4 -unique_paths_to_endpoint] {
      credit $context $side $path_end
    }
  }
  foreach name [dict keys $ports] {
    if {$name eq "clk"} continue
    foreach side $sides {
      if {[dict exists $worst $context $name $side]} continue
      set timed 0
      dict for {pin names} $owner {
        if {$name in $names && [number [get_property [get_pins $pin] arrival_max_rise]]} {
          set timed 1
        }
      }
      if {!$timed} continue
      incr searched
      foreach path_end [find_timing_paths -through [get_pins $context/$name] -path_delay $side -group_path_count 1] {
        credit $context $side $path_end
      }
    }
  }
  puts "flat: $context pins timed ([elapsed] s)"
}

set table [open $out/ports.tsv w]
puts $table "context\tinterface\tport\tdirection\tbudget_ps\tsetup_ps\thold_ps\tpartition_side_ps\ttop_side_ps"
set untimed 0
foreach context $contexts {
  set mean [dict get $means $context]
  foreach name [lsort -dictionary [dict keys $ports]] {
    lassign [dict get $ports $name] interface direction
    if {$name eq "clk"} continue
    set budget [dict get $budgets $name]
    set row [list $context $interface $name $direction $budget]
    foreach side {max min} {
      lappend row [expr {[dict exists $worst $context $name $side] ? [format %.1f [lindex [dict get $worst $context $name $side] 0]] : "-"}]
    }
    if {[dict exists $worst $context $name max]} {
      lassign [dict get $worst $context $name max] slack arrival
      if {$direction eq "input"} {
        set partition_side [expr {$arrival + $slack - $mean - $budget}]
      } else {
        set partition_side [expr {$mean + $period - $uncertainty - $budget - $arrival}]
      }
      lappend row [format %.1f $partition_side] [format %.1f [expr {$slack - $partition_side}]]
    } else {
      lappend row - -
    }
    if {[lindex $row 5] eq "-" && [lindex $row 6] eq "-"} {
      incr untimed
    }
    puts $table [join $row \t]
  }
}
close $table
puts "flat: [dict size $ports] partition pins in each of [llength $contexts] contexts, $untimed without a timed path, $searched searched alone"

# the summary goes last, so that make sees a finished session
set table [open $out/summary.tsv w]
puts $table "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing\tunconstrained\tseconds"
puts $table [join [concat $mode $corner $summary [llength $unconstrained] [elapsed]] \t]
close $table
puts "flat: done ([elapsed] s), results in $out"
