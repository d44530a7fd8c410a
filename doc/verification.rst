Verification
============

The testbench ``tsb_tb`` drives ``tsb_top`` at its pins and compares every response beat and every operand return with a transaction-level reference model written from the interface specification. It reaches nothing inside the design, so the same bench runs on the RTL and on netlists, and the four partitions are tested where they stand in the top (``dut.u_part0`` to ``dut.u_part3``).

.. list-table:: Files
   :header-rows: 1

   * - file
     - contents
   * - ``tb/tsb_ref.sv``
     - package ``tsb_ref_pkg``: the reference model (class ``tsb_ref``) and the IEEE 754 compare
   * - ``tb/tsb_tb_pkg.sv``
     - package ``tsb_tb_pkg``: random source, beat builder and the random traffic mix (class ``tsb_stimulus``)
   * - ``tb/tsb_tb.sv``
     - module ``tsb_tb``: clock, reset, drivers, checker and the runs

Each run is selected by ``+test=NAME`` and seeded by ``+seed=N`` (default 1). The clock period is taken from ``+period_ns``. The stimulus draws from the bench's own generator, so a run repeats exactly from its seed whatever the simulator's random state.

Reference model
---------------

The model holds what the interface specification defines at the ports: the ``CTRL`` and ``TMAX`` registers, every thread's stack and overflow group, its truncated mark and its closest-hit record. It is updated once for every beat taken on ``rt_step_in``, in the order taken. That order decides every effect the specification names: a register write applies to all later beats in every partition, beats for one partition are answered in order, and hit groups commit in arrival order. For a step, hit or init beat the model returns the expected response beat. A configuration beat returns none.

Each thread's record is kept as a list of versions. An init adds a version, and so does a hit group for each lane that wins. A version is retired once the last response of the beat or group that made it has left ``rt_step_out``. An operand read accepts, for each of its 16 lanes, the value of the last version retired before the read was taken, or of any later version that exists when the data returns. A record that has had no init since reset is undefined. Its lanes are not checked in operand returns, and a hit on it leaves the lane's status A bit and t word unchecked.

The model checks itself at the start of every run against answers worked out by hand from the specification: thirteen pushes and the pops through the fill and past empty, a drop with spilling disabled while the overflow group is full, the t compare on ties, zeros of both signs, NaN, denormals and infinities, and one hit group.

Checks
------

.. list-table::
   :header-rows: 1

   * - interface
     - check
   * - ``rt_step_out``
     - The response is taken from the queue of the partition in its ``part`` field. Its ``kind``, ``part``, ``warp``, ``group``, ``field`` and ``seq`` must echo the request, status A and B and all eight lane words must equal the model's. A response with no beat in flight is a mismatch.
   * - ``vrf_opr_rsp``
     - The tag must belong to a read in flight, and returns of one partition must come in request order. Each lane is checked by the version rule above. Tags are unique among the reads in flight.
   * - reset
     - In every cycle after an edge that samples ``rst_n`` low both ready outputs must be low, and from the third cycle both valid outputs must be low. Both ready outputs must be high by the fourth cycle after the first edge that samples ``rst_n`` high. Beats and reads in flight are dropped from the model, so a later response to one of them is a mismatch.
   * - idle
     - At the end of every run, with nothing offered for ten cycles, both ready outputs must be high.
   * - progress
     - A run fails when work is in flight and nothing returns for 3,000 cycles, and when it runs past 40,000 cycles (``+max_cycles`` changes the limit).

Outputs are judged only after the first edge that samples reset, because a netlist starts from a random state. A run prints a ``MISMATCH`` line for each of its first 20 differences and stops after 50. It ends with ``BENCH FAIL`` and the first eight differences, or with ``BENCH PASS``.

Traffic
-------

