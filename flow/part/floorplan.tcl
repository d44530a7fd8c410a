set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# a 2:3 outline with the pins on its south edge
set core_top [expr {$part_height - $core_margin}]
set core_right [expr {$part_width - $core_margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $part_width $part_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# sram columns against the west and east edges
set block [ord::get_db_block]
proc banks {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 4} {
    error "floorplan: [llength $names] instances of $master, 4 expected"
  }
  lsort -dictionary $names
}
set stacks [banks $stack_master]
set hits [banks $hit_master]

# hit banks sit nearest the pin edge, below the stack banks, since operand reads run to the west pins
proc place_column {names x orientation} {
  set y $::column_gap
  foreach name $names {
    set master [[$::block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $::macro_stack_gap}]
  }
}
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set column_width [ord::dbu_to_microns [[[$block findInst [lindex $stacks 0]] getMaster] getWidth]]
set east_x [expr {$core_margin + floor(($core_right - $core_margin - $column_width) / $site_width) * $site_width}]

# the west column is mirrored about y so that its pins face east, towards the logic
place_column [list [lindex $hits 0] [lindex $hits 1] [lindex $stacks 0] [lindex $stacks 1]] $core_margin MY
place_column [list [lindex $hits 2] [lindex $hits 3] [lindex $stacks 2] [lindex $stacks 3]] $east_x R0
check_macros

source $flow/part/pins.tcl

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow/part/pdn.tcl

source $flow/scan_swap.tcl
global_connect

check_supplies 1
report_design_area
save_stage floorplan
