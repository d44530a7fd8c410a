set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common.tcl
source $flow/part/settings.tcl
source $flow/part/scenes.tcl

read_scene_libraries
read_db $::env(PLACED_DB)
read_modes
define_scenes
source $flow/bank_clocks.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
source $flow/clock_routing.tcl

# the tree's upper levels run on m5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# a port whose net reaches anything but registers gets a buffer, and the net between the two is kept
# as it is. The repairs would otherwise fold a port's inverter into the gate behind it (such as the and
# gate that synthesis keeps for the reset), and leave the top's wire going straight into logic. A lone
# buffer or inverter that stands at the port already serves, and ports that meet only registers keep
# their nets, which hold repair may still buffer.
set block [ord::get_db_block]
set port_buffers 0
set kept_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set others {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend others [$iterm getInst]
    }
  }
  if {![llength $others]} continue
  if {[llength [$net getITerms]] == 1 && [regexp {^(BUF|INV)} [[[lindex $others 0] getMaster] getName]]} {
    [lindex $others 0] setDoNotTouch 1
    incr kept_buffers
  } else {
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer]
    incr port_buffers
  }
  [$bterm getNet] setDoNotTouch 1
}
puts "cts: $port_buffers ports get a buffer and $kept_buffers keep theirs, with the nets between held"

# the srams leave the tree while it is built, since the builder would give them a tree of their own that
# arrives far ahead of the registers
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}

# buffers only, so that every net of the tree keeps the polarity of the clock
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 20
set clock_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -no_inverters \
  -max_skew $clock_skew -max_slew $clock_slew

# nets of the tree reached from the clock port through buffers alone, with no clock gate on the way,
# whose loads include registers
proc ungated_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[regexp {^(SDFH|DLL)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

# The banks are clocked ahead of the registers that drive them (Floorplan, Clock tree). Their inputs have
# over 500 ps of setup room at SS, and their read data gains what the lead takes.
set leaves [ungated_leaves [[$block findBTerm clk] getNet]]
if {![llength $leaves]} {
  error "cts: the clock reaches no register through buffers alone"
}
set bank_lead_fast 30.0
set bank_lead_slow_limit 150.0
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# port registers ahead of their leaves, before the banks take their leads from the launching registers
set port_input_room 170
set port_output_room 30
set port_lead_fast 30.0
set port_lead_slow_limit 30.0
set port_lead_least 8.0
hang_port_registers [early_port_registers $port_input_room $port_output_room] \
  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_port $port_lead_fast $port_lead_slow_limit $port_lead_least
read_modes

hang_banks $banks $leaves [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
  sram_clock $bank_lead_fast $bank_lead_slow_limit
global_connect

# scan chains regrouped by clock leaf, ahead of the hold repair
source $flow/scan_reorder.tcl
reorder_scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
detailed_placement
check_placement

# port budgets count from the mean arrival of the tree, so the constraints are read again once the wires
# are estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
report_clock_skew -digits 1
report_scenes tree

# setup at the slow corner with a margin for the routed wires, then hold in both modes at both corners
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

check_macros
check_supplies 0
estimate_parasitics -placement
read_modes
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_tree cts
report_bank_clocks cts {func_fast func_slow}
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt
write_worst_paths $reports/cts_worst_paths.txt
report_scenes cts
report_design_area

apply_clock_rules $bottom_routing_layer-$top_routing_layer {}

save_stage cts
