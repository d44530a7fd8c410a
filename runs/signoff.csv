name,figure,value
tsb_part,bench_cycles,9105
tsb_part,bench_measure_end_ns,8007.1
tsb_part,bench_measure_start_ns,511.1
tsb_part,bench_operand_latency_cycles,8
tsb_part,bench_operand_per_kcycle,498.2
tsb_part,bench_single_owner_measure_end_ns,3270.6
tsb_part,bench_single_owner_measure_start_ns,459.6
tsb_part,bench_single_owner_operand_per_kcycle,433
tsb_part,bench_single_owner_step_in_per_kcycle,385
tsb_part,bench_single_owner_step_out_per_kcycle,383
tsb_part,bench_step_in_per_kcycle,932.8
tsb_part,bench_step_out_per_kcycle,927.5
tsb_part,cell_area_um2,8028.89
tsb_part,core_area_um2,22337.1
tsb_part,die_area_um2,23004.5
tsb_part,excepted_endpoints,0
tsb_part,exceptions,1
tsb_part,hold_slack_ns,0.010979
tsb_part,period_ns,0.937
tsb_part,power_mw,64.0292
tsb_part,setup_slack_ns,0.031635
tsb_part,synth_cells,36730
tsb_part,timed_endpoints,69654
tsb_part,wire_length_um,423765
tsb_part_eco1,bench_cycles,9125
tsb_part_eco1,bench_measure_end_ns,8007.1
tsb_part_eco1,bench_measure_start_ns,511.1
tsb_part_eco1,bench_operand_latency_cycles,8
tsb_part_eco1,bench_operand_per_kcycle,498.8
tsb_part_eco1,bench_single_owner_measure_end_ns,3270.6
tsb_part_eco1,bench_single_owner_measure_start_ns,459.6
tsb_part_eco1,bench_single_owner_operand_per_kcycle,405
tsb_part_eco1,bench_single_owner_step_in_per_kcycle,392
tsb_part_eco1,bench_single_owner_step_out_per_kcycle,389.7
tsb_part_eco1,bench_step_in_per_kcycle,940.4
tsb_part_eco1,bench_step_out_per_kcycle,934.5
tsb_part_eco1,cell_area_um2,8042.9
tsb_part_eco1,core_area_um2,22337.1
tsb_part_eco1,die_area_um2,23004.5
tsb_part_eco1,excepted_endpoints,0
tsb_part_eco1,exceptions,1
tsb_part_eco1,hold_slack_ns,0.011173
tsb_part_eco1,period_ns,0.937
tsb_part_eco1,power_mw,63.9279
tsb_part_eco1,setup_slack_ns,0.030567
tsb_part_eco1,synth_cells,36378
tsb_part_eco1,timed_endpoints,69654
tsb_part_eco1,wire_length_um,428278
tsb_top,bench_cycles,9105
tsb_top,bench_measure_end_ns,8007.1
tsb_top,bench_measure_start_ns,511.1
tsb_top,bench_operand_latency_cycles,8
tsb_top,bench_operand_per_kcycle,498.2
tsb_top,bench_single_owner_measure_end_ns,3270.6
tsb_top,bench_single_owner_measure_start_ns,459.6
tsb_top,bench_single_owner_operand_per_kcycle,433
tsb_top,bench_single_owner_step_in_per_kcycle,385
tsb_top,bench_single_owner_step_out_per_kcycle,383
tsb_top,bench_step_in_per_kcycle,932.8
tsb_top,bench_step_out_per_kcycle,927.5
tsb_top,cell_area_um2,7620.72
tsb_top,core_area_um2,24298.4
tsb_top,die_area_um2,126554
tsb_top,excepted_endpoints,4
tsb_top,exceptions,2
tsb_top,hold_slack_ns,0.01284
tsb_top,period_ns,0.937
tsb_top,power_mw,294.479
tsb_top,setup_slack_ns,0.044516
tsb_top,synth_cells,27931
tsb_top,timed_endpoints,77450
tsb_top,wire_length_um,772991
tsb_top_eco1,bench_cycles,9125
tsb_top_eco1,bench_measure_end_ns,8007.1
tsb_top_eco1,bench_measure_start_ns,511.1
tsb_top_eco1,bench_operand_latency_cycles,8
tsb_top_eco1,bench_operand_per_kcycle,498.8
tsb_top_eco1,bench_single_owner_measure_end_ns,3270.6
tsb_top_eco1,bench_single_owner_measure_start_ns,459.6
tsb_top_eco1,bench_single_owner_operand_per_kcycle,405
tsb_top_eco1,bench_single_owner_step_in_per_kcycle,392
tsb_top_eco1,bench_single_owner_step_out_per_kcycle,389.7
tsb_top_eco1,bench_step_in_per_kcycle,940.4
tsb_top_eco1,bench_step_out_per_kcycle,934.5
tsb_top_eco1,cell_area_um2,7620.72
tsb_top_eco1,core_area_um2,24298.4
tsb_top_eco1,die_area_um2,126554
tsb_top_eco1,excepted_endpoints,4
tsb_top_eco1,exceptions,2
tsb_top_eco1,hold_slack_ns,0.01284
tsb_top_eco1,period_ns,0.937
tsb_top_eco1,power_mw,294.138
tsb_top_eco1,setup_slack_ns,0.044516
tsb_top_eco1,synth_cells,27931
tsb_top_eco1,timed_endpoints,77450
tsb_top_eco1,wire_length_um,772991
