Release 1.2 run
===============

Release 1.2 is commit 29d8c90. It was cloned into a new folder beside the locked files, with an empty build
folder, and built and signed off as a new user would::

  git clone ... && ln -s EMPTY_FOLDER build
  make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
  signoff run signoff/tsb_part.toml --release -j 8 --out build/signoff_release/part
  signoff run signoff/tsb_top.toml --release -j 8 --out build/signoff_release/top
  git commit runs/signoff.csv
  make handoff handoff-readback

Its layouts are partition run 28 and top run 21. Their final DEF files are the same, byte for byte, as
those of partition run 27 and top run 20, the development runs of the same flow at the same thread count.
The first attempt passed ``--record --release`` together, which the command refuses ("CI and releases
compare figures with the record; write it in a run of your own") after the layouts were built, so the
record and the release bars ran apart on the same layouts, and the Makefile's note says so now.

.. image:: top_route_1_2.png
   :width: 300
   :alt: routed top of run 21 with the four partition abstracts and the central channel

.. image:: part_route_1_2.png
   :width: 300
   :alt: routed partition of run 28 with its eight banks along the east and west edges

What changed
------------

The RTL and the constraints' budgets, uncertainties, derates and exceptions are those of releases 1.0 and
1.1. The layout flow changed in these places (``runs/clock_network_1_2.rst``):

* Every clock net of both levels keeps double spacing and is routed ahead of the signals within a length
  bound from its pins (``flow/clock_routing.tcl``). The top's nets above the leaves stay on M4 to M7.
* The top's tree is estimated with the extracted wire of its upper nets (22 ohm and 0.15 fF per micron),
  keeps each leaf within 25 um, and its trunk buffers stand on their planned sites, held there.
* The trunk's taps, pin drivers and delay cells are sized against the worst offset of the partitions at
  SS and FF at the tree stage, and again on the extracted wires after routing.
* The top is placed against the partition's slow timing view, with the crosstalk cures off, and it repairs
  hold at FF in a session that also holds SS, so that the hold buffers keep off the SS setup paths.
* The partition clocks its 44 tightest port registers and lockup latches ahead of their leaves, buffers
  every input that then reaches its registers bare, and pads hold in the ECO up to 9 ps where 28 ps of
  setup remain.

Sign-off
--------

::

  SIGNOFF PASS tsb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels. The layouts of both levels took 26 minutes, the two record runs
71 minutes with 12 jobs, and the own checks 39 minutes, beside the partition's release bars.

Release bars
------------

After the record, ``signoff run --release`` was run for each level on the same clone and layouts, one
level at a time with its own output folder::

  SIGNOFF PASS tsb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 31 minutes and the top's 54, the top beside the hand-off. The record check passed
all 26 of its items at each level.

Sign-off figures
----------------

.. list-table:: Sign-off figures of releases 1.1 and 1.2
   :header-rows: 1

   * - figure
     - partition, 1.1 (run 21)
     - partition, 1.2 (run 28)
     - top, 1.1 (run 10)
     - top, 1.2 (run 21)
   * - setup slack, SS (ps)
     - +20.9
     - +34.3
     - +37.2
     - +46.7
   * - hold slack, FF (ps)
     - +8.4
     - +10.8
     - +9.0
     - +9.1
   * - clock latency of the level's registers at SS (ps)
     - 296.6
     - 295.9
     - 491.2
     - 490.4
   * - skew of the level's registers, sign-off's figure (ps)
     - 17.1
     - 37.8
     - 115.5
     - 27.9
   * - port skew, functional, worst corner (ps)
     - 7.8
     - 28.5
     - 21.9
     - 10.5
   * - clock slew at TT (ps)
     - 42.2
     - 40.8
     - 53.9
     - 49.9
   * - IR drop VDD / VSS (estimate)
     - 0.43% / 0.31%
     - 0.44% / 0.31%
     - 1.02% / 1.78%
     - 1.08% / 1.27%
   * - power at TT on the workload (estimate)
     - 63.97 mW
     - 64.01 mW
     - 294.51 mW
     - 294.57 mW
   * - cells, synthesized / routed less taps
     - 36,730 / 43,409
     - 36,730 / 43,696
     - 27,931 / 40,645
     - 27,931 / 39,116

The partition's skew and port skew rose because its tightest port registers are now clocked 8 to 30 ps
ahead on purpose (``step_in_beat_q[61]`` at 267.4 ps against the mean of 295.9 ps at SS), within the
46.9 ps port skew limit. The top's functional port skew of 1.1, 21.9 ps at a register of the step merge,
came from the gated branch behind partition 3 that arrived 54.4 ps late, and with that branch at the top's
mean it is 10.5 ps (``rt_step_out_beat[245]`` at SS). The top's clock slew at TT fell from 53.9 to 49.9 ps,
now at a leaf of the west return column.

Margins
-------

.. list-table:: Margins of releases 1.1 and 1.2 (ps)
   :header-rows: 1

   * - margin
     - 1.1
     - 1.2
     - run of 1.2
   * - partition setup at SS, sign-off
     - +20.9
     - +34.3
     - sign-off of partition run 28
   * - partition hold at FF, sign-off
     - +8.4
     - +10.8
     - same run
   * - top setup at SS, sign-off
     - +37.2
     - +46.7
     - sign-off of top run 21
   * - top hold at FF, sign-off
     - +9.0
     - +9.1
     - same run
   * - flat setup, top paths / inside the partitions
     - +30.5 / +41.6
     - +47.8 / +70.4
     - flat run on the release layouts
   * - flat hold at FF, top paths / inside the partitions
     - +8.8 / +8.4
     - +8.8 / +12.7
     - same flat run
   * - tightest partition side / top side of a port budget
     - +23.4 / +63.6
     - +32.1 / +64.9
     - same flat run

Flat timing closes in all four contexts, in both modes, at SS and FF. No margin fell. The partition's setup
is now set by ``opr_req_field[1]`` into its port register, and its hold by ``rst_n`` into the reset
register in shift mode at FF, which keeps one hold buffer where it had three. The flow's own worst setup
of the partition, +29.7 ps on the scan-out path through a lockup latch, is read by sign-off at a wider
margin. The top's setup is set by ``vrf_opr_req_part[1]`` into the operand request credits in sign-off
and by ``u_router.credit[15]`` into the step-in register in the flat run, and its hold by
``u_part2/opr_rsp_data[480]`` into the west return column at FF. The cost of the
partition's fix lies in its clock skew and port skew as sign-off measures them (17.1 to 37.8 ps and 7.8 to
28.5 ps, limit 46.9 ps), and in 405 more hold buffers, mostly scan shift hops that the ECO's 9 ps floor pads.

