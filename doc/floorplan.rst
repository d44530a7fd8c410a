Floorplan
=========

The die holds the four partitions in two columns and two rows around a central channel. The north row
(``u_part0``, ``u_part1``) is placed as drawn and the south row (``u_part2``, ``u_part3``) mirrored about the x
axis, so every partition has its pin edge on the central channel and facing partitions have their pins
at the same x. The central channel holds the top's logic, the two spill banks and the top's pins. The
margins and the channel between the columns are plain channels that carry wires only.

The outline follows from the partition abstract, so it is set by the partition's first synthesis
(123.84 x 185.76 um, a 2:3 rectangle of 43 M6 strap pitches) and fixed at RTL freeze. The floorplan
script reads the partition size and its M6 strap pattern from the abstract and derives everything below
from them.

Outline
-------

Partition origins lie on a 0.144 um grid in x, the least common multiple of the M3 and M5 track pitches
(0.036 and 0.048 um), so the partition pins on M3 and M5 land on the top's tracks in both columns. In y
the margins are a whole number of 0.27 um rows. The central channel must hold the 84 um spill bank
upright with 2 um above and below it, and it must put the north row's origin a whole number of M6 strap
pitches (4.32 um) above the south row's. The smallest height that is a whole number of rows and meets
both is 90.72 um, 21 strap pitches.

.. list-table:: Outline
   :header-rows: 1

   * - direction
     - derivation
     - size
   * - width
     - 5.04 + 123.84 + 10.08 + 123.84 + 5.04 um
     - 267.84 um
   * - height
     - 5.13 + 185.76 + 90.72 + 185.76 + 5.13 um
     - 472.50 um
   * - area
     - 267.84 x 472.50 um
     - 126,554 um2

The plain channels are 5.04 um (west and east margins), 5.13 um (north and south margins) and 10.08 um
(between the columns), all under the 12 um limit. Should the partition outline change, the script
derives a new outline by the same rules and stops if the channel between the columns would exceed 12 um.

Placement
---------

.. list-table:: Macro placement (lower left corner of the placed outline)
   :header-rows: 1

   * - instance
     - position (um)
     - orientation
   * - ``u_part0`` (north-west)
     - 5.04, 281.61
     - R0
   * - ``u_part1`` (north-east)
     - 138.96, 281.61
     - R0
   * - ``u_part2`` (south-west)
     - 5.04, 5.13
     - MX
   * - ``u_part3`` (south-east)
     - 138.96, 5.13
     - MX
   * - spill bank of slice 0
     - 50.40, 194.40
     - R0
   * - spill bank of slice 1
     - 184.32, 194.40
     - R0

The partitions are found by name and the spill banks by their master. The bank of slice 0 sorts first by
instance name and goes to the west column. Each bank is centred in x on the middle of its column's pin
edges (66.96 and 200.88 um) and in y in the channel, both rounded to the track grids, and its pins face
west, where the slice logic sits. The banks leave 3.51 um of channel below and 3.21 um above them.

Central channel
---------------

Standard-cell rows exist only in the central channel (190.89 to 281.61 um), so the plain channels stay
free of cells. Rows stop 1.08 um short of the partitions' pin edges, which leaves room to reach the pins,
and 2.0 um short of the spill banks' sides. Tap cells stand every 25 um. From west to east the channel
holds the ``vrf_`` pins with the final return merge and the operand request register, the west column's
return merge and spill slice west of its bank, the same for the east column, and the router, the
configuration decoder and the ``rt_`` pins.

The top's own cells are placed with the partitions and banks fixed, from the synthesized netlist. The
26,650 cells (12,165 flip-flops, 203 repair buffers) and 2,841 taps fill 29.2% of the channel's rows.

Clock tree
----------

``clk`` enters at the middle of the west edge. The top's tree has two parts, built in the clock tree
stage (``flow/top/cts.tcl``):

* The register tree of the channel is made by the tree builder from the clock port, with the partitions
  and the spill banks taken off the net while it is built, to a skew of 15 ps and a slew of 50 ps on
  BUFx4 to BUFx16f cells under a BUFx24 root.
* A trunk runs along the middle of the channel. A BUFx16f beside the port drives a wire east to a second
  BUFx16f halfway between the columns, which drives a BUFx16f tap in each column, halfway between the
  clock pins of the column's two partitions. Each tap drives a BUFx12f beside each of its two pins. Both
  taps lie the same distance from the middle, and each pin sees a short wire and a sharp edge. These
  cells take the nearest free site to their planned place and are held there, so that the logic of the
  crowded east half makes way for them.
