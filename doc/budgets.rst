Port budgets
============

Every input of ``tsb_part`` is captured by a register next to its pin, and every output is driven by
one, so the time between a partition register and its pin is short and the rest of the period belongs
to the wire in the top. The budgets below are that wire's share, written into the partition's one
constraint set (``constraints/tsb_part.sdc``) as input and output delays. They count from the mean
clock arrival at the partition's registers (``at_mean_arrival``), so they hold before and after the
clock tree. The hold side is left at 0 ps, which makes the partition hold its own inputs and outputs
whatever the top's wires give.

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

Scan inputs keep 330 ps, the hold side stays at 0 ps, and shift mode keeps 3 ns. Every top side is
negative, because the first set gave the top's wires far less than the top's repeaters, hold buffers
and merge logic take, while every partition register sits next to its pin. The step-in inputs cannot
be balanced with one budget: their worst partition side (``u_part3/step_in_beat[22]``) and worst top
side (``u_part0/step_in_beat[60]``) lie on different pins, whose own flat slack is at least +97 ps.

The second set is not yet written into ``constraints/tsb_part.sdc``. The routed partition of run 15
and top run 4 were closed against the first set, and flat timing of those layouts closes in every
place (``runs/flat_timing_first.rst``). Writing the second set in means a new partition layout and
top run, and the step-in group needs a budget per bit or a margin taken from the top side.
