Runs
====

Each row is one stage of one run of the partition flow on the RTL of the time. Runs 1 to 6 end at
global placement (``make part-place``), with ideal clocks and wires estimated from the placement, so
hold is not yet repaired there. From run 7 the flow goes on through the clock tree, global and
detailed routing (``make part-layout``). Setup WNS and TNS are those of the functional mode at the slow
corner. From run 7, hold WNS is the worst of both modes at the slow and the fast corner. Routed timing is on extracted wires. Overflow counts the tracks by which global routing exceeds
the capacity it keeps after its 25% reserve. Area is that of all cells, taps and macros, without
fillers. The figures rest on the abstract SRAM models and are estimates.

.. list-table:: Partition runs
   :header-rows: 1

   * - run
     - cells
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - 1
     - 37,463
     - global placement
     - +32.4
     - 0
     - -9.5
     - not kept
     - not routed
     - 12,018
     - 53.8%
   * - 2
     - 37,483
     - global placement
     - +57.0
     - 0
     - -8.8
     - not kept
     - not routed
     - not kept
     - 53.8%
   * - 3
     - 35,158
     - global placement
     - +35.5
     - 0
     - -8.6
     - not kept
     - not routed
     - 11,730
     - 52.5%
   * - 4
     - 37,621
     - global placement
     - +40.8
     - 0
     - -5.4
     - 0.098
     - not routed
     - 12,124
     - 54.3%
   * - 5
     - 37,621
     - global placement
     - +35.9
     - 0
     - -8.8
     - 0.098
     - not routed
     - 12,206
     - 54.6%
   * - 6
     - 35,401
     - global placement
     - +29.6
     - 0
     - -5.2
     - 0.099
     - not routed
     - 11,690
     - 52.3%
   * - 7
     - 44,545
     - clock tree
     - +13.9
     - 0
     - +7.4
     - not routed
     - not routed
     - 12,250
     - 54.8%
   * - 7
     - 45,446
     - global route
     - +13.8
     - 0
     - +8.7
     - 44
     - not routed
     - 12,328
     - 55.2%
   * - 7
     - 45,446
     - detailed route
     - not timed
     - not timed
     - not timed
     - 44
     - 6
     - 12,328
     - 55.2%
   * - 8
     - 45,446
     - detailed route
     - +15.6
     - 0
     - +4.7
     - 44
     - 6
     - 12,328
     - 55.2%
   * - 9
     - 44,556
     - clock tree
     - +14.6
     - 0
     - +6.9
     - not routed
     - not routed
     - 12,246
     - 54.8%
   * - 9
     - 45,674
     - global route
     - +17.9
     - 0
     - +8.7
     - 45
     - not routed
     - 12,343
     - 55.3%
   * - 9
     - 45,674
     - detailed route
     - +14.7
     - 0
     - +6.3
     - 45
     - 6
     - 12,343
     - 55.3%
   * - 10
     - 40,874
     - global placement
     - +40.4
     - 0
     - -6.4
     - not kept
     - not routed
     - not kept
     - 53.3%
   * - 10
     - 46,838
     - clock tree
     - +23.8
     - 0
     - +6.9
     - not routed
     - not routed
     - 12,534
     - 56.1%
   * - 10
     - 47,903
     - global route
     - +11.8
     - 0
     - +8.5
     - 54
     - not routed
     - 12,628
     - 56.5%
   * - 10
     - 47,903
     - detailed route
     - +14.9
     - 0
     - +6.3
     - 54
     - 6
     - 12,628
     - 56.5%
   * - 11
     - 41,062
     - global placement
     - +60.1
     - 0
     - -5.4
     - not kept
     - not routed
     - not kept
     - 53.5%
   * - 11
     - 47,330
     - clock tree
     - +16.6
     - 0
     - +7.0
     - not routed
     - not routed
     - 12,607
     - 56.4%
   * - 11
     - 48,259
     - global route
     - +21.1
     - 0
     - +8.3
     - 42
     - not routed
     - 12,701
     - 56.9%
   * - 11
     - 48,259
     - detailed route
     - +32.4
     - 0
     - +6.6
     - 42
     - 6
     - 12,701
     - 56.9%
   * - 12
     - 48,302
     - clock tree
     - -19.4
     - -77.0
     - +7.0
     - not routed
     - not routed
     - not kept
     - not kept
   * - 12
     - 49,287
     - detailed route
     - -15.0
     - -58.8
     - +7.4
     - 48
     - 6
     - not kept
     - not kept
   * - 12
     - 52,388
     - ECO, 3 rounds
     - -15.1
     - -67.9
     - +9.7
     - 48
     - 6
     - 12,983
     - 58.1%
   * - 13
     - 48,040
     - clock tree
     - -18.8
     - -73.5
     - +7.2
     - not routed
     - not routed
     - not kept
     - not kept
   * - 13
     - 48,973
     - detailed route
     - -13.6
     - -53.8
     - +6.5
     - 43
     - 6
     - not kept
     - not kept
   * - 13
     - 48,991
     - ECO, 2 rounds
     - -12.6
     - -50.8
     - +6.5
     - 43
     - 6
     - 12,735
     - 57.0%
   * - 14
     - 47,411
     - clock tree
     - +18.4
     - 0
     - +7.0
     - not routed
     - not routed
     - 12,598
     - 56.4%
   * - 14
     - 48,455
     - global route
     - +12.3
     - 0
     - +8.5
     - 45
     - not routed
     - 12,692
     - 56.8%
   * - 14
     - 48,455
     - detailed route
     - +18.5
     - 0
     - +6.9
     - 45
     - 6
     - 12,692
     - 56.8%
   * - 15
     - 47,709
     - clock tree
     - +16.2
     - 0
     - +7.3
     - not routed
     - not routed
     - 12,606
     - 56.4%
   * - 15
     - 48,660
     - global route
     - +16.2
     - 0
     - +8.8
     - 37
     - not routed
     - 12,698
     - 56.8%
   * - 15
     - 48,660
     - detailed route, no ECO round needed
     - +25.0
     - 0
     - +6.9
     - 37
     - 0
     - 12,698
     - 56.8%
   * - 16
     - 47,829
     - final (flow)
     - +19.7
     - 0
     - +7.0
     - 0
     - 0
     - not kept
     - not kept
   * - 17
     - 44,995
     - final (flow)
     - +15.3
     - 0
     - +8.6
     - 0
     - 0
     - 12,456
     - 56%
   * - 18
     - 44,995
     - sign-off (SIGNOFF PASS)
     - +31.3
     - 0
     - +8.7
     - 0
     - 0
     - 12,384
     - 55.8%
   * - 19
     - not kept
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - 20
     - 43,409
     - final (flow)
     - +14.3
     - 0
     - +8.4
     - 0
     - 0
     - 12,309
     - 55%
   * - 21
     - 43,409
     - final (flow)
     - +14.3
     - 0
     - +8.4
     - 0
     - 0
     - 12,309
     - 55%
   * - 21
     - 43,409
     - sign-off (SIGNOFF PASS)
     - +20.9
     - 0
     - +8.4
     - 0
     - 0
     - 12,309
     - 55.1%
   * - 22
     - 43,252
     - final (flow)
     - +29.2
     - 0
     - +8.9
     - 0
     - 0
     - not read
     - not read
   * - 22
     - 43,252
     - sign-off, slack and electrical only
     - +41.6
     - 0
     - +8.5
     - 0
     - 0
     - not read
     - not read
   * - 23
     - not read
     - final (flow)
     - +23.3
     - 0
     - +2.5
     - 0
     - 0
     - 12,328
     - 55%
   * - 24
     - not read
     - final (flow)
     - +29.7
     - 0
     - +5.0
     - 0
     - 0
     - 12,308
     - 55%
   * - 25
     - not read
     - final (flow)
     - +13.7
     - 0
     - +10.7
     - 0
     - 0
     - 12,342
     - 55%
   * - 26
     - 43,696
     - final (flow)
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 12,342
     - 55%
   * - 26
     - 43,696
     - sign-off, slack and electrical only
     - +34.3
     - 0
     - +10.8
     - 0
     - 0
     - 12,342
     - 55%
   * - 27
     - 43,696
     - final (flow)
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 12,342
     - 55%
   * - 28
     - 43,696
     - final (flow)
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 12,342
     - 55%
   * - 28
     - 43,696
     - sign-off (SIGNOFF PASS)
     - +34.3
     - 0
     - +10.8
     - 0
     - 0
     - 12,342
     - 55.3%
   * - 29
     - not read
     - detailed route, on sign-off's extraction
     - +29.7
     - 0
     - +5.0
     - 0
     - 0
     - 12,308
     - 55%
   * - 29
     - 43,858
     - ECO, on sign-off's extraction
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 12,355
     - 55%
   * - 29
     - 43,858
     - final (flow)
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 12,355
     - 55%
   * - 29
     - 43,858
     - sign-off (SIGNOFF PASS)
     - +31.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,355
     - 55.3%

