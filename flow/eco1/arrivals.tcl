foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
read_spef $::env(START_SPEF)

# latest arrival and worst slack at the driver of each candidate net, at the slow corner
set out [open $::env(ARRIVALS) w]
set file [open $::env(CANDIDATES)]
set count 0
foreach name [split [string trim [read $file]] "\n"] {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "arrivals: net $name has [llength $driver] drivers"
  }
  set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
  set slack [get_property $driver slack_max]
  puts $out [format "%s %.1f %.1f" $name $arrival $slack]
  incr count
}
close $out
puts "arrivals: $count nets"
