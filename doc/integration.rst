Integration
===========

The traversal state bank is a hard block of 267.84 x 472.50 um in ASAP7, placed once in every shader core
with its west edge toward the vector register file (VRF) and its east edge toward the ray-tracing unit
(RTU). It has one clock, ``clk``, at 0.937 ns, one supply pair on M9 and 1,126 signal pins. Inside it the
top ``tsb_top`` holds four placed copies of the partition ``tsb_part`` and two spill banks, none of which
the chip sees. The behaviour at the ports is specified in Interface.

The power, IR and clock figures below come from the layouts of release 1.2, partition run 28 and top run
21 on commit 29d8c90, from the sign-off runs of those layouts (Release 1.2 run) and from the flat timing of
both layouts together, which is called the flat run here. Release 1.4 rebuilds both layouts from the
same RTL, pins and grid (partition run 29 and top run 22), with its own figures in the README and in the
Release 1.4 run record. The pins, straps, chains, port delays and
corner figures that name partition run 21 and top run 10 come from release 1.1 on commit 97189db, whose
floorplan, pins and grid release 1.2 keeps. Figures that rest on
the SRAMs' abstract models are marked as estimates.

Outline and pins
----------------

The block is drawn in R0 with its origin at the lower left corner. The VRF ports lie on the west edge and
the RTU ports on the east edge, both within the height of the central channel, and clock, reset and scan
sit in the middle of the west edge. Every figure in this document is for that orientation, and no other
has been built or analysed.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - width
     - 267.84 um
   * - height
     - 472.50 um
   * - area
     - 126,554 um2
   * - signal pins
     - 1,126, on the west and east edges
   * - supply pins
     - ``VDD`` and ``VSS``, straps on M9 over the whole die

.. list-table:: Pins (y in um from the lower edge)
   :header-rows: 1

   * - ports
     - pins
     - edge
     - region
     - placed in top run 10
     - layers
   * - ``vrf_*``
     - 535
     - west
     - 192.89 to 279.61
     - 193.55 to 264.78
     - M4 (316), M6 (219)
   * - ``clk``
     - 1
     - west
     - 233.25 to 239.25
     - 238.99
     - M6
   * - ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - west
     - 233.25 to 239.25
     - 233.29 to 239.25
     - M4, M6
   * - ``rt_*``
     - 580
     - east
     - 192.89 to 279.61
     - 193.55 to 274.19
     - M4 (351), M6 (229)

The regions and layers are fixed by the top floorplan (Floorplan, Pins). Within its region each pin takes
the place of least wire length, so the positions can move when the top is rebuilt. The central channel's
M6 supply straps run out to the west and east edges between the pins, and every pin keeps 0.3 um clear of
their ends, so an abutting block must keep its own M6 spacing to them.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - partitions
     - top
   * - M1
     - rails
     - rails in the central channel
   * - M2, M3
     - signals, M2 rails, partition pins on M3
     - signals, M2 rails
   * - M4
     - signals, SRAM pins and obstructions
     - signals, top pins, spill bank pins and obstructions
   * - M5
     - signals, supply straps, partition pins
     - signals, supply straps in the channel
   * - M6
     - signals and supply straps, with a third of the tracks kept for the top in five bands
     - east-west buses in the channel and in the bands, supply straps in the channel, top pins
   * - M7
     - none
     - signals over the whole die, and over the partitions the landings of the stacked supply vias
   * - M8
     - none
     - supply mesh, 1.0 um straps, each net every 4.32 um
   * - M9
     - none
     - supply mesh and supply pins, 2.0 um straps, each net every 8.64 um

The layout targets of top run 10 find no signal net above M7, and partition run 21 has signal wire up to M6
only. Every layer up to M9 is therefore taken over the die, and the chip connects to the block only at its
signal pins and at the M9 supply straps.

Power
-----

The M9 straps are the supply pins. In top run 10 the ``VDD`` straps are centred at x = 2.00 + 8.64 k um and
the ``VSS`` straps at x = 6.32 + 8.64 k um (31 of each), each over the full height of the die. Below them the
M8 straps lie at y = 2.97 + 4.32 k um (``VDD``) and y = 0.81 + 4.32 k um (``VSS``), the lattice of the
partitions' M6 straps (Floorplan, Power grid).

