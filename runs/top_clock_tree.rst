Top clock tree and the hold buffers it costs
============================================

The clock sinks of the signed-off top run 4 were read at SS and FF with ``make top-clock-sinks``
(``scripts/clock_sinks.tcl``) on its final netlist and extraction, with the partition views of run 15.
The top's registers arrived at a mean of 409.1 ps with 51.0 ps of skew at SS (247.3 ps and 39.4 ps at
FF), while the four partitions' registers, at their pin arrival plus the view's insertion delay, sat
at 392.0 to 398.9 ps, 10 to 17 ps ahead of the top's.

Diagnosis
---------

Grouping the sinks by leaf buffer explained 39.9 of the 51 ps, by unit 6.1 ps, and by clock gate or
tree depth nothing. The late and early sinks, in order of the skew they explain:

.. list-table::
   :header-rows: 1

   * - sinks
     - offset (ps)
     - cause
   * - step merge slots behind their gates
     - up to +39.2
     - each slot gate clocked 288 registers spread over 78 x 88 um, whose leaf feeders ran 50 to 64 um
       with 23 to 28 ps of wire
   * - spill bank 0
     - +39.9
     - its hand-hung buffer copied the nearest leaf's BUFx4, which took 71.8 ps into the bank's pin
   * - a spill slice 0 slot
     - +18.3
     - a BUFx4 leaf with 17.4 ps of wire
   * - ``scan_lockup_top_0``
     - -12.0
     - alone on a BUFx4 leaf
   * - the east return merge
     - -9
     - one buffer fewer than its neighbours

The tree ran from the port 106 um east to a BUFx16f whose five loads were four partition leaf buffers
and the top's trunk, so the top's registers and the partitions shared only 80 ps of it. Levels 5 to 8
were mostly single-fanout delay buffers.

The skew between neighbours in the scan chains was the larger cost. The chains are stitched by place
before the tree exists. On the run 4 netlist 11,903 of the top's 14,204 hops ran between two clock
leaves, and 6,167 of them had hold buffers, against 29 of the 2,301 hops within one leaf. The partition
of run 15 showed the same: 3,395 of 9,651 hops between leaves had hold buffers, and 11 of 3,524 within
one.

Fix
---

* The top's tree is built in two parts (Floorplan, Clock tree): a register tree made by the tree builder
  with the partitions and banks off the net, to 15 ps, and a trunk to the four partition clock pins
  along the middle of the channel, balanced by delay cells at the register tree's root until every
  partition's registers meet the top's mean arrival within 12 ps.
* Once a tree stands, both levels regroup each scan chain by clock leaf (``flow/scan_reorder.tcl``).
* The partition's inputs take a 20 ps minimum delay, and the top fixes hold across the boundary
  (Port budgets, Hold across the boundary).

Results
-------

Cells added by the flow, by class, against the synthesized count (``make part-cell-classes``,
``top-cell-classes``). Runs 5 and 6 are the top flow with the partition of runs 16 and 17. Run 5 kept the
old tree and took the second budget set; run 6 has the new tree and the chains by leaf.

.. list-table:: Top
   :header-rows: 1

   * - class
     - run 4
     - run 5
     - run 6
   * - synthesized
     - 27,934
     - 27,931
     - 27,931
   * - clock tree, trunk and bank buffers
     - 892
     - 905
     - 892
   * - hold, scan shift hops
     - 10,088
     - 6,689
     - 497
   * - hold, scan shift at ports and partition pins
     - 17
     - 16
     - 16
   * - hold, functional inside the top
     - 2,024
     - 1,601
     - 1,720
   * - hold, functional at top ports
     - 1,187
     - 1,357
     - 1,160
   * - hold, functional at partition pins
     - 2,316
     - 1,422
     - 3,093
   * - repair buffers and remapped logic
     - 9,668
     - 7,975
     - 7,904
   * - port buffers, lockup latches
     - 315
     - 316
     - 316
   * - routed, without taps
     - 54,344
     - 48,083
     - 43,381

On run 6 the partitions' registers sat -8.7 to +4.8 ps from the top's at SS on the routed wires, and
+10.9 to +23.2 ps late at FF, where the partition's own tree is relatively slower than the top's. The
hold buffers at the partition pins pay for that FF offset, on the paths from the top into a partition.
Run 6 named the trunk's nets like their driving instances, which the flat timing refused in its
parasitics (``Warning 1652`` on 1,434 lines), so its timing was not judged there. The trunk's nets now take
a suffix, and the release run (top run 7) has the same layout otherwise. On it the flat run reads the
partitions' registers at -8.6 to +6.3 ps from the top's mean at SS and the skew across both levels at
36.1 ps, against 65.4 ps on top run 4 (Flat timing of the release layouts), and sign-off reads a port skew
of 14.2 ps at worst, against 39.2 ps.
