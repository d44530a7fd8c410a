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

Hits behind the origin (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the closest-hit commit so that a new t below zero never wins, whatever the committed t. Below zero means that the sign bit is set and the value is not a zero: the negative normals, the negative denormals and minus infinity. -0 still equals +0, a NaN on either side and a tie still never win, and status A follows the new rule. The bench in ``tb/`` stays as released with release 1.2. The change to the bench is kept as the patch ``eco/bench.patch``, which is applied to a copy of the bench beside the RTL patch of the change. The twelve runs and their plusargs stay the same.

The patch changes the model's compare, so the values below zero in the random mix (-1.0 and 0x80000001) now lose, and it adds the number of hit lanes below zero (``behind``) to the counts that a run prints. The model's self-test gets hand-worked answers for the new rule: t values below zero against positive, zero, infinite, negative and NaN committed t, -0 against a positive t, and a hit group in which two lanes below zero lose beside a lane that wins with -0.

A directed test of the new rule is added at the start of ``+test=collisions``, so both collision runs hold it. It follows the inits of every thread and takes 182 cycles (cycles 159 to 341 of the run). Its beats go through ``rt_step_in`` to partition 3, warps 4 and 5, whose records the rest of the run reads but does not change. It draws nothing from the bench's generator, so the random words of the rest of the run do not depend on it.

First, seven lane groups get a ``TMAX`` write, an init and one hit group each. Every group carries the same t values on lanes 0 to 7: -1.0 (0xbf800000), -100.0 (0xc2c80000), the largest negative denormal (0x807fffff), 0x80000001, minus infinity, -0, the smallest negative normal (0x80800000) and 1.0. Only -0 and 1.0 can win.

.. list-table::
   :header-rows: 1

   * - committed t
     - status A
     - winning lanes
   * - 10.0 (0x41200000)
     - 0xa0
     - 5 (-0) and 7 (1.0)
   * - 0x00000001
     - 0x20
     - 5
   * - +0
     - 0x00
     - none, -0 ties
   * - -0
     - 0x00
     - none, -0 ties
   * - plus infinity
     - 0xa0
     - 5 and 7
   * - minus infinity
     - 0x00
     - none
   * - NaN (0x7fc00000)
     - 0x00
     - none

Then three hit groups follow back to back on one lane group whose init sets t to 10.0, as in the collision traffic, so that a compare can take the committed t from the write pipeline. In the first group, lane 1 wins with 5.0 and the seven other lanes carry t values below zero, so status A must be 0x02 and only lane 1 may take the primitive, instance and barycentric words. In the second, lane 1 gets -1.0 against the 5.0 just written and loses, while its partner lane 0 wins with 8.0 (status A 0x01). In the third, lane 0 gets minus infinity against 8.0 and loses, and lane 1 wins with -0 against 5.0 (status A 0x02). The other lanes of these groups carry t values below zero or a tie. Last, every field of both warps is read, 16 operand reads.

Every response and return of the directed test is checked by the model as in the rest of the run. Besides, each of its responses is compared in all 288 bits with a hand-worked answer, and each of its 16 returns with the hand-worked records: a winner holds the words of its group, and every other lane the ``TMAX`` of its init, 0xffffffff, 0xffffffff and 0. A difference prints a ``MISMATCH`` line that ends in "against the hand-worked answer" or "against the hand-worked record". The final sweep of the run reads these records once more through the model.

Not covered
-----------

The bench cannot see the partition channels, so their credits, the marker acknowledgement and the spill engine's row merge are checked only through their effect at the pins. A row merge happens only when a spill waits at least four cycles in its slice, so that the spill of the other thread of its row arrives behind it. The spill storm brings that about in some runs but not in all, and which runs reach it can change with the traffic. The bench does not check that ready outputs come from registers, and it holds ``scan_en`` low. It neither checks nor counts the responses and returns that the block still offers in the first two cycles of a reset. Its hit, init and configuration beats carry a zero ``pop_mask`` and its configuration beats a zero ``field``, so the rule that a field without a meaning for the kind is ignored is tested only for ``field`` in step and init beats and for ``part``, ``warp``, ``group`` and lane words 1 to 7 in configuration beats. Reads in flight always carry different tags, so a repeated tag is not tested. The throughput goals are judged by sign-off from the printed figures, not by the bench, and so is the timing of the step path, which the specification leaves free.

The bench cannot see whether a compare takes the committed t from the write pipeline or from the bank. For the release 1.3 runs below, a probe was added to a scratch copy of the release 1.3 RTL and run in ``+test=collisions`` with seeds 1 to 4. In the directed test, only the second of the three back-to-back hit groups took its committed t (lanes 0 and 1) from the write pipeline, and the third group read the bank, so -0 is not tested against a forwarded t. The probe is not part of the bench, and a change of the RTL's timing can move these compares.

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

Release 1.3 bench
~~~~~~~~~~~~~~~~~

The patched bench of release 1.3 was run in Verilator 5.046 with the build options of the sign-off bench check, on two copies: one with the release 1.3 RTL (the release 1.2 RTL with the RTL patch of the change) and one with the release 1.2 RTL. Seed 1 unless stated. The partition's change configuration then ran the same bench in sign-off on the development build of the change (ECO run 9): its 12 runs passed on the patched RTL, and gate simulation passed all 24 items on the synthesized patched netlist and on the changed routed netlist, coverage passed and the mutant checks passed (``runs/eco1_1_3.rst``). ``make eco1-old-bench`` runs the patched bench on the release 1.2 RTL through sign-off's bench check and requires all 12 runs to fail, as they did there.

On the release 1.3 RTL all twelve runs pass, in 5.7 seconds of simulation together, and each of the nine tests also passed with seeds 2 to 9. On the release 1.2 RTL all twelve runs fail, because a t below zero wins there, in the random mix of every test as well as in the directed test. ``+test=collisions`` fails at the response to the first directed hit group, in which every lane below zero has won::

   MISMATCH cycle 179 (167255): response 33 of partition 3, header 1805004d: status_a ff expected a0 (care ff) lane0 bf800000 expected 41200000 lane1 c2c80000 expected 41200000 lane2 807fffff expected 41200000 lane3 80000001 expected 41200000 lane4 ff800000 expected 41200000 lane6 80800000 expected 41200000

The same response also fails against the hand-worked answer. In a scratch copy of the bench with the limit of 50 mismatches raised, every directed hit group failed on the release 1.2 RTL except the two against minus infinity and NaN, which give the same answers under both rules, and so did the three back-to-back groups and all 16 reads. For comparison, the release 1.2 bench passes all twelve runs on the release 1.2 RTL and fails all twelve on the release 1.3 RTL.

.. list-table::
   :header-rows: 1

   * - plusargs
     - release 1.3 RTL, cycles
     - release 1.2 RTL, first mismatch
   * - ``+test=workload``
     - pass, 9,125
     - cycle 358
   * - ``+test=latency``
     - pass, 2,213
     - cycle 219
   * - ``+test=single_owner``
     - pass, 3,683
     - cycle 357
   * - ``+test=reset``
     - pass, 2,778
     - cycle 412
   * - ``+test=backpressure``
     - pass, 7,454
     - cycle 2,097
   * - ``+test=collisions``
     - pass, 9,097
     - cycle 179
   * - ``+test=stacks``
     - pass, 6,404
     - cycle 3,536
   * - ``+test=configuration``
     - pass, 4,755
     - cycle 1,598
   * - ``+test=operand_storm``
     - pass, 3,340
     - cycle 367
   * - ``+test=reset +seed=2``
     - pass, 2,739
     - cycle 810
   * - ``+test=backpressure +seed=3``
     - pass, 7,329
     - cycle 1,855
   * - ``+test=collisions +seed=4``
     - pass, 9,129
     - cycle 179

The random traffic of a run depends on the committed t, so it changes once a hit below zero loses, and with it the figures. On the release 1.3 RTL with the patched bench, the workload gives 940.4 step beats in, 934.5 responses and 498.8 operand returns per 1,000 cycles, the single-owner workload 392.0, 389.7 and 405.0, and the operand latency stays 8 cycles. Every figure that has a goal meets it.
