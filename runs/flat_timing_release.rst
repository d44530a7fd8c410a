Flat timing of the release layouts
==================================

The layouts of release 1.1, partition run 21 and top run 10 on commit 97189db, were timed flat with
``make flat-timing`` (``scripts/flat_timing.tcl`` in sta, one session for each mode and corner, one
thread each) in the release run's clone. The partition netlist stands in all four places with its own
extraction under each instance path, and the top reads the extraction of its setup repair stage, which its
final stage times, since fill adds no signal wire. Both extractions are made from the DEF with the cut
resistances that sign-off sets (``flow/spef.tcl``), so the partition copies now carry the via resistance
that the partition flow's extraction left out in release 1.0 (partition run 18, top run 7). Each session
loads one corner and the top's constraints of its mode, with 5% early and late derates and 10% on the SRAM
models, so every figure here is an estimate. The partition's port budgets are read from its constraints,
which hold the second set.

Since release 1.0 the flat run disables the scan data checks of the 16 chain heads in functional mode, as
the partition's functional view does (commit 40fb7e3). On 1.0 the first functional session timed them and
missed by up to 121.1 ps, on pins that ``scan_en`` at 0 never selects. The sessions of 1.1 report::

  flat: scan data checks of 16 chain heads disabled in functional mode
  flat: func slow (884 s) setup WNS 30.5 ps, TNS 0.0 ps, 0 failing, hold WNS 25.7 ps, TNS 0.0 ps, 0 failing
  flat: func fast (870 s) setup WNS 229.8 ps, TNS 0.0 ps, 0 failing, hold WNS 8.4 ps, TNS 0.0 ps, 0 failing
  flat: shift slow (705 s) setup WNS 1574.5 ps, TNS 0.0 ps, 0 failing, hold WNS 25.7 ps, TNS 0.0 ps, 0 failing
  flat: shift fast (544 s) setup WNS 1760.3 ps, TNS 0.0 ps, 0 failing, hold WNS 8.4 ps, TNS 0.0 ps, 0 failing

Every session found 0 endpoints without a check and 0 drivers with a load that lack parasitics. The five
planted faults of ``make flat-timing-test`` (a missing, a truncated and a garbled extraction, an unlinked
cell and a scan head behind a cell that is not a buffer) were all refused.

Results
-------

No endpoint fails in any session. Setup at FF is not judged.

.. list-table:: Whole block (ps)
   :header-rows: 1

   * - session
     - setup WNS, 1.0
     - setup WNS, 1.1
     - hold WNS, 1.0
     - hold WNS, 1.1
   * - func, SS
     - +11.4
     - +30.5
     - +26.6
     - +25.7
   * - func, FF
     - (+235.8)
     - (+229.8)
     - +6.6
     - +8.4
   * - shift, SS
     - +1,587.7
     - +1,574.5
     - +26.6
     - +25.7
   * - shift, FF
     - (+1,762.3)
     - (+1,760.3)
     - +6.6
     - +8.4

.. list-table:: Worst slack at the endpoints of each level (ps)
   :header-rows: 1

   * - level
     - release
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
   * - ``u_part0`` to ``u_part3``
     - 1.0
     - +34.1
     - +29.3
     - +10.7
     - +4,410.4
   * - ``u_part0`` to ``u_part3``
     - 1.1
     - +41.6
     - +25.7
     - +8.4
     - +4,262.1
   * - top
     - 1.0
     - +11.4
     - +26.6
     - +6.6
     - +1,587.7
   * - top
     - 1.1
     - +30.5
     - +29.2
     - +8.8
     - +1,574.5

Each partition copy has the same functional figures in 1.1, and its shift setup ranges from +4,262.1 ps
(``u_part2``) to +4,428.3 ps (``u_part1``). Worst paths of 1.1::

  setup func SS   +30.5  top          rt_step_out_ready -> u_router.u_step_merge.u_arbiter.grant[3]$_DFF_P_/D
  setup func SS   +33.0  top          vrf_opr_req_valid -> u_return.credit[8]$_DFF_P_/D
  hold  func FF    +8.4  u_part0      u_part0/opr_rsp_data[408]$_DFF_P_/QN -> u_part0/u_collector.g_entry[1].low_data[145]$_DFF_P_/SI
  hold  func FF    +8.8  u_part3>top  u_part3/step_out_beat[135]$_DFF_P_/QN -> u_router.u_step_merge.g_slots[3].u_slots.g_slot[1].data[135]$_DFF_P_/D
  hold  func SS   +25.7  u_part0      u_part0/opr_rsp_data[408]$_DFF_P_/QN -> u_part0/u_collector.g_entry[1].low_data[145]$_DFF_P_/SI
  setup shift SS +1574.5 u_part3>top  u_part3/scan_lockup_0/Q -> scan_out[0]

In release 1.0 the top's setup margin (+11.4 ps) was held by the east spill slice's write mask into its
bank's write data pins, through four hold buffers that the bank's 55 ps hold time needed at FF. The spill
banks are now clocked ahead of their registers (Floorplan, Clock tree, SRAM banks), top run 10 has no hold
buffer on any SRAM pin (Hold buffers by endpoint), and the path is no longer among the five worst. The
five worst setup paths of 1.1 all start at a block input, ``rt_step_out_ready`` into the step merge's
arbiter and ``vrf_opr_req_valid`` into the return path's credit counter, from +30.5 to +36.7 ps. The worst hold is a scan hop inside each partition, from an
operand return register to a collector entry, timed in functional mode as well. The worst hold across the
boundary is the step-out beat of ``u_part3`` into a step merge slot (+8.8 ps), whose clock branch arrives
late (Floorplan, Clock tree, Skew).

Clock arrival
-------------

