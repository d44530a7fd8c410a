Known risks on the release layouts
==================================

``make risk-paths`` (``scripts/risk_paths.tcl`` in sta) was run on partition run 21 and top run 10, the
layouts of the release 1.1 run on commit 97189db: the partition alone at SS, and the flat block at SS and FF
with each partition copy's extraction, in functional mode with the constraints' derates. The partition's
extraction now carries the via resistance (``flow/spef.tcl``), which the one of release 1.0 (partition run
18, top run 7) left out. Each flat session took about 14 minutes and the partition session about 3. The
script disables the scan data checks of the scan flip-flops in its own sessions, so that the scan hops do not
hide the functional paths of each group. The report of 1.1:

::

  risk  figure                                         check  corner   slack_ps  path or source
  1     operand return, u_part0 pins                   setup  SS          185.5  u_part0/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_west_column.merge_word[468]$_DFF_P_/D
  1     operand return, u_part1 pins                   setup  SS          185.3  u_part1/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_east_column.merge_word[361]$_DFF_P_/D
  1     operand return, u_part2 pins                   setup  SS          224.5  u_part2/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_west_column.merge_word[468]$_DFF_P_/D
  1     operand return, u_part3 pins                   setup  SS          227.6  u_part3/opr_rsp_valid$_SDFF_PP0_/QN -> u_return.u_east_column.g_side[0].u_slots.g_slot[1].u_gate.u_icg/ENA
  1     operand return, west column merge              setup  SS          192.5  u_return.u_west_column.g_side[1].u_slots.head_select[0]$_DFFE_PP_/QN -> u_return.u_west_column.merge_word[148]$_DFF_P_/D
  1     operand return, east column merge              setup  SS          164.3  u_return.u_east_column.merge_valid$_DFF_P_/QN -> u_return.vrf_opr_rsp_data[27]$_DFF_P_/D
  1     operand return, vrf_opr_rsp pins               setup  SS          162.2  u_return.vrf_opr_rsp_data[461]$_DFF_P_/QN -> vrf_opr_rsp_data[461]
  1     operand return, u_part0 pins                   hold   FF           23.7  u_part0/opr_rsp_data[284]$_DFF_P_/QN -> u_return.u_west_column.g_side[0].u_slots.g_slot[0].data[284]$_DFF_P_/D
  1     operand return, u_part1 pins                   hold   FF           37.4  u_part1/opr_rsp_data[29]$_DFF_P_/QN -> u_return.u_east_column.g_side[0].u_slots.g_slot[0].data[29]$_DFF_P_/D
  1     operand return, u_part2 pins                   hold   FF           13.8  u_part2/opr_rsp_data[468]$_DFF_P_/QN -> u_return.u_west_column.g_side[1].u_slots.g_slot[0].data[468]$_DFF_P_/D
  1     operand return, u_part3 pins                   hold   FF           29.4  u_part3/opr_rsp_data[302]$_DFF_P_/QN -> u_return.u_east_column.g_side[1].u_slots.g_slot[0].data[302]$_DFF_P_/D
  1     operand return, west column merge              hold   FF           17.6  u_return.u_west_column.merge_word[428]$_DFF_P_/QN -> u_return.vrf_opr_rsp_data[428]$_DFF_P_/D
  1     operand return, east column merge              hold   FF           23.1  u_return.u_east_column.g_side[0].u_slots.g_slot[1].data[43]$_DFF_P_/QN -> u_return.u_east_column.merge_word[43]$_DFF_P_/D
  1     operand return, vrf_opr_rsp pins               hold   FF           43.4  u_return.vrf_opr_rsp_data[47]$_DFF_P_/QN -> vrf_opr_rsp_data[47]
  2     bank crossbar into the collector (estimate)    setup  SS          320.6  g_bank[3].u_hit.u_ram/rd_out[47] -> u_collector.g_entry[0].high_data[175]$_DFF_P_/D
  3     t compare into win_mask                        setup  SS           80.0  u_stack_issue.current_slot[0]$_DFFE_PP_/QN -> u_commit.win_mask[0]$_SDFFE_PP0P_/D
  3     forwarded t into win_mask                      setup  SS          106.9  u_arbiter.hit_forward_halves[6]$_DFF_P_/QN -> u_commit.win_mask[6]$_SDFFE_PP0P_/D
  3     forwarding test                                -      -               -  +test=collisions, run_collisions at tb/tsb_tb.sv:882, with lane_pair_groups (line 695) and init_between_groups (line 868)
  4     operand_latency_cycles                         -      -         8 of 10  printed at tb/tsb_tb.sv:592 (+test=latency), recorded by sign-off's bench in runs/signoff.csv

  Slack is in ps, in functional mode with the constraints' derates. An estimate passes an SRAM, whose
  timing is a typical-only abstract model. The latency row is in cycles against its limit.