Sign-off feeds the block at 273 points on ``VDD`` and 299 on ``VSS``, all on M9, that stand for the chip's
upper grid. They are written by the top IR analysis. A checkerboard of 7 x 12 squares of 38.26 x 39.38 um
holds 16 um pads, 42 on each net, and each pad feeds its net at every crossing of that net's M9 and M8
straps under it. The pitch is derived for about 2.2 W/mm2, which gives about 9.5 mA per pad (Floorplan,
Power feeds). The chip's grid must reach the M9 straps at least this densely, because the mesh's drop at the
partitions grows with the current of each feed. The analysis holds the feed points at an ideal 0.7 V and
0 V, so any drop in the chip's grid above M9 comes on top of the figures below.

.. list-table:: Static IR drop at 0.7 V (estimates)
   :header-rows: 1

   * - level
     - share of the 3%
     - ``VDD``
     - ``VSS``
     - run
   * - partition
     - 1%
     - 0.44%
     - 0.31%
     - sign-off of partition run 28
   * - top, with each partition at its full power
     - 2%
     - 1.08%
     - 1.27%
     - sign-off of top run 21
   * - both levels
     - 3%
     - 1.52%
     - 1.58%
     - ``make targets`` on partition run 28 and top run 21

Sign-off of top run 21 reads 294.6 mW for the block at the typical corner on the workload run, with each
partition counted at the 64.0 mW of partition run 28, of which 52.2 mW are its SRAMs. These are estimates.

Clock
-----

``clk`` is the only clock. It runs at 0.937 ns in functional mode and 10 ns in scan shift, with 30 ps of
setup and 8 ps of hold uncertainty. The constraints give it no waveform, so they assume a 50% duty cycle,
which the lockup latches of the scan chains rely on. The trees of both levels are built of buffers alone,
so every flip-flop sees the polarity of the pin, and the clock gates are ``ICGx1_ASAP7_75t_R`` cells whose
test enable is ``scan_en``. The flat run loaded the slow and the fast corner only, so typical figures come
from the sign-off runs, which time the partitions at the top through their views.

The top's tree is a register tree for the channel and a trunk along the middle of the channel to the four
partition clock pins. The register tree takes its clock from the trunk's middle, and the trunk is balanced
at SS and FF against the mean insertion delay of the partition's registers, at the tree stage and again on
the routed wires (Floorplan, Clock tree). Every clock net of both levels is routed ahead of the signals
with double spacing. The partition clocks its tightest port registers 8 to 30 ps ahead of its mean.

