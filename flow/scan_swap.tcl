# each flip-flop becomes the scan flip-flop of its drive and threshold under its own name, and the scan
# inputs stay open until the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} continue

  # Macros are left alone. A hardened partition is sequential in its timing view and has its own chains.
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin of $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates are the only other sequential cells allowed
foreach name $kept {
  set master_name [[[$block findInst $name] getMaster] getName]
  if {![regexp {^ICG} $master_name]} {
    error "scan: $name ($master_name) has no scan twin"
  }
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