Run 1 set the outline and the first placement, with port delays of a first guess. Run 2 took the
first budget set of ``doc/budgets.rst`` on the same RTL. Runs 3 and 4 followed changes of the RTL, and
run 5 added a 100 ps slew limit at the outputs, which cost about 1,000 buffers. Run 6 has two collector
entries in place of four.
Run 7 was the first clock tree and route, on the RTL of 15:30 with two collector entries. Its routed
timing was not read, because the extraction had not been handed to the timer. Run 8 timed the same
layout on extracted wires. Run 9 added a buffer at the three ports that met logic directly, and its
layout went through the whole sign-off run. Run 10 is the same flow on the RTL of 18:10, after changes
to the stack issue, the arbiter, the write buffers and the step output, and run 11 on the RTL of 18:29,
after further changes to the stack issue, the arbiter and the write buffers. Runs 12 to 14, on the
same RTL, changed how the ports are buffered, since the repairs of run 11 had folded two port inverters
into logic. Run 12 put a buffer on every port and run 13 on every port that meets more than registers,
which cost the scan outputs their slack. In run 12 the ECO stage also padded hold where it already
met, which it no longer does. Run 14 keeps a lone buffer or inverter where one stands at the port.
Run 15 stands the banks of each column 0.096 um apart, which removed the six M4 spacing markers of
runs 9 to 14, and its layout went through the whole sign-off run. Figures marked not kept were
overwritten by the next run.
``part_place_first.rst`` records runs 1 to 6 and ``part_equivalence_moving_rtl.rst`` the equivalence run
that failed between them. ``part_route_first.rst`` records runs 7 to 14 and their sign-off, ``part_signoff_run15.rst`` run 15.

