# Routed wires are timed on the extraction that sign-off makes, by flow/spef.tcl on the stage's DEF. The
# layout tool's own extractor counts about 13% more capacitance per net (median on partition run 28),
# which read the partition's critical setup 0.8 ps and its worst hold 1.0 ps below sign-off.
proc extract_routed {spef} {
  set def [file rootname $spef]_extraction.def
  write_def $def
  set ::env(LAYOUT_DEF) $def
  set ::env(SPEF_OUT) $spef
  if {[catch {exec sh -c $::env(EXTRACTION) > [file rootname $spef]_extraction.log 2>@1} message]} {
    error "extraction: $message, see [file rootname $spef]_extraction.log"
  }
  file delete $def
}
