# repeaters on the long buses of the channel
# Each bit is cut into equal segments no longer than the length at which BUFx4f gives its least delay per
# micron at SS: 212 um on M6, which carries the east-west runs, and 226 um on M7, which carries the
# north-south ones.
set repeater_cell BUFx4f_ASAP7_75t_R
set segment_x 212.0
set segment_y 226.0

# An x1 register or gate reaches about 112 um on M6 within the kit's 320 ps slew limit, so a bit that runs
# further from one gets a repeater beside its driver.
set weak_driver {x1_ASAP7}
set weak_reach 112.0

# nets of more loads are left to the repair, which buffers them by load
set max_loads 8

# places in microns
proc pin_point {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# a point on the path that runs east or west from the driver first, at a share of its length in segments
proc path_point {from to share} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run_x [expr {abs($x1 - $x0) / $::segment_x}]
  set run_y [expr {abs($y1 - $y0) / $::segment_y}]
  set along [expr {$share * ($run_x + $run_y)}]
  if {$along <= $run_x} {
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along * $::segment_x}]
    return [list $x $y0]
  }
  set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x) * $::segment_y}]
  list $x1 $y
}

# the step buses, the operand return, the spill and fill paths, and the return columns' merge registers
set bus_pins [get_pins -quiet {u_part*/step_in_beat* u_part*/step_out_beat* u_part*/opr_rsp_data*
  u_part*/fill_data* u_part*/spill_data* u_return.*merge_word*/QN}]
set bus_ports [get_ports -quiet {rt_step_in_beat* rt_step_out_beat* vrf_opr_rsp_data*}]
set bus_nets [dict create]
foreach object [concat $bus_pins $bus_ports] {
  set net [expr {[get_property $object is_port] ? [get_nets -quiet [get_full_name $object]] : [get_nets -quiet -of_objects $object]}]
  if {[llength $net] == 1} {
    dict set bus_nets [get_full_name $net] $net
  }
}
if {![dict size $bus_nets]} {
  error "repeaters: no bus net found"
}

set repeaters 0
set beside_drivers 0
set repeated_nets 0
set skipped_nets 0
dict for {name net} $bus_nets {
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend driver $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend driver $port
    } else {
      lappend loads $port
    }
  }
  if {[llength $driver] != 1 || ![llength $loads]} continue
  if {[llength $loads] > $max_loads} {
    incr skipped_nets
    continue
  }
  set origin [pin_point $driver]

  # repeaters toward each far load, placed from the load back to the driver
  set first_segment 0.0
  set count 0
  foreach load $loads {
    set target [pin_point $load]
    set length [expr {abs([lindex $target 0] - [lindex $origin 0]) / $segment_x \
      + abs([lindex $target 1] - [lindex $origin 1]) / $segment_y}]
    set cuts [expr {int(ceil($length - 1e-6)) - 1}]
    set reach [expr {(abs([lindex $target 0] - [lindex $origin 0]) + abs([lindex $target 1] - [lindex $origin 1])) \
      / ($cuts + 1)}]
    set first_segment [expr {max($first_segment, $reach)}]
    set fed $load
    for {set cut $cuts} {$cut >= 1} {incr cut -1} {
      set place [path_point $origin $target [expr {double($cut) / ($cuts + 1)}]]
      set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $fed -location $place \
        -buffer_name repeater -net_name repeater_net]
      set fed [get_pins -of_objects $buffer -filter "direction == input"]
      incr count
    }
  }

  # a weak driver gets a repeater beside it when its first segment is longer than it can drive
  if {![get_property $driver is_port]} {
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp $weak_driver $master] && $first_segment > $weak_reach} {
      insert_buffer -buffer_cell $repeater_cell -net $net -location $origin \
        -buffer_name repeater -net_name repeater_net
      incr count
      incr beside_drivers
    }
  }
  if {$count} {
    incr repeated_nets
    incr repeaters $count
  }
}
puts "repeaters: $repeaters $repeater_cell on $repeated_nets of [dict size $bus_nets] bus nets,\
 $beside_drivers of them beside weak drivers; $skipped_nets nets of over $max_loads loads left to the repair"
