Release 1.3 change: a negative t never commits
==============================================

Release 1.3 changes the closest-hit commit so that a new t below zero never wins (Interface, Hit). The
change is made on the routed partition of release 1.2 (partition run 28, commit 29d8c90), whose final DEF
the build folder of these runs held byte for byte, and the top of release 1.2 (top run 21) is not changed.
Every run below is a run of ``make eco1-layout`` at eight threads, unless it says otherwise, on the same
start.

.. image:: part_route_1_3.png
   :width: 300
   :alt: routed partition after the change, ECO run 9

The change
----------

The RTL patch adds one term to the commit's compare: a new t whose sign bit is set and whose other bits
are not all zero never wins. Synthesis of the patched copy keeps every register name. The win registers
``u_commit.win_mask[0]`` to ``[7]`` are the only registers whose next state changes.

Net names do not survive synthesis, so ``flow/eco1/nets.py`` simulates the routed netlist and the patched
synthesized netlist on the same 256 random register states, inputs and SRAM outputs, and finds nets by
their values. Each lane word bit is the queue slot that ``current_slot`` selects. Every one of the 256
bits has a net that carries it or its complement. The script can also make a bit from the widest partial
selection that a net carries and a NOR2 for each missing slot, which run 1 used but the final plan does
not need. Inside each win register's own logic the script tries
every entry net with the negative test put on it, with and without the register's load condition (state
WAIT with the committed t returning), and keeps the entry nearest the register that gives exactly the
patched next state. Only two kinds of entry do: the lane's hit mask, six to nine gates ahead of the
register, and the register's own input with the load condition. The planned gates are simulated too, and
the script stops unless every win register then gets the patched next state.

The final plan adds 120 cells: per lane an OR tree of the 31 magnitude bits (35 OR5, 7 OR4, 5 OR2, 34
NAND3 and 5 NAND2 over the eight lanes, NAND gates where a bit's net carries its complement, and 9 INV), an
AND2 of the sign and the load condition, an OAI21 and an AND2 (SLVT) on the register's input, and one NOR3
for the load condition, which all lanes share.

Runs
----

.. list-table:: Change runs (functional mode, SS, on the flow's own extraction; start: +29.4 ps setup, +68.5 ps into ``win_mask``, +9.3 ps hold)
   :header-rows: 1

   * - run
     - what changed
     - cells
     - nets routed
     - into ``win_mask`` (ps)
     - after threshold swaps (ps)
     - result
   * - 1
     - the hit mask's entry pin, gates at the register
     - 107
     - 381
     - -263.9
     - not run
     - wrong nets: the simulator read ``!A * !B`` as ``!A ^ B``
   * - 2
     - simulator corrected and checked against the patched netlist; the register's input with the load
       condition; the earliest copy of each bit; gates at the register
     - 136
     - 403
     - -81.8
     - not run
     - a tapped NAND2x1 drove 19.7 fF to a far gate
   * - 3
     - each gate at the middle of the cells that drive its inputs
     - 136
     - 403
     - -32.5
     - not run
     - taps on the compare's own late nets
   * - 4
     - the copy of each bit with the most slack; threshold swaps where setup moved
     - 120
     - 387 (734 counted by sign-off)
     - -41.0
     - +29.4 (31 cells)
     - kept; 347 other nets moved by the router, 6 of them clock nets
   * - 5
     - every other wire held as special wiring, neighbours of shut-in pins and markers freed
     - 120
     - 570
     - -53.7
     - +29.8
     - 29 pin nets freed, a view arc moved by 27.3 ps
   * - 6
     - clock and pin nets never freed (four threads)
     - 120
     - 541
     - -64.3
     - +29.3
     - clock mean +4.0 ps at SS, the view's setup WNS 27.1 ps against 35.6
   * - 7
     - held clock wires widened by their rule's extra spacing
     - 120
     - not routed
     - 
     - 
     - 61,124 markers (35,758 from M4 up)
   * - 8
     - nets to route at the clock's double spacing (six threads)
     - 120
     - 554
     - 
     - +6.8
     - swaps could not win the detours back
   * - 9
     - run 4's flow, as committed
     - 120
     - 387 (see sign-off)
     - -41.0
     - +29.4 (31 cells)
     - signed off below

Run 1 chose its nets with a simulator whose Liberty parser let ``*`` bind before the ``!`` ahead of it, so the
signatures of most gates were wrong and the routed and the synthesized netlist of release 1.2 disagreed on
3,366 registers. The parser was rewritten as a small recursive descent, after which the two netlists of
release 1.2 agree on all eight win registers, and the patched one differs from them there alone. Runs 2
and 3 show that the taps, not the new gates, cost the setup: the lane word nets are the compare's own
inputs, driven by x1 gates, and in run 2 a tap's long branch loaded a NAND2x1 on the worst path with 19.7
fF. Run 4 taps the copy of each bit with the most slack, and 31 cells on the compare's paths then moved to
a faster threshold flavour where they stand, which brought the worst end back to the start's +29.4 ps.

The router moved 347 nets beside the new wires in run 4, 6 of them clock nets, and the views' port arcs
moved with them. Runs 5 to 8 tried to hold every other wire. Holding wires as special wiring loses the
clock nets' double spacing, so the new wires ran beside the clock nets, whose capacitance rose (384 of
908 clock nets changed in the extraction) and the clock's mean latency rose by 4.0 ps at SS, which cost the
partition's view 8.5 ps of setup. Widening the held clock wires by their extra spacing made the wide
metal rules fail everywhere (run 7), and routing the new nets at double spacing made detours that the
threshold swaps could not make up (run 8). The flow went back to run 4's route (run 9).

Sign-off of run 9
-----------------

The partition's change configuration (``signoff run signoff/tsb_part_eco1.toml -j 10``, 29 minutes)::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  goals        2 of 3 items passed
          fail nets_rerouted: 734 (at most 446)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tsb_part_eco1: run once with --record, and commit it
  SIGNOFF FAIL tsb_part_eco1 (not signed off): 28 passed; failed: goals, record

The frozen table counts 120 cells added, none removed or moved, 30 resized (the threshold swaps) and 734
nets rerouted. Equivalence proves the changed netlist against the synthesized patched RTL, and the bench
passes its 12 runs on the patched RTL, on the patched copy's synthesized netlist and on the changed
routed netlist. The record fails because no run with ``--record`` has been made for the change
configurations. That run belongs to the release run of 1.3.

The patched bench on the release 1.2 RTL (``make eco1-old-bench``, that is ``signoff run
signoff/tsb_part_eco1.toml -D copy=old --only design,bench``) fails all 12 runs, the collision runs first
at the directed test::

  fail run/test=collisions,seed=4: BENCH FAIL: 52 mismatches in collisions, after: MISMATCH cycle 179
    (167255): response 33 of partition 3, header 1805004d: status_a ff expected a0 (care ff) lane0 bf800000
    expected 41200000 lane1 c2c80000 expected 41200000 lane2 807fffff exp...

The top's change configuration (``signoff run signoff/tsb_top_eco1.toml -j 8``, about an hour beside
other runs) signs off a copy of release 1.2's top with the changed partition's views and stream::

  ERROR frozen       0 of 1 items passed
          error run: frozen.start is the final layout itself
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  levels       0 of 1 items passed
          fail tsb_part: build/signoff/tsb_part_eco1/report.json says FAIL
  ERROR goals        5 of 7 items passed
          error cells_added: this run measured no figure cells_added; ...
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL tsb_top_eco1 (not signed off): 27 passed; failed: frozen, levels, goals, record