* The register tree takes its clock from the trunk's middle buffer, through a chain of delay cells beside
  it and a wire back west to the tree's root at the port.

The run from the port to the middle is common to the partitions and the top's registers, so its wire
drops out of the balance between them. What is left on each side is in the same proportion of cells and
wire: the partitions' path holds the taps, the pin buffers and the partitions' own trees, and the
register side holds the delay cells, the wire back to the root and the register tree. The balance found
at SS then holds at FF. With the register tree fed from the port, as in release 1.0, the partitions met
the top's registers at SS and were 9 to 22 ps late at FF, since delay cells shrink more from SS to FF than
the partitions' path does.

The balance is taken against the mean insertion delay of the partition's registers at each corner, which
the partition flow writes beside its views (Integration, Clock); the midpoint of the view's clock tree
arcs would count the banks, which are clocked ahead. Delay cells go in front of the register chain while
the partitions are late, or in front of both taps while they are early, as long as one more is expected
to lower the worst offset of any partition's registers from the top's mean at SS or FF. A small cell at
the chain or at an early partition's pin goes in last where it helps. After detailed routing the balance
is measured again on the extracted wires and mended once (``flow/top/balance.tcl``). The taps, the pin
drivers and the delay cells then take the size among BUFx2 to BUFx24 that lowers the worst offset over
both corners. A size step moves a partition by 2 to 8 ps, finer than a delay cell, and it evens out the
columns, whose wires differ because the middle buffer's west branch also carries the register tree's feed.
After routing the same sizing runs again on the extracted wires wherever a partition misses 10 ps at
either corner, since the partitions moved against the top's registers by -7 to +14 ps from the tree stage
to routing in the runs of release 1.2.

Clock routing
~~~~~~~~~~~~~

The tree is built on the wires that the router gives it. Its nets above the leaves stay on M4 to M7 at
the top, and the tree stage estimates them with 22 ohm and 0.15 fF per micron, the figures that the
extraction gave for those nets, vias included, on the routed top. Leaf nets run on M2 and M3 at about
60 ohm per micron, which one estimate cannot hold as well, so each leaf's registers are kept within
25 um, where a leaf wire adds a few ps at most. Every clock net of both levels keeps
double spacing (the rule ``clock_spacing``), since the router tapered a rule of double width back to one
track on M4 to M7. Every clock net also gets a length bound from the half perimeter of its pins (1.15
times it for three pins or fewer, up to twice it for many) and is routed ahead of the signals, so that
a crowded channel detours signals rather than clocks (``flow/clock_routing.tcl``). The partition keeps its
tree and route on its own layers, M2 to M6.

The rule's cost in the channel is small. The routed clock nets cross a cut of the channel 2 to 22 times
on M4 and M6, and double spacing takes two more tracks for each, against 3,412 to 8,993 free tracks at a
cut.

Top clock wire stays in the central channel, which the partitions' clock pins face. Over a partition it
may run only where the top owns the tracks, on M7 or in the M6 bands, which the layout targets check on
the routed top (``clock_channel``). The clock gates stay where placement puts them, next to the enables'
logic. Moved to the middle of their registers, they cost 15 ps of setup on the enable paths of the spill
slice and raised the skew (``runs/clock_network_1_2.rst``).

Skew
~~~~

The top's skew is the spread of the clock arrival, midway between early and late, over the clock pins of
the top's own flip-flops, at SS on the extracted wires. The banks, which are clocked ahead on purpose, the
lockup latches, which take the falling edge, the clock gates and the partitions are left out. The flat run
(``flat: ... clocks.tsv``, top row) and the clock sink report (``make top-clock-sinks``, its flip-flop
skew line) both take this definition. Sign-off's ``clock_skew_ns`` figure comes from the command's own
definition, which the project does not reproduce, and is quoted as sign-off gives it. On release 1.0 the
flip-flops spread by 31.1 ps, the clock sink report gave 43.8 ps because it counted the banks and
latches as well, and sign-off read 49.2 ps.

The builder's own target of 15 ps holds within each of its trees, but the gated branches and their routes
add to it. On top run 10 of release 1.1 the flip-flops spread by 115.5 ps at SS, most of it behind the
step merge gate of partition 3, whose tree nets the router took around the crowded south-east of the
channel. With the clock routed first under its length bounds and each leaf kept within 25 um, top run 21
of release 1.2 spreads by 27.9 ps. No branch stands out there: every leaf driver's registers lie within
8.9 ps of each other, and the rest lies between leaves, up to 23.1 ps within one unit (the west return
column) and 22.3 ps within the step merge (``make top-clock-sinks``).

