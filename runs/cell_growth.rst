Cells added by the layout flow
==============================

Every standard cell of each routed level is sorted by class against its synthesized netlist with
``make part-cell-classes`` and ``make top-cell-classes`` (``scripts/cell_classes.py``). A cell whose
name is in the synthesized netlist is synthesized, resized or swapped for a scan flip-flop. Every other
cell belongs to the class that its name gives (the tree builder's ``clkbuf_``, the trunk's ``clock_``,
the repair's ``hold``, ``rebuffer``, ``load_slew``, ``wire`` and ``remap``, the flow's port buffers and
lockup latches). A hold buffer's class follows its chain of buffers to the pins at its ends: a chain that
ends only on scan data pins is a scan shift hop, one that reaches a port or a partition pin is a boundary
chain, and the rest are functional paths inside the level. Taps are counted but left out of the totals, as
fillers and decaps are. A cell that fits no class stops the script.

The figures before are the signed-off layouts of partition run 15 and top run 4. The figures after are
the release run, partition run 18 and top run 7, built from an empty folder on commit 3182b99.

Partition
---------

.. list-table::
   :header-rows: 1

   * - class
     - run 15
     - run 18
   * - synthesized
     - 37,099
     - 36,730
   * - removed by the repair (buffers, inverters, other logic)
     - -254
     - -352
   * - clock tree and SRAM clock buffers
     - 1,020
     - 909
   * - hold, scan shift hops
     - 3,597
     - 348
   * - hold, scan shift at ports
     - 15
     - 18
   * - hold, functional inside the partition
     - 2,218
     - 2,100
   * - hold, functional at ports
     - 1,130
     - 1,289
   * - repair buffers and remapped logic
     - 3,828
     - 3,945
   * - port buffers and lockup latches
     - 7
     - 8
   * - routed, without taps
     - 48,660
     - 44,995

Of the 8,265 cells that the flow adds to the partition, 3,755 are hold buffers, 3,945 are repair
buffers and remapped gates (the repair at placement made 4,397, and 3,832 of them are left after
routing), 909 are clock buffers and 8 are port buffers and lockup latches, less 352 synthesized cells
that the repair took out. The 2,484 taps stand apart. The scan hops fell from 3,597 to 348 hold buffers
once the chains were regrouped by clock leaf. The functional hold buffers at the ports rose by 159,
although the minimum input delay went from 0 to 20 ps. Most of them sit behind the step-in inputs, whose
capture registers stand next to the pins: in partition run 16, 221 of the 264 hold buffers that take an
input port's net took a ``step_in_beat`` bit.

Top
---

.. list-table::
   :header-rows: 1

   * - class
     - run 4
     - run 7
   * - synthesized
     - 27,934
     - 27,931
   * - removed by the repair
     - -97
     - -148
   * - clock tree, trunk and bank buffers
     - 892
     - 892
   * - hold, scan shift hops
     - 10,088
     - 497
   * - hold, scan shift at ports and partition pins
     - 17
     - 16
   * - hold, functional inside the top
     - 2,024
     - 1,720
   * - hold, functional at top ports
     - 1,187
     - 1,160
   * - hold, functional at partition pins
     - 2,316
     - 3,093
   * - repair buffers and remapped logic
     - 9,668
     - 7,904
   * - port buffers and lockup latches
     - 315
     - 316
   * - routed, without taps
     - 54,344
     - 43,381

The top's own flow adds 15,450 cells to its 27,931. The hold buffers at the partition pins are inserted
at FF on the global routes, where the partitions' registers are clocked 11 to 23 ps after the top's
(Top clock tree and the hold buffers it costs), so the paths from the top into a partition need that much
more delay. The partition leaves that hold to the top (Port budgets, Hold across the boundary).

Release 1.1
-----------

Release 1.1 (partition run 21, top run 10) clocks the SRAM banks ahead of their registers and repairs the
top's hold on the routed extraction. Its classes stand beside release 1.0's in ``runs/release_1_1.rst``
(Cells by class): 43,409 routed cells in the partition and 40,645 at the top, with 2,089 and 3,916 hold
buffers.