Each SRAM bank is clocked ahead of the registers that drive it (Floorplan, Clock tree, SRAM banks). In
partition run 28 the leads are 31.4 to 44.6 ps at FF and 53.0 to 71.5 ps at SS, and in top run 21 the two
spill banks lead by 46.9 and 58.1 ps at SS. A timing view's clock tree paths run to every clock pin inside
the partition, so its shortest path is a bank's, and at the sharpest slew the midpoint of its shortest and
longest paths lies 30.2 ps below the registers' mean insertion delay at SS and 17.4 ps below it at FF.
Anyone who balances a clock against the partition, or times the views, should take the registers' mean
insertion delay, which the partition flow writes beside the views of each corner
(``tsb_part_<corner>.latency``, in ps from the partition's clock pin).

.. list-table:: Clock arrival (ps)
   :header-rows: 1

   * - from ``clk`` to
     - SS
     - TT
     - FF
     - run
   * - the top's registers, mean
     - 490.4
     - 365.7
     - 296.1
     - sign-off of top run 21
   * - the partitions' clock pins
     - 209.7 to 212.7
     - not run
     - 129.7 to 132.3
     - flat run
   * - each partition's registers, mean
     - 488.5 to 492.5
     - not run
     - 302.5 to 305.0
     - flat run
   * - all 67,060 flip-flops, earliest to latest
     - 459.9 to 507.9
     - not run
     - 289.1 to 312.3
     - flat run
   * - the partition's registers from its own clock pin, mean, written beside the views
     - 276.15
     - 209.44
     - 171.93
     - partition run 28
   * - each partition's registers from its clock pin, mean
     - 278.6 to 280.0
     - not run
     - 172.7 to 173.5
     - flat run
   * - the partition's registers from its own clock pin, mean, as sign-off gives it
     - 295.9
     - 222.2
     - 180.6
     - sign-off of partition run 28

The figures written beside the views come from the session of each corner's shift view, on the
partition's final extraction and without the constraints' driving cell, as the views themselves. In the
flat run each copy's registers lie 2.5 to 4.6 ps further from its clock pin than the written figure at SS,
and 0.7 to 2.0 ps further at FF. Sign-off's figure is taken under the partition's constraints, with their
driving cell on ``clk``, and by the command's own definition, so it is not the one to balance against.

.. list-table:: Skew (ps)
   :header-rows: 1

   * - flip-flops
     - SS
     - FF
     - run
   * - the top's
     - 27.9
     - 22.3
     - flat run
   * - each partition's
     - 37.8
     - 20.6
     - flat run
   * - all, across the levels
     - 48.0
     - 23.2
     - flat run

The partition's skew holds its port registers that are clocked ahead on purpose. Against the top's mean the
partitions' registers arrive -1.9 to +2.1 ps at SS and +6.4 to +8.9 ps at FF in the flat run of the release
1.2 layouts (top run 21), and their clock pins lie within 3.0 ps of each other. The
flat run reads every partition copy with the partition's final extraction, which carries the via
resistance with the cut resistances that sign-off sets (``flow/spef.tcl``).

Reset
-----

``rst_n`` is active low and synchronous. It is sampled at each rising edge of ``clk``, so the clock must run
while it is low, and it must stay low for at least four edges. It is registered twice at the top and once
more in each partition, and it is timed as an ordinary input with a 330 ps input delay. Reset clears all
control state, sets ``CTRL`` to 0x00000001 and ``TMAX`` to 0x7f800000, and keeps the SRAM contents, but a
closest-hit record reads as undefined until its thread's next init beat. Beats and reads in flight are lost
and get no response, apart from those answered in the first two cycles of reset (Interface, Reset). The testbench checks the ready and valid outputs cycle by cycle
through resets in mid-traffic (Verification, Checks).

.. list-table:: Ports in reset and after it
   :header-rows: 1

   * - ports
     - while ``rst_n`` is low
     - after ``rst_n`` rises
   * - ``rt_step_in_ready``, ``vrf_opr_req_ready``
     - low from the first cycle after the edge that samples ``rst_n`` low
     - high at most four cycles after the first edge that samples ``rst_n`` high, and a beat or read taken
       in the first cycle that ready is high is served normally
   * - ``rt_step_out_valid``, ``vrf_opr_rsp_valid``
     - low from the third cycle after the edge that samples ``rst_n`` low
     - low until the response or return of a transfer taken after reset
   * - ``rt_step_out_beat``, ``vrf_opr_rsp_tag``, ``vrf_opr_rsp_data``
     - valid with their valid output in the first two cycles after the edge that samples ``rst_n`` low,
       undefined after them
     - valid only with their valid output
   * - ``rt_step_in_*``, ``vrf_opr_req_*`` inputs
     - ignored, since ready is low
     - taken as in normal operation
   * - ``rt_step_out_ready``
     - any value
     - as in normal operation
   * - ``scan_out``
     - defined only while ``scan_en`` is high
     - the same

Scan
----

Every flip-flop is a scan flip-flop, and the block has four chains. Top chain ``k`` runs from ``scan_in[k]``
through the top's own segment and a lockup latch on the top's clock, then through chain ``k`` of
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn to ``scan_out[k]``. Each partition chain ends
in a lockup latch on that partition's clock, so the next segment takes the bit half a cycle later. The
lengths and the polarity below come from the flush of the routed netlists of partition run 21 and top run 10
(``make part-scan-flush top-scan-flush``), which passed on every chain with no mismatch and no unknown bit. The chains are stitched by location and then regrouped by clock
leaf, and the polarity depends on the inverters that placement leaves between flip-flops, so it can change
with a rebuild.

.. list-table:: Chains (partition run 21 in top run 10)
   :header-rows: 1

   * - chain
     - top segment
     - each partition
     - flip-flops
     - lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0 to 2
     - 3,552
     - 3,303
     - 16,764
     - 5
     - true
   * - 3
     - 3,552
     - 3,304
     - 16,768
     - 5
     - true

Shift runs with ``scan_en`` high and ``clk`` at 10 ns (100 MHz), and every port then has a 3 ns input or
output delay. The test enable of every clock gate is ``scan_en``, so all gated clocks run during shift.
One load of the longest chain takes 16,768 cycles, 167.7 us. In the flat run the shift mode closes with
+1,574.5 ps of setup at SS, from the lockup latch that ends chain 0 in ``u_part3`` to ``scan_out[0]``, and
+8.4 ps of hold at FF. ``scan_en`` must be held at 0 in functional mode, where the constraints fix it by case
analysis.

Port budgets
------------

The block's constraints give every port an input or output delay that stands for the neighbour's register
and wire. The delays count from the mean clock arrival at the block's registers, not from ``clk``, and
their hold side is 0 ps.

.. list-table:: Port delays (ps)
   :header-rows: 1

   * - ports
     - dir
     - functional
     - shift
   * - ``vrf_opr_req_valid``, ``_part``, ``_warp``, ``_half``, ``_field``, ``_tag``
     - in
     - 420
     - 3,000
   * - ``vrf_opr_req_ready``, ``vrf_opr_rsp_valid``, ``_tag``, ``_data``
     - out
     - 420
     - 3,000
   * - ``rt_step_in_valid``, ``rt_step_in_beat``, ``rt_step_out_ready``
     - in
     - 330
     - 3,000
   * - ``rt_step_in_ready``, ``rt_step_out_valid``, ``rt_step_out_beat``
     - out
     - 330
     - 3,000
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 330
     - 3,000
   * - ``scan_out``
     - out
     - not timed
     - 3,000

Every input is assumed driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. A neighbour
must therefore drive each input at least as strongly and load each output no more, which in practice
means a register or repeater close to the pin. Within the cycle the block keeps 487 ps for a ``vrf_`` path
and 577 ps for an ``rt_`` path, before the 5% on-chip variation (Specification, Timing). In functional mode
``scan_out`` is cut by a false path, since the tester reads it only while ``scan_en`` is high. Sign-off of
top run 10 reads the worst output at +155.5 ps of setup at SS, on ``vrf_opr_rsp_data``, and +51.6 ps of
hold at FF, on ``rt_step_out_beat``.

The partitions' own port budgets are internal to the block (Port budgets).

SRAM models
-----------

The block holds 34 SRAM macros: 16 ``fakeram_256x64`` and 16 ``fakeram7_128x64`` in the partitions, and two
``fakeram7_256x256`` at the top. Their Liberty is a single typical view (218 ps from clock to output, 50 ps
setup and hold), which serves every corner. The constraints derate it by 10% (0.90 early, 1.10 late)
against 5% for every other cell, which makes 240 ps and 55 ps. The macro outlines and pins come from the
same abstract models, and the partition and die outlines are built on them. The macros have no layout
(Specification, Memories).

These figures rest on the SRAM models and are estimates:

* every slack on a path through a macro pin, at both levels and in the flat run
* the conflict-free operand latency of 8 cycles, whose edges 3 to 5 hold only if the paths through the
  macros close (Specification, Operand latency)
* the power of both levels and every IR drop above
* the partition and die outlines, as far as they follow from the macro outlines

The block's worst setup path passes no macro. It runs from ``rt_step_out_ready`` into the step merge's
arbiter, with +37.2 ps in sign-off of top run 10 and +30.5 ps in the flat run.

Partition timing model
----------------------

At the top each partition is timed through its own Liberty view, which the partition flow writes from the
routed partition and its extraction, each corner in a session of its own and from constraints without a
driving cell. The hand-off carries one view for each corner (SS, TT and FF) and each mode, and beside
them the registers' mean insertion delay of each corner. The functional view is written with ``scan_en``
held at 0 and has no check at the scan inputs, because the flip-flop's scan data check keeps a default arc
that case analysis does not remove, so the session disables the check of the four chain heads behind the
scan inputs. The shift view keeps every scan arc.

The top's flow and its sign-off read one view for each corner in both modes: the shift view, with the
setup and hold checks of ``scan_in`` conditioned on ``scan_en`` (``flow/part/scan_arcs.py``). Functional
mode holds ``scan_en`` at 0, which drops those checks, so the top's functional constraints need no false
path on the scan links between the partitions. One exception stays: ``scan_out`` is cut in functional
mode, because it follows the last lockup latch of each chain, which opens on the falling edge, and the
tester reads it only while ``scan_en`` is high. Shift mode times it against its 3 ns budget. The scan link
proof (``make scan-link-proof``) shows on the routed partition that every load of a scan input is a scan
data pin enabled by ``scan_en``, which is what the condition and the functional view rest on. Flat timing,
which reads the partition's netlist, disables the same 16 chain-head checks in functional mode.

The top's flow closes its side of each partition port against the port budget (Port budgets, Set in
force) through a budget view of the slow corner, in which each input's setup check and each output's clock
to output are moved to what the budget leaves. That view serves the flow only.