SRAM banks
~~~~~~~~~~

Every SRAM bank is clocked ahead of the registers that drive its address, write data and enables, at
both levels (``flow/bank_clocks.tcl``, called from each level's clock tree stage). The macro's 50 ps hold
is then met by the clock, where it used to take buffers on every input pin, and the read data leaves the
bank earlier by the same lead. The lead is derived from the bank's paths:

.. list-table:: Lead of the banks' clock
   :header-rows: 1

   * - quantity
     - value
     - source
   * - hold at every bank input
     - 50 ps and 8 ps of uncertainty
     - SRAM view (typical only) and the constraints
   * - clock to output of a scan flip-flop at FF
     - 40 to 47 ps
     - FF library, 46.6 ps on the arbiter's write enable in partition run 18
   * - lead that a direct register-to-pin path needs at FF
     - about 15 ps
     - 50 + 8 - 43
   * - lead asked for at FF
     - at least 30 ps
     - with the repair's 5 ps margin and the OCV of the bank's own branch
   * - setup room into the banks at SS in release 1.0
     - 499.8 ps or more in the partition, 152.6 ps (west) and 11.4 ps (east) at the top
     - partition run 18, top run 7; the east bank's write data ran through four hold buffers (182 ps)
   * - read data slack at SS in release 1.0
     - 74.8 to 151.7 ps in the partition, 343.2 to 390.6 ps at the top
     - the same runs
   * - largest lead allowed at SS
     - 150 ps in the partition, 100 ps at the top
     - within the setup room, once the hold buffers are gone

After the register tree is built, each bank gets a BUFx8 beside its clock pin, driven by a BUFx4 that
stands beside one of the tree's buffers and takes that buffer's input net. The tree buffers are tried
from the leaf buffer nearest the bank's pin upwards, until the lead reaches 30 ps at FF. The lead is the
clock arrival of the earliest register whose output reaches the bank's inputs, found by query, less the
arrival at the bank's pin. A feed whose lead at SS passes the limit is not taken. The tree's net takes
one more pin and no more wire, so the registers below it keep their balance, and the BUFx4 drives the
wire to the bank. Since the tree's levels lie 10 to 20 ps apart at FF, the leads come out between 30
and about 50 ps. The final timing of each level measures them again on the extracted wires
(``bank clocks:`` lines).

.. list-table:: Measured leads after routing (partition run 20, the same in run 21 of release 1.1)
   :header-rows: 1

   * - bank
     - lead at FF (ps)
     - lead at SS (ps)
   * - ``g_bank[0].u_hit``
     - 33.0
     - 54.1
   * - ``g_bank[0].u_stack``
     - 45.4
     - 73.1
   * - ``g_bank[1].u_hit``
     - 40.4
     - 65.8
   * - ``g_bank[1].u_stack``
     - 40.5
     - 69.2
   * - ``g_bank[2].u_hit``
     - 31.5
     - 53.9
   * - ``g_bank[2].u_stack``
     - 41.0
     - 66.4
   * - ``g_bank[3].u_hit``
     - 41.6
     - 73.9
   * - ``g_bank[3].u_stack``
     - 37.1
     - 59.0

In the partition no hold buffer is left on any bank input (1,947 in release 1.0, Hold buffers by
endpoint). The figures rest on the SRAMs' typical-only views and are estimates.

Once the tree stands, each scan chain segment is regrouped by clock leaf (``flow/scan_reorder.tcl``,
also in the partition), because a hop between two leaves needs hold buffers at FF and a hop within
one leaf almost never does.

Pins
----

.. list-table:: Top pins
   :header-rows: 1

   * - ports
     - edge
     - range (um)
     - layers
   * - ``vrf_*`` (535)
     - west
     - 192.89 to 279.61
     - M4, M6
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 233.25 to 239.25
     - M4, M6
   * - ``rt_*`` (580)
     - east
     - 192.89 to 279.61
     - M4, M6

Within these ranges the pins take the places of least wire length. The partition pins lie on the
partition's south edge in the order of the specification. In die coordinates the groups span:

.. list-table:: Partition pin groups
   :header-rows: 1

   * - group
     - west column (um)
     - east column (um)
   * - operand return
     - 6.1 to 44.5
     - 140.0 to 178.4
   * - operand request
     - 44.5 to 45.5
     - 178.5 to 179.4
   * - spill and fill
     - 45.6 to 65.9
     - 179.5 to 199.8
   * - clock and reset
     - 66.5 to 67.5
     - 200.4 to 201.4
   * - configuration and scan
     - 68.0 to 68.9
     - 201.9 to 202.9
   * - step out
     - 69.0 to 98.4
     - 202.9 to 232.3
   * - step in
     - 98.5 to 127.8
     - 232.4 to 261.8

East-west routing
-----------------

The top's long buses run east-west. They use M4 and M6 in the central channel, M6 over the spill banks
(whose obstructions stop at M4) and the reserved M6 bands over the partitions. Each partition keeps five
bands of three strap pitches (12.67 um of free M6 each, 34.9% of its M6 tracks), placed symmetrically so
that the mirror maps them onto themselves.

The planned demand at a cut counts the wires of each bus that cross it, with the top's logic where the
channel plan puts it: the merged east-column return (519 bits and a ready) from the east column's merge
to the west end, the operand request broadcast (12 shared bits, a valid and a credit per partition), the
step-in broadcast from the router (288 bits, valids and credits), each partition's step-out bus (288 bits,
a valid and a credit) to the router, the configuration acknowledges and the four scan chains. Spill and
fill wires stay within their column, and part of each column's return enters its merge across the cut
at the column's quarter point. The placed demand counts the signal nets of the placed top whose pins lie
on both sides of the cut.