.. list-table:: Figures of each risk, release 1.0 and 1.1 (ps, latency in cycles)
   :header-rows: 1

   * - risk
     - figure
     - check
     - release 1.0
     - release 1.1
   * - 1
     - operand return, ``u_part0`` pins
     - setup SS
     - +163.0
     - +185.5
   * - 1
     - operand return, ``u_part1`` pins
     - setup SS
     - +201.0
     - +185.3
   * - 1
     - operand return, ``u_part2`` pins
     - setup SS
     - +184.6
     - +224.5
   * - 1
     - operand return, ``u_part3`` pins
     - setup SS
     - +231.7
     - +227.6
   * - 1
     - operand return, west column merge
     - setup SS
     - +166.4
     - +192.5
   * - 1
     - operand return, east column merge
     - setup SS
     - +163.0
     - +164.3
   * - 1
     - operand return, ``vrf_opr_rsp`` pins
     - setup SS
     - +153.1
     - +162.2
   * - 1
     - operand return, ``u_part0`` pins
     - hold FF
     - +27.4
     - +23.7
   * - 1
     - operand return, ``u_part1`` pins
     - hold FF
     - +25.4
     - +37.4
   * - 1
     - operand return, ``u_part2`` pins
     - hold FF
     - +26.2
     - +13.8
   * - 1
     - operand return, ``u_part3`` pins
     - hold FF
     - +28.5
     - +29.4
   * - 1
     - operand return, west column merge
     - hold FF
     - +17.4
     - +17.6
   * - 1
     - operand return, east column merge
     - hold FF
     - +23.9
     - +23.1
   * - 1
     - operand return, ``vrf_opr_rsp`` pins
     - hold FF
     - +43.3
     - +43.4
   * - 2
     - bank crossbar into the collector (estimate)
     - setup SS
     - +221.8
     - +320.6
   * - 3
     - t compare into ``win_mask``
     - setup SS
     - +60.6
     - +80.0
   * - 3
     - forwarded t into ``win_mask``
     - setup SS
     - +63.0
     - +106.9
   * - 4
     - conflict-free operand latency
     - bench
     - 8 of 10
     - 8 of 10

The operand return keeps at least +162.2 ps of setup (1.0: +153.1 ps) and +13.8 ps of hold (1.0:
+17.4 ps) on every leg from a partition's pins to the ``vrf_opr_rsp`` pins, in every context. The setup
minimum stays at the ``vrf_opr_rsp`` pins, and the hold minimum has moved from the west column's merge
into the pins of ``u_part2``, whose operand return hold fell from +26.2 to +13.8 ps. The worst setup path
of ``u_part3``'s pins now ends at the enable of a slot's clock gate in the east column.

The crossbar's worst path still runs from a closest-hit bank into the collector, with +320.6 ps against
+221.8 ps. The bank is now clocked ahead of the registers that drive it, ``g_bank[3].u_hit`` by 73.9 ps
at SS in partition run 21, and its read data leaves earlier by that lead (Floorplan, Clock tree, SRAM banks). The
rest of the gain was not traced. The figure is an estimate, since it starts at an SRAM's typical clock to
output. The compare into ``win_mask`` is led by the step pipeline's slot select (+80.0 ps, 1.0: +60.6 ps),
and the forwarded t itself has +106.9 ps (1.0: +63.0 ps). The latency row is the bench's figure as sign-off
recorded it for both levels.

Not checked
-----------

The risk paths are timed at SS and FF only, without coupling. The 1.0 and 1.1 figures differ in layout and
in the partition's extraction, and the two effects were not separated.