The command will not compare a layout with itself, and the top's layout is release 1.2's, so its frozen
table and the goals that rest on it cannot run. ``make eco1-checks`` holds the top's DEF and netlist to
release 1.2's byte for byte instead, and fails on a copy with one cell moved. The levels check fails
because it reads the partition's failing report. The top keeps +46.7 ps of setup and +9.1 ps of hold
(+9.08 against +9.10 ps), its IR drop reads 1.28% against 1.27%, and the block's power 294.24 against
294.57 mW (estimates).

Margins
-------

.. list-table:: Release 1.2 against the change (ps, SS setup, FF hold unless stated)
   :header-rows: 1

   * - figure
     - release 1.2
     - run 9
     - source
   * - compare into ``win_mask``, from ``current_slot``
     - +82.8
     - +44.3
     - ``make risk-paths`` on the changed partition, partition session
   * - compare into ``win_mask``, from the forwarded t
     - +103.6
     - +79.6
     - same
   * - partition sign-off setup / hold
     - +34.3 / +10.8
     - +32.5 / +11.2
     - sign-off, functional mode
   * - partition final timing of the flow, setup / hold
     - +29.7 / +10.3
     - +32.8 / +11.6
     - ``final_timing.tcl``, the worst of both modes
   * - flat setup, top paths / inside the partitions
     - +47.8 / +70.4
     - +47.5 / +44.3
     - flat run of the release 1.2 top with the changed partition
   * - flat setup inside the partitions, paths not into ``win_mask``
     - +70.4
     - +70.4
     - one session of the flat script with a filter on the endpoints
   * - flat hold, top paths / inside the partitions
     - +8.8 / +12.7
     - +8.8 / +12.7
     - flat run
   * - tightest partition side / top side of a port budget
     - +32.1 / +64.9
     - +32.0 / +64.9
     - flat run, proposed budget table
   * - operand return, tightest leg (``u_part0``)
     - +164.2
     - +164.2
     - ``make risk-paths``

