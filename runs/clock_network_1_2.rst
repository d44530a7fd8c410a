Clock network, repeaters and margins for release 1.2
====================================================

Release 1.1 (partition run 21, top run 10) left the top's flip-flops spread by 115.5 ps at SS, with
``u_part1``'s registers 25.6 ps late at SS and 30.4 ps at FF after routing, 7,764 repair buffers at the
top and the partition's setup at +20.9 ps. The runs below led to the flow of release 1.2. The top runs
11 to 17 took the views of partition run 21, ran at four threads and are judged on the flow's own
reports; partition runs 22 to 26 started from run 21's placement. Sign-off figures are marked as such.

Top clock routing
-----------------

Routed clock nets of top run 10 were measured against the half perimeter of their pins
(``clock_nets`` scratch query on ``route.odb``). The root net of the step merge gate behind partition 3
held 302.9 um of wire for 119.1 um, its second level 136.9 um for 62.6 um, and the east tap's net 176.5 um
for 128.4 um. Two pin drivers of the east column had been legalized 20 and 42 um away from their pins in
the crowded channel, so the tap net ran around them.

Every clock net now gets a length bound from its pins and is routed ahead of the signals, and the nets
above the leaves keep to M4 to M7 (``flow/clock_routing.tcl``). The trunk's buffers stand on free sites at
their planned places and are held there, so the logic makes way for them (``flow/top/cts.tcl``).

.. list-table:: Top runs of the clock network (flow figures at SS unless marked)
   :header-rows: 1

   * - run
     - change
     - partitions against the top, routed, SS / FF (ps)
     - flip-flop skew (ps)
     - final setup / FF hold (ps)
   * - 10 (1.1)
     - none
     - -2.1, +25.6, -9.7, +5.8 / +6.1, +30.4, -0.5, +13.3
     - 115.5
     - +36.4 / +8.7
   * - 11
     - rule of double width and spacing on M4 to M7, length bounds, tree estimated at half of one track's
       resistance
     - +3.9, +23.7, -2.3, +10.0 / not read
     - not read
     - +9.0 / not read
   * - 12
     - 11 with each clock gate moved to the middle of its registers
     - +11.1, +40.2, +29.6, +18.7 (before the routed balance)
     - not read
     - +13.0 / not read
   * - 13
     - double spacing only, tree estimated with the extracted figures, trunk held on its sites, gates moved
     - +20.2, +8.2, +20.7, +7.6 / not read
     - 35.9
     - +19.7 / +9.3
   * - 14
     - 13 without moving the gates
     - -1.6, -6.8, -1.5, -7.7 / +5.8, +1.1, +6.5, +0.8
     - 24.1
     - +35.0 / +8.4
   * - 15
     - 14 with the trunk's cells sized at the tree stage and after routing
     - -11.4, -5.1, -8.8, -5.1 / +4.1, +5.5, +6.2, +4.8
     - not read
     - +32.7 / +8.1

Top run 11 showed that the router tapered the double-width rule back to one track on nearly every
segment of the upper nets (``TAPER`` in the routed DEF), so the rule is double spacing alone. That rule
holds on 33.7 mm of the 35.6 mm of clock wire in run 15, and the router tapers the rest.
The extraction of its upper clock nets gave 22.5 ohm and 0.161 fF per micron with their vias (run 10:
21.5 and 0.145), near the M5 figure that the tree used before, while the tree had been built for a
third of that resistance. The tree is now estimated with 22 ohm and 0.15 fF per micron.

