Known risks on the release layouts
==================================

``make risk-paths`` (``scripts/risk_paths.tcl`` in sta) was run on partition run 18 and top run 7, the
layouts of the release run: the partition alone at SS, and the flat block at SS and FF with each
partition copy's extraction, in functional mode with the constraints' derates. It took about 15 minutes
with two sessions side by side. The script disables the scan data checks of the scan flip-flops in its own
sessions, so that the scan hops do not hide the functional paths of each group. The report:

::

  risk  figure                                         check  corner   slack_ps  path or source
  1     operand return, u_part0 pins                   setup  SS          163.0  u_part0/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_west_column.merge_word[269]$_DFF_P_/D
  1     operand return, u_part1 pins                   setup  SS          201.0  u_part1/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_east_column.merge_word[14]$_DFF_P_/D
  1     operand return, u_part2 pins                   setup  SS          184.6  u_part2/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_west_column.merge_word[70]$_DFF_P_/D
  1     operand return, u_part3 pins                   setup  SS          231.7  u_part3/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_east_column.merge_word[14]$_DFF_P_/D
  1     operand return, west column merge              setup  SS          166.4  u_return.u_west_column.g_side[1].u_slots.head_select[0]$_DFFE_PP_/QN -> u_return.u_west_column.merge_word[70]$_DFF_P_/D
  1     operand return, east column merge              setup  SS          163.0  u_return.u_east_column.g_side[1].u_slots.head_select[1]$_DFFE_PP_/QN -> u_return.u_east_column.merge_word[2]$_DFF_P_/D
  1     operand return, vrf_opr_rsp pins               setup  SS          153.1  u_return.vrf_opr_rsp_data[461]$_DFF_P_/QN -> vrf_opr_rsp_data[461]
  1     operand return, u_part0 pins                   hold   FF           27.4  u_part0/opr_rsp_data[332]$_DFF_P_/QN -> u_return.u_west_column.g_side[0].u_slots.g_slot[1].data[332]$_DFF_P_/D
  1     operand return, u_part1 pins                   hold   FF           25.4  u_part1/opr_rsp_data[9]$_DFF_P_/QN -> u_return.u_east_column.g_side[0].u_slots.g_slot[0].data[9]$_DFF_P_/D
  1     operand return, u_part2 pins                   hold   FF           26.2  u_part2/opr_rsp_data[259]$_DFF_P_/QN -> u_return.u_west_column.merge_word[259]$_DFF_P_/D
  1     operand return, u_part3 pins                   hold   FF           28.5  u_part3/opr_rsp_data[310]$_DFF_P_/QN -> u_return.u_east_column.g_side[1].u_slots.g_slot[1].data[310]$_DFF_P_/D
  1     operand return, west column merge              hold   FF           17.4  u_return.u_west_column.merge_word[290]$_DFF_P_/QN -> u_return.vrf_opr_rsp_data[290]$_DFF_P_/D
  1     operand return, east column merge              hold   FF           23.9  u_return.u_east_column.merge_valid$_DFF_P_/QN -> u_return.vrf_opr_rsp_data[276]$_DFF_P_/D
  1     operand return, vrf_opr_rsp pins               hold   FF           43.3  u_return.vrf_opr_rsp_data[47]$_DFF_P_/QN -> vrf_opr_rsp_data[47]
  2     bank crossbar into the collector (estimate)    setup  SS          221.8  g_bank[3].u_hit.u_ram/rd_out[47] -> u_collector.g_entry[0].high_data[175]$_DFF_P_/D
  3     t compare into win_mask                        setup  SS           60.6  u_stack_issue.current_slot[1]$_DFFE_PP_/QN -> u_commit.win_mask[7]$_SDFFE_PP0P_/D
  3     forwarded t into win_mask                      setup  SS           63.0  u_arbiter.hit_forward_halves[5]$_DFF_P_/QN -> u_commit.win_mask[5]$_SDFFE_PP0P_/D
  3     forwarding test                                -      -               -  +test=collisions, run_collisions at tb/tsb_tb.sv:882, with lane_pair_groups (line 695) and init_between_groups (line 868)
  4     operand_latency_cycles                         -      -         8 of 10  printed at tb/tsb_tb.sv:592 (+test=latency), recorded by sign-off's bench in runs/signoff.csv
  
  Slack is in ps, in functional mode with the constraints' derates. An estimate passes an SRAM, whose
  timing is a typical-only abstract model. The latency row is in cycles against its limit.

The operand return keeps at least +153.1 ps of setup and +17.4 ps of hold on every leg from a partition's
pins to the ``vrf_opr_rsp`` pins, in every context. The crossbar's worst path runs from a closest-hit bank
into the collector with +221.8 ps, an estimate because it starts at an SRAM's typical clock to output. The
compare into ``win_mask`` is led by the step pipeline's slot select (+60.6 ps), and the forwarded t itself
has +63.0 ps. The latency row is the bench's figure as sign-off recorded it for both levels.