Run 16 took the second port budget set and the per-mode timing views, run 17 added the regrouping of the
scan chains by clock leaf, and run 18 is run 17's flow again in the release run from an empty folder, on
commit 3182b99, with the same figures at every stage (``runs/release.rst``).

Runs 19 to 21 clock the SRAM banks ahead of their registers (Clock schedule of the banks and the balance
between the levels, ``runs/clock_schedule.rst``). Run 19 had a single buffer at each bank and the lead
over the mean launching register, and its stage figures were not kept. Run 20 has two buffers at each bank,
the lead over the earliest launching register and the final extraction with cut resistance, and run 21 is
run 20's flow again in the release 1.1 run from an empty folder, on commit 97189db, with the same figures
at every stage (``runs/release_1_1.rst``). Its final row comes from the flow's timing on that extraction.

Runs 22 to 28 are those of release 1.2 (``runs/clock_network_1_2.rst``). Run 22 clocks the tightest port
registers ahead, runs 23 and 24 route the clock first under its own rule, with the tree and its upper nets
on M4 and M5 (23) or on the partition's layers (24), and runs 25 and 26 pad hold in the ECO up to 9 ps,
without and with a guard on setup. Run 27 is run 26's flow at eight threads from the floorplan, and run 28
is run 27's flow again in the release 1.2 run from an empty folder, on commit 29d8c90, with the same final
layout (``runs/release_1_2.rst``). Runs 23 to 25 kept no cell count, and run 22 no area.

Run 29 is run 28's flow with every routed stage timed on sign-off's extraction, in the release 1.4 run
from an empty folder on commit ee7c127 (``runs/routed_extraction_1_4.rst``, ``runs/release_1_4.rst``). A
development run beside it gave the same DEF byte for byte. Its detailed route and ECO rows, unlike those
of the earlier runs, read the extraction that sign-off makes.

Top runs
--------

Each row is one stage of a run of the top flow (``make top-gds``). Run 1 is the first floorplan and
placement (``top_floorplan.rst``). Run 2 is the scan, clock tree, route and GDS of ``top_route.rst``,
through the partition's routed views, and its final layout went through the whole sign-off run. Run 3
is the same flow on the RTL with the router's eight-beat buffer and the partition's views from that
RTL, with a setup repair after the hold repairs; its last row comes from a timing-only sign-off run. Run 4
is the same flow on the RTL with the step merge's registered grant and the partition views of run 15,
with the scan links cut from functional timing, so its WNS is the functional one. Setup
WNS and TNS are those of the functional mode at the slow corner. From the clock tree on, the setup misses
are the scan links between the levels, and the functional WNS stands in brackets. Hold is the worst of
both modes at the slow corner and, from global route, at the fast corner. The detailed route row comes
from the layout tool's own extraction, and the last row from sign-off, with the functional WNS of the
flow. Area is that of the die's standard cells, taps and macros, the partitions included, without fillers.

