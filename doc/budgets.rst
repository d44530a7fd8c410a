Port budgets
============

Every input of ``tsb_part`` is captured by a register next to its pin, and every output is driven by
one, so the time between a partition register and its pin is short and the rest of the period belongs
to the wire in the top. The budgets below are that wire's share, written into the partition's one
constraint set (``constraints/tsb_part.sdc``) as input and output delays. They count from the mean
clock arrival at the partition's registers (``at_mean_arrival``), so they hold before and after the
clock tree. Which side fixes hold across the boundary is given under Hold across the boundary below.

First budget set
----------------

The first set is derived from the partition floorplan. For each port the wire runs from its pin to
the top register that launches or captures it, and the longest such wire over the four places of the
partition sets the budget of its interface.

The die plan (Floorplan, Outline) places the partitions with 5.04 um margins, a 10.08 um channel
between the columns and a central channel of 90.72 um (21 M6 pitches) between the rows. The north row
is in R0 and the south row mirrored about the x axis, so a pin keeps its x in both rows and lies half
the central channel, 45.36 um, from the middle of that channel in both. The top registers are taken at the middle of the
central channel, at the x positions that the plan's order of the channel gives:

.. list-table:: Top registers of each interface
   :header-rows: 1

   * - interface
     - top unit
     - x of its registers
   * - operand return
     - return merge of the column
     - middle of the column's operand return pins
   * - operand request
     - operand request registers
     - west end of the die (5.04 um)
   * - spill and fill
     - spill slice of the column
     - middle of the column
   * - reset
     - second reset register
     - middle of the die
   * - configuration, step out, step in
     - configuration decoder, step router
     - east end of the die (5.04 um from the edge)
   * - scan
     - the neighbouring partition of the chain
     - that partition's scan pin, across the column channel and the central channel

The wire length is the distance in x plus the distance in y. Its delay is that of a repeated wire at
the slow corner with the 5% late derate, as ``scripts/wire_delay.tcl`` measures it on a chain of
BUFx4f repeaters with the kit's wire values: 1.01 ps/um at the best spacing of 100 to 120 um. An input
budget adds 85 ps for the launching register's clock to output and its first stage, and an output
budget adds 40 ps for the capturing register's setup at the end of a repeated wire. Budgets are
rounded up to 5 ps.

.. list-table:: First budget set (functional mode)
   :header-rows: 1

   * - interface
     - direction
     - pins
     - longest wire (um)
     - worst column
     - budget (ps)
   * - operand return
     - input
     - 1
     - 64.5
     - west
     - 155
   * - operand return
     - output
     - 519
     - 64.5
     - east
     - 110
   * - operand request
     - input
     - 13
     - 219.7
     - east
     - 310
   * - operand request
     - output
     - 1
     - 219.8
     - east
     - 265
   * - spill and fill
     - input
     - 138
     - 56.5
     - west
     - 145
   * - spill and fill
     - output
     - 138
     - 66.7
     - west
     - 110
   * - reset
     - input
     - 1
     - 112.8
     - east
     - 200
   * - configuration and scan
     - input
     - 5
     - 240.0
     - west
     - 330
   * - configuration and scan
     - output
     - 5
     - 240.1
     - west
     - 285
   * - step out
     - input
     - 1
     - 209.8
     - west
     - 300
   * - step out
     - output
     - 289
     - 239.1
     - west
     - 285
   * - step in
     - input
     - 289
     - 209.7
     - west
     - 300
   * - step in
     - output
     - 1
     - 180.3
     - west
     - 225

The set was derived from the floorplan of 123.84 x 185.76 um by ``make part-budgets``. The
clock skew between the top's registers and the partition's is not in it, since neither tree exists
yet. In scan shift (``constraints/tsb_part_shift.sdc``) every port takes the top's shift budget of
3 ns, which the 10 ns shift period leaves ample.

Second budget set
-----------------

The second set follows from the first flat run with extracted parasitics (top run 3 with partition
run 14, functional mode at the slow corner). The worst path through each partition pin in each of the
four places is split at the pin. The partition side is the slack that the partition's constraints leave
with the first budget, counted from the mean clock arrival at that copy's registers. The top side is
the rest of the path's slack. Each interface keeps one budget, moved by half of its worst partition
side less its worst top side over all its pins and places and rounded to 5 ps, so that both sides keep
the same margin. ``scripts/flat_report.py`` writes the set.