Release 1.3
-----------

Release 1.3 changes one rule of the closest-hit commit: a new t below zero never wins (Interface, Hit).
The change is made on the routed partition of the base release (1.2, and 1.4 since it was rebuilt), and
the top is not changed. An integrator of the base release gets these new files, and keeps the rest.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3
   * - GDS
     - new: the partition's stream with the cells and wires of the change, merged into the top's four
       places; the top's own cells and wires are those of the base release
   * - netlist
     - new for the partition (its cells are those of the base release with the change's gates added and some
       cells changed to a faster threshold flavour in place); the top's is that of the base release
   * - SPEF
     - new for the partition; the top's is that of the base release
   * - Liberty
     - new timing views of the partition at every corner and mode, whose arcs differ from the base release's as
       the change record gives
   * - LEF
     - the same pins, shapes, obstructions and outline as the base release (compared pin by pin)
   * - pins, port delays and budgets
     - unchanged

Hand-off views
--------------

``make handoff`` writes the hand-off set into ``build/handoff/``, with a manifest of its files. On release
1.1 it wrote every view below but stopped at the manifest, which does not know the partition's latency
files, so the set has no manifest and no checksums, and its read-back failed on that alone. The worst
setup and hold of each level, timed from the hand-off files, match sign-off's (Hand-off views and their
read-back).

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled block, with the kit's cell layouts and the partition's layout merged into its four
       places, and the SRAM macros as empty cells that the chip's stream must fill
   * - LEF
     - the block's abstract, with the outline, the signal pins (546 west, 580 east) and the supply pins
       given above, whose ``VDD`` and ``VSS`` pins carry 31 shapes each on M9 and 218 each on M8
   * - Liberty
     - one timing view for each corner (SS, TT and FF) and mode, the functional view without arcs at the
       scan inputs and the shift view with the scan arcs
   * - netlist
     - the final gate-level netlists of the top and of the partition
   * - SPEF
     - the extracted parasitics of the top and of the partition
   * - SDC
     - the block's constraints for the functional and the shift mode
   * - latency
     - the mean insertion delay of the partition's registers from its clock pin at each corner
       (``tsb_part_<corner>.latency``: 276.29 ps at SS, 209.11 ps at TT, 171.35 ps at FF)