.. list-table:: Top runs
   :header-rows: 1

   * - run
     - cells
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - 26,650
     - placement
     - +116.6
     - 0
     - not timed
     - not routed
     - not routed
     - not kept
   * - 2
     - 26,284
     - placement
     - +70.6
     - 0
     - not timed
     - not routed
     - not routed
     - 102,589
   * - 2
     - 26,896
     - scan
     - +46.7
     - 0
     - not timed
     - not routed
     - not routed
     - 103,543
   * - 2
     - 31,169
     - clock tree
     - -230.3
     - -1,277
     - +10.6
     - not routed
     - not routed
     - 104,027
   * - 2
     - 34,733
     - global route
     - -221.0
     - -1,346
     - +3.5
     - 0
     - not routed
     - 104,297
   * - 2
     - 42,246
     - detailed route
     - -199.2
     - -795
     - -18.6
     - 0
     - 0
     - 104,896
   * - 2
     - 45,325
     - routed hold, final
     - -143.0 (+55.7)
     - -814
     - +1.7
     - 0
     - 0
     - 105,128
   * - 3
     - 30,066
     - placement
     - +103.6
     - 0
     - not timed
     - not routed
     - not routed
     - 103,414
   * - 3
     - 30,711
     - scan
     - +70.6
     - 0
     - not timed
     - not routed
     - not routed
     - 104,525
   * - 3
     - 35,160
     - clock tree
     - -245.5
     - -1,242
     - +11.0
     - not routed
     - not routed
     - 104,988
   * - 3
     - 39,950
     - global route
     - -213.5
     - -1,624
     - -48.9
     - 0
     - not routed
     - 105,348
   * - 3
     - 48,508
     - detailed route
     - -205.1
     - -805
     - -0.8
     - 0
     - 0
     - 106,045
   * - 3
     - 52,828
     - routed hold and setup, final
     - -153.2 (-28.2)
     - -1,376
     - +4.9
     - 0
     - 0
     - 106,365
   * - 4
     - 35,877
     - clock tree
     - +83.2
     - 0
     - +15.9
     - not routed
     - not routed
     - 105,019
   * - 4
     - 42,563
     - global route
     - +39.1
     - 0
     - -48.6
     - 0
     - not routed
     - 105,569
   * - 4
     - 51,641
     - detailed route
     - -16.2
     - -51.0
     - -17.5
     - 0
     - 0
     - 106,289
   * - 4
     - 54,344
     - routed hold and setup, final (flow)
     - +11.2
     - 0
     - +5.0
     - 0
     - 0
     - 106,495
   * - 4
     - 54,344
     - sign-off (SIGNOFF PASS)
     - +12.3
     - 0
     - +4.9
     - 0
     - 0
     - 106,495
   * - 5
     - 48,083
     - final (flow, budget view)
     - +8.4
     - 0
     - +5.0
     - 0
     - 0
     - not kept
   * - 6
     - 43,381
     - final (flow, budget view)
     - +5.7
     - 0
     - +6.6
     - 0
     - 0
     - 105,656
   * - 7
     - 43,381
     - sign-off (SIGNOFF PASS)
     - +11.4
     - 0
     - +6.6
     - 0
     - 0
     - 105,656
   * - 8
     - not kept
     - routed hold repair
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - 9
     - 40,645
     - final (flow)
     - +36.4
     - 0
     - +8.7
     - 0
     - 0
     - 105,411
   * - 10
     - 40,645
     - final (flow)
     - +36.4
     - 0
     - +8.7
     - 0
     - 0
     - 105,411
   * - 10
     - 40,645
     - sign-off (SIGNOFF PASS)
     - +37.2
     - 0
     - +9.0
     - 0
     - 0
     - 105,411
   * - 11
     - not read
     - final (flow)
     - +9.0
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 12
     - not read
     - final (flow)
     - +13.0
     - 0
     - not read
     - 0
     - 0
     - not read
   * - 13
     - not read
     - final (flow)
     - +19.7
     - 0
     - +9.3
     - 0
     - 0
     - 105,359
   * - 14
     - not read
     - final (flow)
     - +35.0
     - 0
     - +8.4
     - 0
     - 0
     - 105,412
   * - 15
     - not read
     - final (flow)
     - +32.7
     - 0
     - +8.1
     - 0
     - 0
     - 105,352
   * - 16
     - 38,985
     - final (flow)
     - +33.4
     - 0
     - +10.7
     - 0
     - 0
     - not read
   * - 17
     - 37,430
     - final (flow)
     - +30.1
     - 0
     - +13.8
     - 0
     - 0
     - not read
   * - 18
     - not read
     - final (flow)
     - +31.5
     - 0
     - +5.7
     - 0
     - 0
     - 105,232
   * - 18
     - not read
     - sign-off, slack, electrical and clocks only (failed: clock slew at TT)
     - +32.2
     - 0
     - +5.6
     - 0
     - 0
     - 105,232
   * - 19
     - not read
     - final (flow)
     - +53.2
     - 0
     - +9.6
     - 0
     - 0
     - not read
   * - 20
     - 39,116
     - final (flow)
     - +44.3
     - 0
     - +12.4
     - 0
     - 0
     - 105,292
   * - 21
     - 39,116
     - final (flow)
     - +44.3
     - 0
     - +12.4
     - 0
     - 0
     - 105,292
   * - 21
     - 39,116
     - sign-off (SIGNOFF PASS)
     - +46.7
     - 0
     - +9.1
     - 0
     - 0
     - 105,292
   * - 22
     - not read
     - detailed route, on sign-off's extraction
     - +16.3
     - 0
     - +32.0 (SS only)
     - 0
     - 0
     - not read
   * - 22
     - 38,881
     - final (flow)
     - +27.6
     - 0
     - +12.8
     - 0
     - 0
     - 105,308
   * - 22
     - 38,881
     - sign-off (SIGNOFF PASS)
     - +44.5
     - 0
     - +12.8
     - 0
     - 0
     - 105,308