.. list-table:: Second budget set (ps)
   :header-rows: 1

   * - interface
     - direction
     - first
     - worst partition side
     - worst top side
     - second
     - margin each side
   * - reset
     - input
     - 200
     - +584.3
     - -370.0
     - 675
     - +105.0
   * - configuration and scan
     - output
     - 285
     - +262.5
     - -134.4
     - 485
     - +62.5
   * - operand request
     - input
     - 310
     - +372.7
     - -320.2
     - 655
     - +24.8
   * - operand request
     - output
     - 265
     - +325.5
     - -57.6
     - 455
     - +132.4
   * - operand return
     - input
     - 155
     - +501.6
     - -112.0
     - 460
     - +193.0
   * - operand return
     - output
     - 110
     - +452.8
     - -401.0
     - 535
     - +24.0
   * - spill and fill
     - input
     - 145
     - +441.1
     - -393.2
     - 560
     - +21.8
   * - spill and fill
     - output
     - 110
     - +345.5
     - -234.5
     - 400
     - +55.5
   * - step in
     - input
     - 300
     - +276.5
     - -316.6
     - 595
     - -21.6
   * - step in
     - output
     - 225
     - +356.4
     - -32.8
     - 420
     - +161.4
   * - step out
     - input
     - 300
     - +373.5
     - -120.7
     - 545
     - +124.3
   * - step out
     - output
     - 285
     - +181.5
     - -153.3
     - 450
     - +11.7

Scan inputs keep 330 ps and shift mode keeps 3 ns. The scan outputs keep the first set's 285 ps as
well. In functional mode each follows a lockup latch that opens on the falling edge, which leaves them
about 300 ps of the cycle, and they are read only in shift mode. Every top side is negative, because the
first set gave the top's wires far less than the top's repeaters, hold buffers and merge logic take, while
every partition register sits next to its pin.

The step-in inputs could not be balanced with one budget: their worst partition side
(``u_part3/step_in_beat[22]``) and worst top side (``u_part0/step_in_beat[60]``) lie on different pins.
The top side was the cause. On top run 4 the path from the router's ``step_in_beat[60]`` register to
``u_part0`` took 558 ps from the register's clock pin, in seven stages of BUFx2 and BUFx3 cells that the
repair had sized for slew alone, because the partition's view gave that pin 142 ps of slack. The top's
flow therefore closes its side of every port against the budget, as described below, and the set holds
with one budget per interface.

Set in force
------------

The second set is written into ``constraints/tsb_part.sdc`` and into the partition's sign-off limits. The
partition is closed against it alone. The top's flow closes against it through a budget view of the
partition (``flow/part/budget_view.py``): the slow view with every input's setup check and every output's
clock to output moved so that the entry for the sharpest slews and the smallest load is what the budget
leaves. An input must reach its pin the budget after the mean clock arrival at that copy's registers, and
an output leaves its pin the period, less 30 ps of uncertainty and its budget, after that arrival. Hold
checks, the clock tree arcs and the scan ports keep the values of the partition's own view. Sign-off and
flat timing read the partition's own views, so they judge the composed paths, in which both sides keep
their margins.

Hold across the boundary
------------------------

The top fixes the hold of every path across the boundary, in both directions, against the hold checks of
the partition's timing view at the fast corner. The partition pads only its own paths, against this
contract:

* Its inputs take a minimum delay of 20 ps after the mean clock arrival at its registers. At SS the top's
  registers are clocked within 10 ps of the partitions' at the clock tree stage (Floorplan, Clock tree),
  and its fastest boundary path, a register's clock to output at FF and one repeater, takes more than
  35 ps. After routing, ``u_part1``'s registers lag the top's by up to 30 ps at FF, which the comment in
  the constraints does not count, so there the 20 ps rest on the top's hold repair against the
  partition's view. The flat run of release 1.1 confirms them: the worst hold through a partition input
  is +26.3 ps (``step_in`` into ``u_part1``, +44.3 ps in release 1.0), the worse of SS and FF.
* Its outputs take a minimum delay of 0 ps, which every register's clock to output meets.

In shift mode every port takes 0 ps. The scan links between partitions leave each lockup latch half a
cycle before the next partition's first flip-flop takes the bit, so they meet hold at either level.