Capacity counts the free tracks that cross the cut: M4 and M6 in the channel after the power straps, the
spill bank and their spacing, and M6 in the bands of both rows. Over the banks only 140 M4 tracks remain.
In the channel between the columns M6 is free over the whole height of both rows.

.. list-table:: Track demand against capacity at each cut
   :header-rows: 1

   * - cut x (um)
     - M4 channel
     - M6 channel
     - M6 bands, north
     - M6 bands, south
     - capacity
     - planned demand
     - placed demand
   * - 36.00, west column
     - 1,890
     - 1,297
     - 990
     - 990
     - 5,167
     - 780
     - 1,057
   * - 67.03, west bank
     - 140
     - 1,292
     - 990
     - 990
     - 3,412
     - 550
     - 762
   * - 97.92, west column
     - 1,890
     - 1,297
     - 990
     - 990
     - 5,167
     - 1,130
     - 1,130
   * - 133.92, between columns
     - 1,890
     - 1,297
     - 2,903
     - 2,903
     - 8,993
     - 1,430
     - 1,432
   * - 169.92, east column
     - 1,890
     - 1,297
     - 990
     - 990
     - 5,167
     - 1,140
     - 1,254
   * - 200.94, east bank
     - 140
     - 1,292
     - 990
     - 990
     - 3,412
     - 890
     - 898
   * - 231.84, east column
     - 1,890
     - 1,297
     - 990
     - 990
     - 5,167
     - 1,450
     - 822

The largest demand, about 1,450 wires, is 28% of the capacity at its cut and would fit in the 1,980 band
tracks of the two rows alone. Over a bank it is 26%. The channel's M4 and M6 also carry the channel
logic's own wiring and the rail vias of the power grid interrupt some M4 tracks at every M5 strap, so the
channel's figures are an upper bound. The top's global route has not been run yet.

Power grid
----------

The partition grid has M1 and M2 rails, M5 straps (0.504 um at 2.16 um over the SRAM columns, 0.12 um at
5.4 um over the logic) and M6 straps that are its supply pins. The M6 pattern is the interface between the
levels:

.. list-table:: Partition M6 pattern (partition coordinates, pin edge at y = 0)
   :header-rows: 1

   * - item
     - value
   * - pitch P
     - 4.32 um, partition height 43 P
   * - VSS straps
     - y = k P, 0.288 um wide
   * - VDD straps
     - y = (k + 1/2) P, 0.288 um wide
   * - reserved bands
     - five bands of 3 P, no strap strictly inside
   * - symmetry
     - the strap and band sets map onto themselves under y to 43 P - y