The compare path keeps +44.3 ps, above the partition's worst setup of release 1.2 (+34.3 ps). It is now
the worst path inside the partitions in flat timing, where every other path keeps release 1.2's +70.4 ps.
The partition's sign-off setup fell by 1.8 ps on its input pin paths (``opr_req_field[1]`` from +34.3 to
+32.5 ps, ``opr_req_valid`` from +35.5 to +33.7 ps, ``step_in_beat[251]`` from +40.1 to +38.4 ps). These
pins' registers are clocked from leaves whose nets the router moved beside the change, and their paths
hold no gate of the change. The top side of the spill_fill inputs fell from +101.7 to +99.7 ps, and every
other side of every interface moved by 0.5 ps or less.

A further run (run 10, in a scratch copy of the flow, not committed) aimed the threshold swaps 3 ps past the
start's worst slack: 39 cells moved to a faster flavour and the flow's worst setup rose to +32.0 ps, but
sign-off's timing group still read +32.5 ps at ``opr_req_field[1]`` and +33.7 ps at ``opr_req_valid``, so
the 1.8 ps lie in the clock of those pin registers, not in logic that a swap can speed up.

The timing views of the changed partition differ from release 1.2's: 212 of the 9,404 tables of the slow
functional view by more than 1 ps, 81 setup and 71 hold checks of input pins (up to 8.9 ps at
``step_in_beat[64]``), 58 output delays (up to 5.5 ps) and the minimum period, from 867.3 to 894.8 ps,
which the compare path now sets. The abstract is equal to release 1.2's, pin by pin, with its pins in
another order in the file.

Own checks
----------

On the changed design, each as ``make eco1-checks`` ran it in the development build (the known risks with the latency of release
1.2's record, since the change configurations had no record rows then):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, changed partition alone and through the top
     - pass: four chains of 3,303 and 3,304 flip-flops, 16,764 to 16,768 through the top
   * - four-state reset check on the patched RTL, top and partition
     - pass: every control output known after reset
   * - flat timing, four contexts, both modes, SS and FF
     - pass (Margins above)
   * - known risks
     - pass (Margins above)
   * - layout targets of both levels
     - all met: SLVT 4.7% of the partition's cells (2,070), routed utilization 55.3%, the M6 bands 34.1% free,
       IR 0.44% and 1.28% (estimates)
   * - timing views against release 1.2's
     - FAIL: 212 tables differ by more than 1 ps (``eco1_view_arcs`` in the pending list); the abstract is
       equal pin by pin
   * - view and abstract compare on planted faults
     - 6 of 6 refused
   * - the top against release 1.2, byte for byte
     - pass: DEF and netlist equal; a copy with one cell moved fails
   * - the patched bench on the release 1.2 RTL
     - all 12 runs fail, as they must

The layout targets needed one fix: the check that each sign-off report judged the DEF under test took the
report's only DEF input, and a change configuration's report also lists the start of its frozen table.
``targets-test`` was run again on release 1.2's layouts after the fix.

The operand return's tightest leg
---------------------------------

The leg from ``u_part0``'s return valid register into the west column's merge registers fell from
+185.5 ps (release 1.1, the same figure for ``u_part1`` was +185.3 ps) to +164.2 ps in release 1.2, and
stays +164.2 ps with the change. Release 1.1 was built again from commit 97189db at eight threads to
trace it (``make part-layout top-gds``, then the flat session of ``make risk-paths``), and gave +185.5 and
+185.3 ps as released. Its path against the flat run of release 1.3 (ps, SS):

.. list-table::
   :header-rows: 1

   * - part of the path
     - release 1.1
     - release 1.3
     - change
   * - launch clock at ``u_part0/opr_rsp_valid``
     - 533.9
     - 528.1
     - -5.8
   * - clock to output, the partition's output inverter and pin buffer
     - 211.4
     - 235.9
     - +24.5
   * - the top's logic from the pin to ``merge_word``
     - 399.2
     - 414.8
     - +15.6
   * - capture clock, setup time and pessimism
     - 1330.0 required
     - 1343.0 required
     - +13.0
   * - slack
     - +185.5
     - +164.2
     - -21.3

Two changes of release 1.2 cost the leg its 21 ps. The top's hold repair at FF, which 1.2 runs with SS in
view, put a hold buffer (``hold13290``, 36.9 ps) on the merge register's input, where 1.1 had none, and
the rest of the top's logic is 21.3 ps faster, so the top's part grew by 15.6 ps. And the top no longer
buffers the partition's pin (``rebuffer6690``, a BUFx6f in 1.1): the pin buffer inside the partition now
drives two loads of the top and 11.4 fF instead of one and 8.2 fF, which costs the partition's output
inverter and buffer 24.5 ps. The launch 5.8 ps earlier and the merge register's setup time 13.3 ps
smaller give 18.7 ps back. Neither change comes from the change of release 1.3, whose
cells lie in the commit, away from the operand return.

Release run
-----------

The release run of 1.3 was made from an empty build folder on commit 378654d, with its record on commit
8ea77bf, the hand-off of the changed design and its read-back, and the release bars of both change
configurations (``runs/release_1_3.rst``). It gave the figures above. The own checks' known risks now
quote the change configuration's recorded latency.