Slack under the set in force
----------------------------

Release 1.1 was rebuilt on the second set from an empty folder (partition run 21, top run 10, commit
97189db) and timed flat with extracted parasitics in the four contexts (Flat timing of the release
layouts). Each port's worst setup and hold slack in each of ``u_part0`` to ``u_part3`` stands in
``runs/flat_ports.tsv``, written by ``scripts/flat_report.py``. The table gives each interface's worst
over its pins, with the worst partition side and top side against the budget over all its pins and the
four contexts. Both sides of every interface keep a margin under the one budget. The figures rest on the
SRAMs' typical views and are estimates.

.. list-table:: Worst slack through the partition pins, functional mode, flat run of release 1.1 (ps)
   :header-rows: 1

   * - interface
     - direction
     - budget
     - setup, u_part0 to u_part3
     - hold, u_part0 to u_part3
     - partition side
     - top side
   * - reset
     - input
     - 675
     - 203.2, 248.5, 300.2, 309.2
     - 229.3, 185.7, 179.8, 174.4
     - +49.6
     - +153.0
   * - configuration
     - output
     - 485
     - 278.2, 448.8, 449.0, 510.8
     - 187.4, 122.0, 113.8, 89.3
     - +128.7
     - +126.5
   * - operand request
     - input
     - 655
     - 251.2, 177.8, 356.9, 219.7
     - 134.0, 86.0, 90.4, 71.2
     - +23.4
     - +133.5
   * - operand request
     - output
     - 455
     - 455.0, 397.5, 517.2, 459.8
     - 123.9, 156.4, 84.0, 109.7
     - +167.2
     - +217.9
   * - operand return
     - input
     - 460
     - 382.6, 422.0, 506.4, 408.9
     - 128.4, 94.2, 79.7, 109.0
     - +187.5
     - +195.1
   * - operand return
     - output
     - 535
     - 185.5, 185.3, 224.5, 227.6
     - 23.7, 37.4, 13.8, 29.4
     - +102.8
     - +63.6
   * - spill and fill
     - input
     - 560
     - 228.0, 333.3, 315.7, 337.3
     - 87.5, 64.0, 79.9, 72.2
     - +81.6
     - +117.5
   * - spill and fill
     - output
     - 400
     - 253.3, 268.2, 260.0, 274.6
     - 63.9, 98.8, 66.1, 84.1
     - +111.6
     - +85.5
   * - step in
     - input
     - 595
     - 217.6, 411.4, 210.9, 388.6
     - 128.6, 26.3, 114.2, 49.0
     - +48.5
     - +95.8
   * - step in
     - output
     - 420
     - 430.9, 505.2, 409.7, 541.8
     - 129.6, 104.0, 131.0, 81.7
     - +224.0
     - +171.8
   * - step out
     - input
     - 545
     - 409.3, 415.8, 396.3, 387.5
     - 121.5, 99.3, 120.9, 122.2
     - +112.1
     - +275.4
   * - step out
     - output
     - 450
     - 224.3, 205.5, 227.3, 255.5
     - 59.2, 37.4, 55.5, 8.8
     - +80.4
     - +70.0

The tightest partition side is now the operand request input, at +23.4 ps on ``opr_req_tag[2]`` of
``u_part1``, against +40.6 ps on the valid bit into ``u_part0`` in release 1.0 (partition run 18, top
run 7). The tightest top side is still the operand return output, at +63.6 ps on the valid bit of
``u_part1`` into its column's merge, against +50.2 ps on the valid bit of ``u_part0`` in release 1.0. The
step-in inputs, which missed by 21.6 ps on each side under one budget on the first flat run, keep +48.5 ps
on the partition side (``u_part1/step_in_beat[257]``) and +95.8 ps on the top side
(``u_part0/step_in_beat[44]``), against +43.4 and +101.5 ps in release 1.0.

Hold through the pins is tightest on the step-out outputs of ``u_part3`` (+8.8 ps, 1.0: +50.4 ps), on
the operand return outputs of ``u_part2`` (+13.8 ps, 1.0: +26.2 ps) and on the step-in inputs of
``u_part1`` (+26.3 ps, 1.0: +44.3 ps). The scan ports have no timed path in functional mode and keep
their 3 ns in shift mode, where the top's worst shift path has +1,574.5 ps (1.0: +1,587.7 ps).
