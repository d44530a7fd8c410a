# Scan chains are stitched by place before the clock tree exists, so neighbours in a chain often sit on
# different leaves of the tree, and at the fast corner such a hop needs hold buffers where a hop within
# one leaf needs none. Each chain's flip-flops are regrouped here by the leaf net on their clock pins,
# leaves in the order in which the chain first reaches them and flip-flops within a leaf in chain order.
# The chain keeps its ends, its flip-flops and its length. Buffers and inverters on a hop stay with the
# functional loads that they drive, so a chain can change its count of inversions, which the scan flush
# reads from the netlist.
set block [ord::get_db_block]

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the scan load of a net, past buffers: a flip-flop's SI pin, or the pin that ends the chain
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_is_buffer $inst]} {
      set next [scan_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} { lappend found $next }
    } elseif {$pin eq "SI" || ($pin eq "D" && [regexp {^DLL} [[$inst getMaster] getName]])
              || ([[$inst getMaster] isBlock] && [regexp {^scan_in} $pin])} {
      lappend found $iterm
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: [$net getName] reaches [llength $found] scan loads"
  }
  lindex $found 0
}

# buffers left driving nothing once a scan pin is taken off their net go with their nets
proc scan_drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]] && ![[$iterm getInst] isDoNotTouch]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { scan_drop_unloaded $input }
      return
    }
  }
}

proc scan_leaf_hops {flops} {
  set hops 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} { incr hops }
  }
  return $hops
}

proc reorder_scan_chains {ports} {
  set moved 0
  foreach port $ports {
    set start [[$::block findBTerm $port] getNet]
    set load [scan_next $start]
    set flops {}
    while {$load ne "" && [[$load getMTerm] getName] eq "SI"} {
      lappend flops [$load getInst]
      set load [scan_next [[[$load getInst] findITerm QN] getNet]]
    }
    if {$load eq "" || [llength $flops] < 2} {
      error "scan_reorder: the chain from $port has [llength $flops] flip-flops and no end"
    }
    set end $load

    # the new first flip-flop takes the net of the old one, behind any port buffer
    set start [[[lindex $flops 0] findITerm SI] getNet]

    # leaves in the order of first reach, flip-flops in chain order within each
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves]]

    # the chain is stitched again along the new order
    set previous $start
    foreach flop [concat $order [list $end]] {
      set pin [expr {$flop eq $end ? $end : [$flop findITerm SI]}]
      set old [$pin getNet]
      if {$old ne $previous} {
        $pin disconnect
        $pin connect $previous
        if {$old ne "NULL"} { scan_drop_unloaded $old }
        incr moved
      }
      if {$flop ne $end} {
        set previous [[$flop findITerm QN] getNet]
      }
    }
    set before [scan_leaf_hops $flops]
    set after [scan_leaf_hops $order]
    puts [format "scan_reorder: %s, %d flip-flops on %d leaves, %d hops between leaves before and %d after" \
      $port [llength $order] [dict size $leaves] $before $after]
  }
  puts "scan_reorder: $moved scan pins moved"
}
