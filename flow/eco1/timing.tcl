set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc extract_and_time {stage} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::results/$stage.spef
  read_spef $::results/$stage.spef
  read_modes
  report_scenes $stage
}

# the commit's win registers, whose inputs the change reaches
proc report_win_paths {stage} {
  set ends [get_pins {u_commit.win_mask*/D}]
  foreach scene {func_slow func_fast} {
    set path_delay [expr {$scene eq "func_slow" ? "max" : "min"}]
    set worst [lindex [find_timing_paths -path_delay $path_delay -scenes $scene -to $ends -sort_by_slack] 0]
    puts [format "eco1: %s %s slack into win_mask %.1f ps from %s" $stage $scene \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]]]
  }
  report_checks -path_delay max -scenes func_slow -to $ends -fields {slew capacitance fanout} -digits 1 \
    > $::reports/eco1_${stage}_win_setup.txt
  report_checks -path_delay min -scenes func_fast -to $ends -digits 1 > $::reports/eco1_${stage}_win_hold.txt
}