The random mix sends warp steps of four beats (one for each lane group) to one partition, picked at random for every warp step. Each warp drifts between growing stacks (push on 70% of lanes, pop on 20%) and shrinking ones (push on 20%, pop on 75%). The model's depths and overflow groups decide when it turns, so the stacks reach spills, truncation, fills and pops on empty stacks, with different depths in every lane. One beat in five is coherent (all lanes alike). A quarter of the plans are hit groups, whose t values lie just above or below the committed t, are equal to it one time in ten, and take a special value (zero of either sign, NaN, infinity, denormal, negative) one time in 25. One plan in a hundred is an init of a whole warp. Every 30 to 60 plans one is a configuration beat: a ``TMAX`` write, a ``CTRL`` write with bit 0 set and random other bits, or a write to an unknown address. Step and init beats carry a random ``field``, which the response must echo. Operand reads go to a random partition, warp, half and field.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it covers
     - design review
     - figures besides ``cycles``
   * - ``+test=workload``
     - Init of every thread, then 8,000 measured cycles of the random mix with a step beat offered in every cycle, an operand read on every second cycle and ``rt_step_out_ready`` always high. A read of every record follows. This run gives the activity for power, between the two time figures.
     - first review, findings 3 and 12
     - ``step_in_per_kcycle``, ``step_out_per_kcycle``, ``operand_per_kcycle``, ``measure_start_ns``, ``measure_end_ns``
   * - ``+test=latency``
     - 160 operand reads, one at a time with gaps of 0 to 3 cycles, after inits and hit groups, with no step traffic. A read longer than 10 cycles fails the run. Because nothing else uses the banks, every read must also take exactly the eight cycles of the operand pipeline in the specification (Operand latency), and a read of any other length fails the run.
     - the operand latency limit, and the correction on the arbiter to SRAM path
     - ``operand_latency_cycles`` (the largest)
   * - ``+test=single_owner``
     - The workload with partition 0 as the only owner, 3,000 measured cycles.
     - first review, finding 12
     - ``single_owner_step_in_per_kcycle``, ``single_owner_step_out_per_kcycle``, ``single_owner_operand_per_kcycle``
   * - ``+test=reset``
     - Four resets of 1, 3, 6 and 2 cycles in mid-traffic with random ``rt_step_out_ready``, each after one lane group was pushed past eight entries. Through each reset a step beat and a read are offered, so they are taken in the first cycle that ready is high. The step pops every lane of the deepest lane group and pushes, and two more pops follow: they must find the stack empty and the overflow group free. Inits of every thread and the random mix follow.
     - the correction on ready outputs in reset, and the reset rules
     - none
   * - ``+test=backpressure``
     - The spill storm of ``+test=stacks`` on another warp, with ``rt_step_out_ready`` high in 55% of cycles. Then 5,000 cycles of the random mix on one warp per partition, step beats offered in 75% of cycles, operand reads in bursts of 4 to 16 cycles with gaps of 8 to 60, ``rt_step_out_ready`` high in 55% of cycles and held low for 40 to 300 cycles about once in a hundred.
     - second review, finding 5
     - none
   * - ``+test=collisions``
     - Four hit groups back to back on one lane pair with reads of the same warp between them (10.0 committed, then 5.0 wins on the even lane and 20.0 loses on the odd one, then 7.0 loses and 9.0 wins, then a tie). Beats back to back on one lane group that push onto an odd entry (half-word write), pop it, pop the entry below, push onto the even entry (whole-word write) and push and pop again, with partner lanes out of step, also after the rotation that a spill causes, and with step beats offered in every cycle, in 60% and in 30% of cycles. Writes held in the deferred-write buffers in partitions 1 and 2: two lane groups pop and push every lane in every other beat, which keeps the stack banks busy with reads, while the other two lane groups push twice and pop twice onto one word, so whole-word and half-word writes merge in every buffer entry before they are written back. Every entry is popped at the end. The t compare on ties, zeros of both signs, NaN, denormals and infinities, committed NaN, -0 and +0 from ``TMAX``, and inits between hit groups on the same lanes. Then 3,000 cycles of the random mix on two lane groups with reads of their warp in every cycle.
     - first review, finding 2, and second review, finding 1
     - none
   * - ``+test=stacks``
     - Thirteen pushes and eleven pops on one lane group in partitions 0 and 2, so a pop follows at once the pop that empties a stack whose overflow group is full. Diverged depths of 6 to 13 pushes. A warp at eight entries in every partition spills on all lanes at once, and one lane group then pops into its fill at once, with ``rt_step_out_ready`` high in half the cycles. In every partition each even lane spills in the beat in which its odd partner pops into a fill, and then the other way round, so a fill request follows the spill of the other thread of its spill-bank row on the channel. ``CTRL`` bit 0 cleared with and without a full overflow group. The spill storm: in every partition and lane group, lane pairs either push in every beat, so they spill every fourth beat, or alternate between a spill and a fill, for 30 rounds, and every entry is then popped. Both spill slices are then busy enough that in some runs a spill merges into the pending write of its row. Then 3,000 cycles of deep random traffic with ``CTRL`` bit 0 cleared in 30% of the writes.
     - first review, findings 4 to 7, and second review, finding 2
     - none
   * - ``+test=configuration``
     - Four rounds in which ``rt_step_out_ready`` is held low for 120 cycles, so every partition's queue holds steps when ``TMAX``, ``CTRL`` and unknown-address writes arrive among inits and hit groups for all four partitions. Then 3,000 cycles of the random mix with a configuration beat every fourth plan and special ``TMAX`` values.
     - first review, finding 1
     - none
   * - ``+test=operand_storm``
     - Operand reads offered in every cycle to partition 0 for 3,000 cycles while it receives the random mix with hit groups in 70% of the plans. A read of every record of partition 0 follows.
     - second review, finding 4
     - none
   * - ``+test=reset +seed=2``
     - The reset run with other reset times and traffic.
     - as ``+test=reset``
     - none
   * - ``+test=backpressure +seed=3``
     - The back-pressure run with other traffic.
     - as ``+test=backpressure``
     - none
   * - ``+test=collisions +seed=4``
     - The collision run with other random traffic.
     - as ``+test=collisions``
     - none