Cells by class
--------------

.. list-table:: Routed cells by class (``make part-cell-classes top-cell-classes``)
   :header-rows: 1

   * - class
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
   * - synthesized, unchanged or resized
     - 23,033
     - 23,069
     - 13,547
     - 13,593
   * - scan flip-flops
     - 13,213
     - 13,213
     - 14,208
     - 14,208
   * - clock tree, SRAM clock, balance, trunk and delay cells
     - 917
     - 924
     - 894
     - 1,013
   * - hold buffers, scan shift
     - 434
     - 702
     - 582
     - 855
   * - hold buffers, functional
     - 1,655
     - 1,792
     - 3,334
     - 2,793
   * - hold buffers, all
     - 2,089
     - 2,494
     - 3,916
     - 3,648
   * - repair buffers and remapped logic
     - 4,149
     - 3,984
     - 7,764
     - 6,344
   * - port buffers and lockup latches
     - 8
     - 12
     - 316
     - 310
   * - standard cells less taps
     - 43,409
     - 43,696
     - 40,645
     - 39,116

At the top the hold buffers at the partition pins fell from 1,788 to 1,071, since the partitions now meet
the top's registers within 7.5 ps, while the FF repair's 9 ps aim added scan shift hops (563 to 834) and
functional ends inside the top (33 to 295). The repair buffers by stage are 3,968 at placement, 384 at
scan, 1,796 at the clock tree and 196 at global route (``make top-repair-nets``; 1.1: 2,270, 324, 2,791
and 2,379). In the partition the ECO's 9 ps floor added scan shift hops (416 to 684) and 14 buffers on
the hit banks' write data, which held none in 1.1.

