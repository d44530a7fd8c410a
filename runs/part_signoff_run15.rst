Partition run 15 and its sign-off
=================================

Run 15 is the partition flow on the RTL of commit edeac7b (the partition's logic is unchanged since
4713e38) with the banks of each SRAM column 0.096 um apart. It went through the whole sign-off run
(``signoff run signoff/tsb_part.toml --record``, four threads).

Cause and fix
-------------

Runs 9 to 14 each left six M4 spacing markers, one at the lowest pin of every bank that stands on
another. The router lays a wide wire on ``rd_out[0]``, 0.048 um above the bank's edge, and wide M4 needs
0.072 um to the obstruction of the bank below, which abutted it. The floorplan now leaves 0.096 um
between the banks of a column. The detailed router left no marker, and sign-off's routing check reads
0 violations.

The ECO stage had reported the six markers once more on this clean route, because it read the marker
report of an earlier run when it had no round to run. It now removes that report first and reads 0.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 14 (sign-off timing only)
     - run 15 (whole sign-off)
   * - routing markers
     - 6 (layout tool)
     - 0
   * - setup slack, func SS
     - +56.3 ps
     - +38.5 ps
   * - hold slack, worst (func FF)
     - +6.3 ps
     - +6.4 ps
   * - placed cells
     - 48,455
     - 48,660
   * - utilization, routed
     - 56.8%
     - 56.8%
   * - IR drop VDD / VSS
     - not run
     - 0.51% / 0.25% (limit 1%)
   * - power (typical, workload)
     - not run
     - 64.0 mW, 52.2 mW of it in the SRAMs (estimate)

Sign-off report
---------------

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks, electrical, corners, parasitics, sdc, constrained, exceptions
   PASS  coverage     lines 100 % (823 of 823), branches 99.688 % (319 of 320)
   PASS  mutants      93.333 % (28 of 30), control 85 % (17 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           VDD 0.50786 % at clkbuf_leaf_162_clk, VSS 0.24729 %
   PASS  drc, lvs, grid, macros, placement, structure, crossings, size, rtl, bench, power
   FAIL  routing      nothing fails under the pending row tsb_part:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  record       nothing fails under the pending row tsb_part:record:run: remove the row
   SIGNOFF FAIL tsb_part (not signed off): 26 passed; failed: routing, record

Both failures are the two open items that this run closed, still listed as open. With the rows
removed, the same layout went through a second whole run (six threads, the same RTL and bench), which
recorded its figures in ``runs/signoff.csv``::

   SIGNOFF PASS tsb_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

After the RTL's assertions were changed to wait out the reset (commit f121ee7, which leaves both
netlists unchanged), the layout went through a third whole run on eight threads, with the same verdict
and the same figures.

The setup slack fell from +56.3 to +38.5 ps because the new floorplan placed and routed afresh. The
worst path runs from the stack issue's ``stage_valid[0]`` to the enable of a clock gate in a stack
bank's deferred-write buffer. The timing through the SRAMs rests on their abstract typical view and
is an estimate.

Not checked here: antenna rules (the kit has none). The partition in its four placed contexts is
timed by the flat timing run (``flat_timing_first.rst``), where it closes in every place.