Every timing view contains the SRAMs' typical timing with its derate, so its arcs through the macros are
estimates.

Not checked
-----------

* The flat run timed SS and FF only, without slew, capacitance and fanout limits, pulse width or coupling.
  Each level's sign-off times the typical corner as well and checks slew, capacitance and pulse width
  (the top through the partition's views). Top run 10 reads +172.3 ps of setup and +17.1 ps of hold at TT.
  Neither the Liberty nor the constraints limit fanout.
* No crosstalk or signal integrity analysis was run at either level, and one set of RC rules serves the
  slow and the fast corner. In the flat run every partition copy reads the same extraction, made without
  the top's wires in the M6 bands above it.
* Electromigration and dynamic IR drop were not analysed. The IR figures are static, with ideal supplies at
  the feed points.
* The kit has no LVS deck. Sign-off traces the layout's metal and vias to the cells' pins and extracts no
  device. At the top the partition is traced to its pins and checked inside only by its own sign-off, and
  the SRAMs are taken as their LEF pins. No other LVS of the assembled block was run.
* Sign-off's DRC deck ran on a sample of windows (260 of the top's 1,296 and 50 of the partition's 247) and
  does not judge the markers of rules that stock blocks also break. The SRAMs have no layout to check.
* The kit has no antenna rules.
* The power activity comes from a simulation without cell delays, so glitch power is left out.
* The scan flush simulations have no delays, so shift timing rests on the shift mode of static timing alone.
  No test patterns were generated.
* The reset check runs the RTL with idle inputs. The testbench holds ``scan_en`` low. The top's gate-level
  simulation runs with the partitions as RTL, and the partition's with all four partitions as netlists.
