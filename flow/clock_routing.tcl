# Routing rules of the clock network (Floorplan, Clock tree). Every clock net keeps double spacing and
# routes ahead of the signals with a length bound from its pins, so that a crowded channel detours
# signals rather than clocks, and the nets above the leaves stay on the upper layers.

# a net counts as a leaf where it clocks a register, latch or bank; the pin nets of hardened partitions
# belong to the upper part, since they carry the trunk
proc clock_network_nets {trunk_masters} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set upper {}
  set leaves {}
  set queue [list $port_net]
  set seen [dict create [$port_net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        set next [$output getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      } elseif {$master ni $trunk_masters} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    } else {
      lappend upper $net
    }
  }
  return [list $upper $leaves]
}

# length bound: the half perimeter of the pins, with the room that a Steiner tree of that many pins
# needs and a few microns for the ways into the pins
proc clock_length_bound {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins [llength $xs]
  set spread [expr {$pins <= 3 ? 1.15 : min(2.0, 1.0 + 0.2 * sqrt($pins - 2))}]
  expr {round($spread * [ord::dbu_to_microns $span] + 5.0)}
}

# The rules go on the nets as the tree stands. The length bounds and the layer range are handed to the
# router through the hook of the layout tool, where it has one, before each routing step.
proc apply_clock_rules {upper_layers trunk_masters} {
  lassign [clock_network_nets $trunk_masters] upper leaves
  if {![llength $upper] || ![llength $leaves]} {
    error "clock routing: the clock network has [llength $upper] upper and [llength $leaves] leaf nets"
  }
  set tech [ord::get_db_tech]
  # The router tapered every segment of a double-width rule on M4 to M7 back to one track, so the
  # rule is double spacing alone, which it keeps.
  if {[$tech findNonDefaultRule clock_spacing] eq "NULL" && [[ord::get_db_block] findNonDefaultRule clock_spacing] eq "NULL"} {
    create_ndr -name clock_spacing -spacing *2
  }
  foreach net [concat $upper $leaves] {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
  puts "clock routing: [llength $upper] upper nets on $upper_layers and [llength $leaves] leaf nets at double spacing"
  route_clock_first $upper_layers $trunk_masters
}

proc route_clock_first {upper_layers trunk_masters} {
  if {[info commands clock_routing_hook] eq ""} {
    puts "clock routing: the layout tool has no hook for length bounds, so the clock nets route by their rules alone"
    return
  }
  lassign [clock_network_nets $trunk_masters] upper leaves
  set bounds {}
  foreach net $upper {
    lappend bounds [$net getName] $upper_layers [clock_length_bound $net]
  }
  foreach net $leaves {
    lappend bounds [$net getName] {} [clock_length_bound $net]
  }
  clock_routing_hook $bounds
  puts "clock routing: [expr {[llength $bounds] / 3}] clock nets route first within their length bounds"
}
