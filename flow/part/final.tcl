set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl

read_scene_libraries
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl

# fillers in every gap of the rows, in each threshold flavour since a gap takes the implant of its
# neighbours, and without decaps, whose metal could come too close to the routed wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies 0

# the layout for the open tools, the stream and the extraction
set name $::env(DESIGN_NAME)
write_db $results/$name.odb
write_def $results/$name.def
write_verilog $results/$name.v