Moving each gate to the middle of its registers (runs 12 and 13) cost 15 ps of setup on the gates' enable
paths (the spill slice's slot gates, whose clock arrives 311 ps into the cycle, +19.7 ps) and raised the
skew from 24.1 to 35.9 ps, so the gates stay where placement puts them. With clock-first routing the step
merge gate behind partition 3 arrives within 0.2 ps of the top's mean (run 10: +54.4 ps), and its 288
registers spread by 10.4 ps.

From the tree stage to routing the partitions moved against the top's registers by -7 ps in run 14 and
by +14 ps in run 15, so the routed balance is measured and mended after routing at both corners
(``flow/top/balance.tcl``). Where a partition misses 10 ps at either corner, the taps, pin drivers and
delay cells are resized on the extracted wires. In run 15 that took the worst offset from 14.6 to
11.4 ps. The worst offset over both corners cannot fall much further by sizing, since the delay cells
move SS about twice as far as FF.

Track cost of the rule: on top run 13 the routed clock nets cross the channel's cuts 2 to 22 times on M4
and M6 (``clock_cuts`` scratch count on the route DEF), so double spacing takes 4 to 44 of the 3,412 to
8,993 free tracks at a cut, under 1%.

Integration
-----------

Partition run 27 and top runs 18 to 20 took every change together at eight threads, partition run 27 on
the settings of run 26 and the top on the views of run 27.

.. list-table:: Integration runs of the top (flow figures at SS unless marked)
   :header-rows: 1

   * - run
     - change
     - partitions against the top, SS / FF (ps)
     - flip-flop skew at SS (ps)
     - worst clock pin slew at TT (ps)
     - final setup / FF hold (ps)
   * - 18
     - runs 15 and 17 together
     - -11.4, -5.1, -8.8, -5.1 / +6.9, +6.6, +5.9, +6.8
     - 59.9
     - 83.5, sign-off
     - +31.5 / +5.7
   * - 19
     - 18 with the FF hold repair in a session that also holds SS
     - as run 18
     - 59.9
     - 83.5
     - +53.2 / +9.6
   * - 20
     - 19 with every leaf of the tree within 25 um
     - -5.1, -2.2, -5.0, -2.9 / +6.8, +5.0, +7.5, +5.0
     - 27.9
     - 49.9
     - +44.3 / +12.4

Sign-off's slack and electrical checks passed on run 18, but its clock check failed: 39 register clock
pins of the west return column were over the 60 ps slew limit at TT, at most 83.5 ps, all on one leaf
net that routed 227.6 um, mostly over a partition on M7. The placement that reads the partition view
spreads those registers wider, and the builder filled the leaf cluster to its default span, while leaf
wire on M2 and M3 extracts at about 60 ohm per micron with its vias, near three times the estimate of
the upper nets. Run 20 holds each leaf cluster to 25 um. The TT slews of runs 19 and 20 come from a
timing session in OpenSTA with the kit's TT Liberty and the run's extraction, which gave sign-off's
83.5 ps on run 18.

In run 18 the fast corner's hold repair, in a session of that corner alone, put hold buffers on paths
that are the slowest at SS, and the setup repair after it recovered only part (+31.5 ps). Run 19 loads
both corners in that session, each scene with its own partition view, and keeps the repair 25 ps clear
of setup, which gave +53.2 ps.

Repair buffers at the top
-------------------------

.. list-table:: Top runs of the repair settings (on the clock flow of release 1.1)
   :header-rows: 1

   * - run
     - change
     - repair cells
     - hold buffers
     - final setup / hold at SS (ps)
   * - 10 (1.1)
     - none
     - 7,764
     - 3,916
     - +36.4 / +29.2
   * - 16
     - crosstalk cures off, repeater plan before the placement repair
     - 6,095 and 66 repeaters
     - 3,897
     - +33.4 / +40.0
   * - 17
     - 16 with the partition's timing view read at placement and scan, timing weights on a fifth of the nets
     - 5,792, no repeater left
     - 2,717
     - +30.1 / +35.8

Turning off the crosstalk cures took the design repair on global routes from 2,379 to about 600 cells. The
top's placement had read no timing view of the partition, so it saw neither the partition pins' limits
nor the paths through them (``u_part0/step_in_beat[45]`` left placement at 95 fF and 1,307 ps of slew).
With the view read, the first timing after the clock tree improved from -468 to -131 ps and the setup
repair there from 3,695 to 1,328 cells. The repeater plan then finds nearly no bus left to cut, because
placement has sized the drivers. Of run 17's 5,792 repair cells, 3,496 come from placement, 342 from the
scan enable tree, 1,328 from the clock tree stage and 626 from global routing. The plan's 1,550 to 2,300
is not reached.

Partition setup
---------------

The setup of release 1.1 was set by ``rst_n`` through three hold buffers. In shift mode every input is
timed from the register nearest the mean clock arrival, which takes the early derate while the capture
register takes the late one, so each capture register at a port needs about 31 ps of hold delay at FF.
The reset register's leaf itself is only 2.5 ps after the mean. The fix clocks the port registers whose
inputs have least setup room, and the latches and registers behind tight outputs, from a buffer one or
more tree levels up (``hang_port_registers`` in ``flow/bank_clocks.tcl``), by 8 to 15 ps at FF and at most
30 ps at SS.

.. list-table:: Partition runs (flow figures, sign-off where marked)
   :header-rows: 1

   * - run
     - change
     - setup at SS (ps)
     - hold at FF, func / shift (ps)
     - cells
   * - 21 (1.1)
     - none
     - +14.3, sign-off +20.9
     - +8.4 / +8.4
     - 43,409
   * - 22
     - port registers clocked ahead (44 registers on 7 feeds)
     - +29.2, sign-off +41.6
     - +9.3 / +8.9, sign-off +9.3 / +8.5
     - 43,252
   * - 23
     - 22 with the clock rule, the tree and the upper nets on M4 and M5
     - +23.3
     - +2.5 / +2.5
     - not read
   * - 24
     - 22 with the clock rule on the partition's layers M2 to M6
     - +29.7
     - +6.6 / +5.0
     - not read
   * - 25
     - 24 with the ECO's hold repair up to a floor of 9 ps
     - +13.7
     - +12.7 / +10.7
     - not read
   * - 26
     - 25 with the hold repair kept 28 ps clear of setup
     - +29.7
     - +12.7 / +10.3
     - 43,696

On run 22 sign-off failed its port buffer check on ``step_in_beat[61]``, which no longer needed a hold
buffer and so reached its register with none. The ECO stage now puts a buffer at every input that
reaches its registers without one (four in run 26). The flow's own worst setup from run 22 on is the
scan-out path through a lockup latch, which sign-off reads at +70.9 ps.

Run 23 estimated the tree on M4 and M5, which brought the tree stage within 1 ps of the routed mean
(296.4 against 297.2 ps at SS, against 311.5 and 297.6 ps with the M5 estimate), but a different tree
took a different set of port registers ahead and lost hold. Three more runs of that kind with other
port register settings lost hold or setup as well. The partition's tree is therefore still estimated
with M5, 14 ps over the routed mean at SS. Run 25's hold repair put a second buffer on ``rst_n``, which
run 26 prevents by keeping the repair 28 ps clear of setup.

Not run or not read
-------------------

Runs 11 to 17, 19, 20 and 23 to 25 had no sign-off run; run 26 had sign-off's slack and electrical
checks alone (setup +34.3 ps, hold +10.8 ps), and run 18 its slack, electrical and clock checks. The FF figures of runs 11 and 12 and the skew of runs 11,
12 and 15 were not read. The SLVT cells of the partition fell from 1,910 in run 21 to 1,511 in run 22,
which was not traced to its paths.