SLVT cells
----------

The partition's SLVT cells, 867 in release 1.0, 1,910 in 1.1 and 2,052 in 1.2, are set by the setup repair
of the global route stage. Every run has 1,870 after placement. At the clock tree stage 1.0 kept 1,850,
1.1 1,396 and 1.2 1,511. At global route the repair started below its margin in 1.0 (+1.5 ps) and swapped
the threshold of 7,234 cells, which left 867 SLVT cells; in 1.1 and 1.2 it started above the margin and its
sizing pass, whose worst end was the reset register behind ``rst_n``, swapped 2,923 and 2,128 cells and
left 1,910 and 2,053 (``logs/groute.log`` of each run). Why the same repair lowered the count in 1.0 and
raised it in 1.1 was not traced further. The share stays at 4.7% against the 28% limit.

Own checks
----------

Every own check of ``make signoff`` passed on the release layouts:

* the partition's floorplan checks (``make part-check``);
* the scan flush through every chain of both routed levels: four chains of 3,303 and 3,304 flip-flops per
  partition and 16,764 to 16,768 through the top, 67,060 in all, each shifted through and compared
  (``scan_flush: pass`` at both levels), with the planted faults of the flush refused;
* the four-state reset check of both levels on the RTL, and its planted fault;
* the scan link proof of the partition's netlist, and its planted faults (``dft-test``);
* the layout targets of both levels and the block (``targets: all met``), with 25 planted faults refused,
  among them a clock wire on M5 over ``u_part0`` that ``clock_channel`` must refuse;
* flat timing of both levels in the four contexts, both modes, SS and FF, and its 5 planted faults;
* the cell classes of both levels and the clock sinks of the top, with the 15 messages of the class test.

.. list-table:: Flat timing of the release layouts (ps)
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
   * - func_slow
     - +47.8
     - +31.7
   * - func_fast
     - +236.5
     - +8.8
   * - shift_slow
     - +1,691.7
     - +31.7
   * - shift_fast
     - +1,803.7
     - +8.8

Inside every partition copy the flat run reads +70.4 ps of setup at SS and +12.7 ps of hold at FF, and on
the top's paths +47.8 and +8.8 ps. The worst hold of the block is the operand return from ``u_part2`` into
the west return column, and the worst setup ``u_router.credit[15]`` into the step-in register. The known
risks, measured by ``make risk-paths`` on the same layouts, are in the README.

Hand-off
--------

``--record`` rewrote ``runs/signoff.csv`` in the clone. It was committed there as ad19d04, which changes no
layout input, and ``make handoff`` then ran on that commit, so the manifest names it with a clean tree::

  manifest: 64 files, made at ad19d04
  readback: tsb_top func ss setup 46.7 ps hold 34.4 ps
  readback: tsb_top func ff setup 242.7 ps hold 9.1 ps
  readback: PASS, 32 files and 12 timing sessions

The read-back times the hand-off's views in a session with only the hand-off folder and the kit, and its
worst slacks at the top equal sign-off's (+46.7 ps of setup at SS, +9.1 ps of hold at FF). The hand-off
and its read-back ran beside the top's release bars, on the same layouts. The script of the first attempt
had gone on to ``make risk-paths handoff`` beside the partition's record run; its risk figures stand, since
the layouts were final, and its hand-off was deleted and made again on ad19d04.

Not checked
-----------

Power by class of release 1.2 was written (``make part-cell-power top-cell-power``, 20.5 mW in the top's own
instances) but not set beside 1.1's class by class here. The partition's tree is still estimated 14 ps over its routed
mean (``part_clock_estimate``). Figures that rest on the SRAMs' typical-only views are estimates.
