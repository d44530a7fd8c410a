set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl

# Every wire but those of the change stands as special wiring in this design, so the router routes the
# change's nets alone and moves nothing else.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer

global_route -congestion_report_file $reports/eco1_congestion.rpt
file delete -force $reports/eco1_drc.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco1_drc.rpt]]]
puts "eco1: $violations violations left by the router"
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
puts "eco1: $antennas nets break the antenna rules"
write_def $::env(ROUTED_DEF)