Run 5 is the top flow on the partition of run 16, with the second budget set, the view that conditions the
scan checks on ``scan_en`` and the budget view at the slow corner, whose flow figures are against the
budgets and so lower than the composed paths. Run 6 has the register tree and the trunk to the partitions
and the scan chains regrouped by clock leaf, on the partition of run 17 (Top clock tree and the hold buffers
it costs). Its netlist named the trunk's nets like their drivers, which the flat run refused, so only
its flow figures are kept. Run 7 is run 6's flow with the trunk's nets renamed, in the release run from an
empty folder on commit 3182b99, and it passed sign-off (``runs/release.rst``).

Run 8 had the banks clocked ahead with the trunk and views of release 1.0 and repaired hold only after
routing, where 169 endpoints were short by up to 73 ps before the repair. Only that figure was kept. Run 9
balances the trunk at SS and FF, feeds the register tree from the trunk's middle and reads the partition's
latency files (``runs/clock_schedule.rst``). Run 10 is run 9's flow in the release 1.1 run from an empty
folder on commit 97189db, with the same figures at every stage, and it passed sign-off
(``runs/release_1_1.rst``).

Runs 11 to 21 are those of release 1.2 (``runs/clock_network_1_2.rst``). Runs 11 to 15 build the clock
network on the views of partition run 21 and runs 16 and 17 the repair settings on the clock flow of 1.1,
all at four threads from placement or the clock tree. Run 18 takes them together on the views of
partition run 27, run 19 repairs FF hold with SS in view, and run 20 keeps each leaf within 25 um. Run 21
is run 20's flow again in the release 1.2 run from an empty folder, on commit 29d8c90, with the same final
layout (``runs/release_1_2.rst``). The cells of runs 16, 17, 20 and 21 are standard cells less taps, and
runs 11, 12, 15, 18 and 19 kept no cell count.

Run 22 is run 21's flow on the views of partition run 29, with its route stage timed on sign-off's
extraction, in the release 1.4 run on commit ee7c127 (``runs/release_1_4.rst``). Its final flow figure is
a clock gate's enable from ``u_part3/spill_valid``, which sign-off reads at a wider margin.

Change runs 1 to 9 are release 1.3's change on the routed partition of run 28, each a run of ``make
eco1-layout`` from the same start (``runs/eco1_1_3.rst``, Runs). Run 9 routed clean (no violation, no
antenna), with +29.4 ps of setup and +11.0 ps of hold on the flow's extraction, 43,816 cells less taps and
734 nets rerouted. Change run 9's flow ran again in the release 1.3 run from an empty folder, on commit 378654d, with the
same sign-off figures (``runs/release_1_3.rst``).

Change run 11 is change run 9's flow on partition run 29, with the change stage timed on sign-off's
extraction, in the release 1.4 run (``runs/routed_extraction_1_4.rst``). It added 120 cells and swapped
13 to a faster flavour, read +31.8 ps of setup and +11.6 ps of hold after the swaps, and sign-off read
+30.6 and +11.2 ps with 750 nets rerouted.
