Clock schedule of the banks and the balance between the levels
===============================================================

Release 1.0 paid the SRAMs' 50 ps hold with buffers on every address, write data and enable pin, and
balanced the partitions against the top's registers at SS alone. Hold buffers by endpoint (release 1.0
column) put 1,947 of the partition's 3,755 hold buffers and 1,638 of the top's 6,486 in front of SRAM
pins, nearly all on write data, and 3,093 of the top's on paths out of the partitions.

Runs
----

Partition run 19 clocked the banks ahead of the registers around them, with the lead taken over the mean
of the launching registers and each bank's buffer beside the bank, fed from a tree net higher up. Its
leads after routing were 37.6 to 53.1 ps at FF and 67.7 to 92.9 ps at SS, and no hold buffer was left on a
bank pin. The review of the schedule (Design review, Review of the SRAM clock schedule) then showed three
faults on it: the top balanced against the view's clock tree arcs, which now reach the early banks; the
bank buffers' wires loaded one upper tree net, whose 2,727 registers arrived 13 ps late; and the lead over
the mean hid a spill bank's lead of only 26.1 ps over its earliest register.

Partition run 20 and top run 9 carry the fixes. Each bank's buffer beside its pin is driven by a second
buffer that stands beside a tree buffer, the lead counts from the earliest launching register, and the
partition writes its registers' mean insertion delay (276.3 ps at SS, 171.4 ps at FF) beside its views.
Top run 9 also feeds its register tree from the trunk's middle (Floorplan, Clock tree) and repairs hold on
the routed extraction instead of the global routes. Top run 8 in between had the bank lead and the
release 1.0 trunk and views.

Two layouts in between were stopped at the clock tree stage: one with each bank buffer beside the driver of
its feed net, which left a bank 53 ps late where the driver stood far from it, and one with the top's
trunk repeated every 30 um, which added 60 ps of cells to the trunk and left the offset at FF as it was.

Hold on the global routes
-------------------------

The top's hold repair at FF on the global routes of top run 7 read one net of the step merge's gated
branches (``clknet_2_1__f__18571_``) at 84 ps, and inserted 5,314 hold buffers, most on paths out of the
partitions. After routing the same paths kept 78 to 97 ps of hold slack with their buffers. From run 8 the
top repairs hold only at the clock tree stage, on the placement, and after routing, on the extraction that
sign-off makes. On top run 8 that routed repair at FF found 169 endpoints short by up to 73 ps, 155 of
them step merge slots of partition 3: the gated net above them is routed around the east channel over the
partitions and runs 122.8 ps at FF. Top run 9's routed repair found endpoints short by up to 57.0 ps,
which were not broken down.

Balance between the levels
--------------------------

.. list-table:: Partitions' registers against the top's mean (ps)
   :header-rows: 1

   * - run
     - corner
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - top run 7, routed
     - SS
     - -1.2
     - +4.7
     - -8.7
     - -2.1
   * - top run 7, routed
     - FF
     - +17.2
     - +23.2
     - +10.9
     - +17.3
   * - top run 9, clock tree stage
     - SS
     - -1.9
     - +8.1
     - -9.6
     - +0.3
   * - top run 9, clock tree stage
     - FF
     - -0.6
     - +8.4
     - -7.1
     - +1.9
   * - top run 9, routed
     - SS
     - -2.1
     - +25.6
     - -9.7
     - +5.8
   * - top run 9, routed
     - FF
     - +6.1
     - +30.4
     - -0.5
     - +13.3

At the clock tree stage every partition meets the top within 10 ps at both corners. After routing,
``u_part1``'s clock pin arrives 20 to 35 ps after the others': the wire from the east tap to its pin
buffer takes 62.0 ps at SS with the buffer, against 35.5 to 42.0 ps at the other three pins, which the
router detours in the crowded east half of the channel. The routed balance stage mends only the mean.
The figures of top run 9 come from the flow's own timing, on the extraction that sign-off makes, with the
partition's views of run 20. Top run 10, the release 1.1 run on commit 97189db, gives the same routed figures
as run 9 to the tenth of a picosecond. At the end of its clock tree stage the balance report reads -1.0,
+9.6, -9.5 and +1.0 ps at SS and +0.1, +9.6, -7.1 and +2.4 ps at FF, all within 10 ps. Its sign-off gives +37.2 ps of setup and
+9.0 ps of hold at the top, and 1,788 hold buffers on the paths out of the partitions, against 3,093 in
release 1.0 (Hold buffers by endpoint).