Because the pattern is symmetric and the rows lie a whole number of pitches apart, the straps of both rows
fall on one lattice in die coordinates: VDD at y = 2.97 + 4.32 k um and VSS at y = 0.81 + 4.32 k um. The
top grid is built on that lattice.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - straps
     - region
   * - M9
     - 2.0 um, each net every 8.64 um, VSS 4.32 um east of VDD
     - whole die; the supply pins
   * - M8
     - 1.0 um, each net every 4.32 um on the strap lattice
     - whole die
   * - M6
     - 0.288 um pairs every 8.64 um on the strap lattice
     - central channel
   * - M5
     - 0.12 um, each net every 5.4 um; 0.312 um every 2.16 um over the spill banks
     - central channel
   * - M1, M2
     - rails on the rows
     - central channel

Every M8 strap that lies over an M6 strap of its net, a partition's or the channel's, is joined to it by
stacked V6 and V7 cuts through M7. Full-length via arrays along such an overlap would close every M7 track
that crosses the strap, so the stacks are single cuts on M7 tracks, 44 along each partition strap. The
wide V6 cut class is not used, since its M7 landing closes five tracks. Where cuts form arrays their pitch
follows the kit's rules: 0.114 um for V8 at the M8 and M9 crossings, and 0.078 um for V6 and V7. M5 joins
the channel's M6 straps and the rails, and the spill banks' M4 supply pins join the straps of their own
macro grid. Over the partitions M7 holds only the stacks' landings, and the bands have no stack at all.

The partition abstract writes each M6 supply strap as segments about 1 um long. The IR solver feeds each
pin shape of a block at one point with an equal share of its current, so the segments spread a
partition's load along its straps, as the stacks deliver it.

Power feeds
-----------

Sign-off feeds the top at points on M9 that stand for the chip's upper grid. Each feed is a 16 um pad,
and the pads form a checkerboard of VDD and VSS, so each net has one pad per two checkerboard squares.
Each pad feeds its net at every crossing of that net's M9 and M8 straps under it (six or seven points).

At about 2.2 W/mm2 and 0.7 V the block draws 3.14 uA per um2 on each rail. A pad of a checkerboard of pitch
b delivers 3.14 uA/um2 x 2 b2. The drop over the mesh to the partitions grows in proportion to that
current, about 0.076% per mA of pad current with this mesh:

.. list-table:: Feed pitch against the top's drop (same loads, worst rail)
   :header-rows: 1

   * - checkerboard
     - pad current at 2.2 W/mm2
     - drop at the partitions
     - drop at the top's cells
   * - 53.57 x 59.06 um (5 x 8)
     - 19.9 mA
     - 1.52%
     - 1.52%
   * - 44.64 x 47.25 um (6 x 10)
     - 13.3 mA
     - 1.00%
     - 1.22%
   * - 38.26 x 39.38 um (7 x 12)
     - 9.5 mA
     - 0.72%
     - 1.06%
   * - 33.48 x 31.50 um (8 x 15)
     - 6.6 mA
     - 0.48%
     - 0.95%

The drop at the top's cells has a floor of about 0.9% from the channel rails, whatever the pitch. The mesh
may therefore take at most about 0.75% at the partitions, which limits a pad to about 10 mA and the
checkerboard to b = 40 um. The die takes 7 x 12 squares of 38.26 x 39.38 um, 42 pads on each net. The top
IR analysis writes its feed points (273 on VDD, 299 on VSS) in the form of sign-off's power sources.

IR drop at the floorplan
------------------------

The specification's 3% static drop per rail is shared as 2% for the top and 1% inside a partition. Both
levels are analysed at the floorplan with ``analyze_power_grid``, at 0.7 V (the typical corner, as
sign-off takes it), with each layer's resistance per square set in the technology: the platform's
figures for M1 to M7 and the vias (8.2 ohm for each V6 and V7 cut), and 0.40 ohm for M8 and M9, which
the platform leaves without one. Per-length values from ``set_layer_rc`` are not used, because with them
OpenROAD's solver read 21% at the top's cells, with ten times their current in the rails. The loads are
estimates:

.. list-table:: Loads
   :header-rows: 1

   * - load
     - figure
     - spread over
   * - 256x64 bank
     - 4 mW
     - its supply pins
   * - 128x64 bank
     - 3 mW
     - its supply pins
   * - 256x256 bank
     - 9 mW
     - its supply pins
   * - partition logic
     - 23.4 mW (13,580 flip-flops, 23,481 other cells)
     - the free rows, filled by area
   * - partition at the top
     - 51.4 mW (its SRAMs and its logic)
     - its M6 supply straps
   * - top logic
     - 20.5 mW (12,165 flip-flops, 14,485 other cells)
     - the placed cells, by area