Every run also prints ``FIGURE cycles`` and ends with counts of the events that the model saw (pushes, pops, empty pops, spills, fills, truncations, drops, inits, hit lanes, wins, ties, NaN compares, checked read lanes and lanes read with a group in flight) and the longest wait of a response beat.

A throughput figure is the number of transfers in the measured window for each 1,000 cycles: beats taken on ``rt_step_in`` (configuration beats included), responses taken on ``rt_step_out``, and operand returns. The operand latency is the number of clock edges from the edge that takes the read to the edge that samples its return, so a return valid in the eighth cycle after the request counts 8.

Readings of the specification
-----------------------------

Where the interface specification leaves room, the bench takes these readings:

* Status B of a step response is the truncated mark after the beat, so the push that truncates a thread already reports it.
* The rule for operand reads against hit groups in flight also applies to inits, since an init replaces the record in the same way.
* Hit and init beats carry a zero ``pop_mask``. Step and init beats carry a random ``field``.
* Valid outputs "fall within three cycles" is read as low in the third cycle after the edge that samples reset and in every cycle after it while reset lasts.

Not covered
-----------

The bench cannot see the partition channels, so their credits, the marker acknowledgement and the spill engine's row merge are checked only through their effect at the pins. A row merge happens only when a spill waits at least four cycles in its slice, so that the spill of the other thread of its row arrives behind it. The spill storm brings that about in some runs but not in all, and which runs reach it can change with the traffic. The bench does not check that ready outputs come from registers, and it holds ``scan_en`` low. The throughput goals are judged by sign-off from the printed figures, not by the bench, and so is the timing of the step path, which the specification leaves free.

Results
-------

Measured on the RTL in Verilator, seed 1 unless stated. All twelve runs pass, and each of the nine tests also passed with seeds 2 to 9. The twelve runs took 8.3 seconds of simulation together in the sign-off bench check, on a machine shared with other jobs. Sign-off also runs the bench on the synthesized and the routed netlist of each level: all twelve runs, each from four start states (all ones and three random seeds). In the release 1.0 sign-off (partition run 18, top run 7), again in the release 1.1 sign-off (partition run 21, top run 10) and in the release 1.2 sign-off (partition run 28, top run 21) all 24 items of each level passed, 96 bench runs a level, each ending in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``step_in_per_kcycle``
     - at least 900
     - 932.8
   * - ``step_out_per_kcycle``
     - at least 900
     - 927.5
   * - ``operand_per_kcycle``
     - at least 450
     - 498.2
   * - ``operand_latency_cycles``
     - at most 10
     - 8
   * - ``single_owner_step_in_per_kcycle``
     -
     - 385.0
   * - ``single_owner_step_out_per_kcycle``
     -
     - 383.0
   * - ``single_owner_operand_per_kcycle``
     -
     - 433.0

Every figure that has a goal meets it.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off measures line and branch coverage and the mutant score at each level over all twelve runs, with the default draw of mutants. A module's instances count once.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants over all modules
     - mutants in control logic
   * - partition
     - 821 of 821
     - 318 of 318
     - 29 of 30
     - 17 of 20
   * - top
     - 1,054 of 1,054
     - 415 of 415
     - 27 of 30
     - 19 of 20

One branch is excluded at both levels, with its reason in the sign-off configuration: the commit's write state never waits for a closest-hit buffer, because no buffer can be full there. The spill slice's row merge is reached in ``+test=backpressure`` and ``+test=backpressure +seed=3``.

Each remaining mutant changes only the cycle in which something happens, never a value or an order that the specification defines, so no check at the pins can catch it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the outputs stay correct
   * - partition 30
     - Closest-hit bank 1 never puts its own buffer ahead of demand reads.
     - Every hit group and every init places one entry for each lane pair in each of the four banks, so another bank reaches half full at about the same time, and its priority stops the demand reads of all four banks.
   * - partition 92
     - A second returned fill group no longer follows the first at once.
     - A beat may be decoded between the two groups. It is held if it touches the second group's thread, so the group is still written before that thread is used.
   * - partition 101 and 103, top 97
     - The waiting item's pops never issue beside the executing item (partition), or only for items without pops (top).
     - The pops issue when their item executes. With the early pops off, the workload gives 936.0 step beats per 1,000 cycles instead of 932.8.
   * - top 1 and 27
     - One deferred-write buffer entry never reads its missing half.
     - A read still takes the valid half from the buffer and the other from the bank, and the entry is written back once a later write completes it.
   * - top 9
     - A spill slice keeps its priority on the partition that has just been served.
     - The other partition of the column waits longer. No order between partitions is specified.