Clock arrival at the flip-flops is taken midway between early and late. The entry is the partition's clock
pin, and the last column of each table is the partitions' mean less their entry.

.. list-table:: Clock arrival at SS (ps)
   :header-rows: 1

   * - level
     - clock pin, 1.0
     - clock pin, 1.1
     - mean, 1.0
     - mean, 1.1
     - skew, 1.0
     - skew, 1.1
     - mean from the pin, 1.1
   * - ``u_part0``
     - 168.8
     - 213.5
     - 448.3
     - 494.0
     - 17.6
     - 17.1
     - 280.5
   * - ``u_part1``
     - 174.7
     - 241.1
     - 454.2
     - 522.0
     - 17.6
     - 17.1
     - 280.9
   * - ``u_part2``
     - 161.4
     - 205.8
     - 439.3
     - 484.7
     - 17.6
     - 17.1
     - 278.9
   * - ``u_part3``
     - 168.0
     - 221.4
     - 445.7
     - 500.2
     - 17.6
     - 17.1
     - 278.8
   * - top
     -
     -
     - 447.9
     - 491.2
     - 31.1
     - 115.5
     -
   * - whole block
     -
     -
     - 447.1
     - 498.3
     - 36.1
     - 117.5
     -

.. list-table:: Clock arrival at FF (ps)
   :header-rows: 1

   * - level
     - clock pin, 1.1
     - mean, 1.0
     - mean, 1.1
     - skew, 1.0
     - skew, 1.1
     - mean from the pin, 1.1
   * - ``u_part0``
     - 136.1
     - 281.6
     - 309.3
     - 14.2
     - 14.7
     - 173.2
   * - ``u_part1``
     - 160.4
     - 287.6
     - 333.7
     - 14.2
     - 14.7
     - 173.3
   * - ``u_part2``
     - 129.5
     - 274.5
     - 301.7
     - 14.2
     - 14.7
     - 172.2
   * - ``u_part3``
     - 143.4
     - 280.7
     - 315.4
     - 14.2
     - 14.7
     - 172.0
   * - top
     -
     - 265.3
     - 300.6
     - 22.4
     - 93.9
     -
   * - whole block
     -
     - 277.8
     - 312.0
     - 35.4
     - 94.0
     -

The partition writes its registers' mean insertion delay beside its views, 276.29 ps at SS and 171.35 ps
at FF for partition run 21. In the flat run each copy's registers lie 278.8 to 280.9 ps after its clock pin
at SS and 172.0 to 173.3 ps at FF, 2.5 to 4.6 ps and 0.7 to 2.0 ps more than the views give.

Against the top's mean, the partitions' registers arrive -6.5 to +30.8 ps at SS and +1.1 to +33.1 ps at
FF (1.0: -8.6 to +6.3 ps at SS and +9.2 to +22.3 ps at FF). ``u_part0``, ``u_part2`` and ``u_part3`` lie
within 9.0 ps of it at SS and 14.8 ps at FF. ``u_part1`` is the outlier, 30.8 ps late at SS and 33.1 ps at
FF, because its clock pin arrives 19.7 to 35.3 ps after the other three. Top run 9 showed the same offset,
traced there to the routed wire from the east tap to that pin's buffer, which the router detours through the
crowded east half of the channel, while the routed balance stage mends only the mean of the four (Clock
schedule of the banks and the balance between the levels). The wire was not traced again on top run 10.

The skew grew with the top's. Its flip-flops spread by 115.5 ps at SS and 93.9 ps at FF, against 31.1 and
22.4 ps in release 1.0, and the latest of them are step merge slots of partition 3 (594.5 ps at SS against
a mean of 491.2 ps). Across both levels the spread is 117.5 ps at SS and 94.0 ps at FF (1.0: 36.1 and
35.4 ps). Each partition's own skew is unchanged within 0.5 ps.

The port slack of every interface, with both sides of each budget, is given in the port budget document
(Slack under the set in force), and by pin and context in ``runs/flat_ports.tsv``.

Report lines
------------

From ``build/flat/report.txt`` of the release run::

  session     setup_wns  setup_tns  failing  hold_wns  hold_tns  failing  unconstrained  seconds
  func_slow        30.5        0.0        0      25.7       0.0        0              0     1256
  func_fast       229.8        0.0        0       8.4       0.0        0              0     1093
  shift_slow     1574.5        0.0        0      25.7       0.0        0              0     1015
  shift_fast     1760.3        0.0        0       8.4       0.0        0              0      760

  level    setup_func_slow  setup_shift_slow  hold_func_slow  hold_func_fast  hold_shift_slow  hold_shift_fast
  u_part1             41.6            4428.3            25.7             8.4             25.7              8.4
  u_part2             41.6            4262.1            25.7             8.4             25.7              8.4
  top                 30.5            1574.5            29.2             8.8             29.2              8.8

  Clock arrival at the flip-flops, func_slow (ps; entry is the partition's clock pin)
  level    flops  entry    min   mean    max   skew
  u_part1  13213  241.1  514.3  522.0  531.4   17.1
  top      14208      -  479.0  491.2  594.5  115.5
  block    67060      -  477.0  498.3  594.5  117.5

  interface        direction  pins  budget_ps  partition_side_ps                         at  top_side_ps                        at  shift_ps  proposed_ps  margin_ps
  operand_request      input    13        655               23.4     u_part1/opr_req_tag[2]        133.5    u_part1/opr_req_tag[4]     -55.0          600       78.4

Not checked
-----------

The typical corner, slew, capacitance and fanout limits, pulse width and coupling are not checked in the
flat run (each level's sign-off checks them). Every copy reads the same partition extraction, made without
the top's wires in the M6 bands above it. The 1.0 and 1.1 figures differ in layout and in extraction
(release 1.0 read the partition without via resistance), and the two effects were not separated.