The logic estimate is 1.6 uW for a clocked flip-flop with its share of the clock tree and 0.07 uW for any
other cell, at the typical corner and the core clock with data toggling once in ten cycles. The partition
comes to 2.23 W/mm2 and the die to 1.93 W/mm2.

The partition is analysed alone on the partition flow's floorplan, fed over its M6 pins:

.. list-table:: Partition IR drop (share 1%)
   :header-rows: 1

   * - rail
     - logic
     - worst 256x64 bank
     - worst 128x64 bank
   * - VDD
     - 2.24 mV, 0.32%
     - 0.95 mV, 0.14%
     - 1.40 mV, 0.20%
   * - VSS
     - 1.15 mV, 0.16%
     - 0.54 mV, 0.08%
     - 0.79 mV, 0.11%

The top is analysed on the placed top, fed at the pads, with every partition drawing its full power:

.. list-table:: Top IR drop (share 2%)
   :header-rows: 1

   * - rail
     - top cells
     - worst partition
     - worst spill bank
   * - VDD
     - 7.42 mV, 1.06%
     - 5.02 mV, 0.72% (``u_part0``)
     - 3.62 mV, 0.52%
   * - VSS
     - 7.33 mV, 1.05%
     - 4.25 mV, 0.61% (``u_part3``)
     - 3.38 mV, 0.48%

A partition's cells thus see at most 0.72% + 0.32% = 1.04% on VDD. The figures above come from the
flow's layout tool, which gives a block the worst drop over its supply pins. OpenROAD's own solver, which
sign-off runs, reads the same top within 0.05% at the top's cells (1.01% and 1.02%) and 0.45% at the
partitions, which it takes at one node each; it does not report the SRAMs and spill banks.

The top analysis refuses a partition whose load is missing or below its SRAMs' 28 mW. Without that load
the same run reads 0.12% at the partitions, a sixth of their real drop, which is why the figure must
never come from such a run.

Checks
------

The floorplan stops when the abstract's straps are not symmetric about its centre line, when VSS does not
lie half a pitch from VDD, or when the channel between the columns would exceed 12 um. After the grid is
built, every M6 strap of every partition, in both rows, must carry stacked vias of its own net, and
``check_power_grid`` must find each supply net connected with every supply pin on it. With one VDD strap
pair of the abstract moved by a quarter pitch, the strap check names the eight unjoined straps and stops.
With the channel one quarter pitch too high, the grid of a whole row has no vias and grid generation
itself stops.

Changes after release
---------------------

A functional change to a released partition is made on its routed database, not by a new layout, so that
the floorplan, the pins, the clock tree and every cell keep their places. The partition has no spare
cells, so a change adds its own cells in the free sites between the placed ones, and the base layers
change where they stand. The RTL, the bench and the flow scripts of the release stay as they are, and the
change lives as patches that make applies to copies of the sources.

The change of release 1.3 shows the steps.

#. The patched RTL is synthesized. Net names do not survive synthesis, so the gates of the change are
   planned by simulating the routed netlist and the patched netlist on the same random register states,
   inputs and SRAM outputs. Nets are found by their values, and the planned gates are simulated too, so
   that the plan stops unless every changed register gets exactly the patched next state.
#. The new cells start at the middle of the cells that drive their inputs. Every other cell is locked,
   the fill is taken out, and the new cells alone are legalized.
#. The nets of the new cells and the nets that gained or lost a pin lose their wires and are routed again,
   globally and in detail, on the routed layout. The router may move other wires to make way, and the
   sign-off's frozen table counts every net whose wire changed. Holding every other wire as special
   wiring was tried and dropped, because special wiring keeps only the default spacing from the clock
   nets, whose rule wants double: the new wires then ran beside them and raised the clock's latency by
   4 ps (``runs/eco1_1_3.rst``).
#. Setup that the change took is won back by threshold swaps of cells where they stand, only at ends
   under the release's worst slack. The fill is put back in the free sites.
#. The equivalence check proves the changed netlist against the synthesized patched RTL, and the
   configuration's frozen table proves that ports, pins, pin order, outline, clock tree and placement are
   those of the release.

The top is not changed. Its own change configuration signs off a copy of the release's top database
with the changed partition's views and stream. Its frozen table names every cell and wire of the top, but
the sign-off command will not compare a layout with an equal start, so a byte-for-byte compare of the
top's DEF and netlist with the release's stands in.
