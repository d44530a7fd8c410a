Specification
=============

The traversal state bank holds the ray-query state of every resident thread of one shader core. Each thread has a short stack of up to eight 32-bit node pointers and a closest-hit record (FP32 t, primitive index, instance index and two FP16 barycentrics). The block sits between the core's vector register file (VRF) on the west and the ray-tracing unit (RTU) on the east. The RTU sends step, hit, init and configuration beats and takes one response beat for every step, hit and init beat. The VRF reads closest-hit records as 512-bit operands. The ports and the behaviour seen at them are specified in Interface.

The block is built in ASAP7 at 1.067 GHz (0.937 ns) as two levels. The partition ``tsb_part`` serves one processing block of the core and is hardened once and placed four times, 2x2 around a central channel. The top ``tsb_top`` holds the logic that the partitions share and the two spill banks, in that channel. The whole block is about 120,000 cells and 34 SRAMs.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - estimate
   * - partition
     - ``tsb_part``
     - ``u_part0`` (north-west), ``u_part1`` (north-east), ``u_part2`` (south-west), ``u_part3`` (south-east)
     - seven units, 8 SRAMs
     - 26,000 cells
   * - top
     - ``tsb_top``
     - the die
     - four units, 2 SRAMs, four partitions
     - 16,000 cells

Partition ``n`` serves processing block ``n``, which is the ``part`` field of a beat header and the value of ``vrf_opr_req_part``. The four instances are written out one by one, not by a generate loop, so that hierarchical names stay plain. The south row (``u_part2``, ``u_part3``) is placed mirrored about the x axis. Top ports toward the VRF begin with ``vrf_`` and ports toward the RTU with ``rt_``.

Inside a partition a thread is numbered ``t = {warp[2:0], lane[4:0]}`` (eight bits). Lane word ``i`` of a beat for lane group ``g`` belongs to lane ``8*g + i``.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - step input
     - ``tsb_step_in``
     - Queue of eight beats (``STEP_IN_CREDITS``), two warp steps. Decodes the head beat, holds the per-thread stack state, holds the head beat while a thread that it touches waits for a fill, applies configuration markers and pulses ``cfg_ack``, and issues the beat's lane operations.
   * - bank arbiter
     - ``tsb_arbiter``
     - Maps every access to a bank and row, grants one access per bank per cycle, fills idle bank cycles with waiting reads, owns the deferred-write buffers and drives the SRAM address and control pins.
   * - bank crossbar
     - ``tsb_xbar``
     - Routes the eight banks' 64-bit read data to the collector lanes, the commit and the step-output lanes in the cycle of the access, with one mux level per bank group.
   * - collector
     - ``tsb_collector``
     - ``COLLECTOR_ENTRIES`` entries (4 planned, 2 to 6 accepted) of 16 lanes x 32 bits, each filled over two bank cycles. Returns 512 bits with the tag, in request order.
   * - closest-hit commit
     - ``tsb_commit``
     - Assembles a hit group, compares each lane's new t with its committed t in one cycle and writes the winners' fields.
   * - step output
     - ``tsb_step_out``
     - Builds exactly one response beat for every step, hit and init beat, in input order, with status A and B, and sends it on credits (``STEP_OUT_CREDITS``).
   * - spill port
     - ``tsb_spill_port``
     - Sends spills and fill requests on one ordered channel (``SPILL_CREDITS``) and takes fill data back, with at most ``FILL_OUTSTANDING`` (2) requests outstanding.

``tsb_part`` itself holds the port registers and the reset register. Every partition input is captured by a register next to its pin and every output is driven by a register next to its pin, so a path between the levels runs from a register on one side to a register on the other in one cycle. The channels between the levels use credits, with the receive slots given in Interface.

The partition's pipeline is built around the bank access. In one cycle the arbiter grants each bank at most one access, and the SRAM captures the address at the next edge. In the following cycle the read data leaves the macro (240 ps after the edge, derated) and passes one crossbar mux level into a collector, commit or step-output register. Putting a write into a deferred-write buffer is not a bank access. The arbiter fills idle bank cycles with waiting reads and defers writes into free bank cycles, in the manner of the read and write stealing described in *Bank Stealing for a Compact and Efficient Register File Architecture in GPGPU*.

The step path has no latency target. Its stage count is set by the RTL to meet 0.937 ns, and only its order and rate are specified. The queue drains in order and responses leave in input order.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - step router
     - ``tsb_router``
     - East end. Takes one beat per cycle from ``rt_step_in`` into an eight-entry buffer with a registered ready. Sends each step, hit and init beat to the partition named by its ``part`` field when that partition has a step-input credit. A beat may leave ahead of older beats of other partitions, never ahead of an older beat of its own partition or of a configuration beat, so a partition whose queue is full does not stop the other three. Passes configuration beats to the decoder. Merges the four response streams onto ``rt_step_out`` in any fair order, holding each beat until ``rt_step_out_ready``.
   * - configuration decoder
     - ``tsb_cfg``
     - Tracks the ``cfg_ack`` of every marker that the router sends and holds the next configuration beat until all four have arrived. ``CTRL`` and ``TMAX`` are held only in the partitions, since nothing outside reads them, so the top keeps no copy.
   * - operand return path
     - ``tsb_return``
     - West end request register, and the request to the owning partition on its credits (``OPR_REQ_CREDITS``). A 2:1 merge of each column's two partitions in the central channel (``OPR_RSP_CREDITS`` slots per partition) and a 2:1 merge of the columns at the west end into the ``vrf_opr_rsp_*`` register. The VRF applies no back-pressure.
   * - spill engine
     - ``tsb_spill``
     - Two slices, one per column (slice 0 serves partitions 0 and 2, slice 1 serves 1 and 3), each with one 256x256 bank. Serves each partition's channel in order from ``SPILL_CREDITS`` slots, does the read-modify-write of a spill, and returns fill data on the partition's ``fill_*`` port.

The router keeps a step-input credit counter for each partition and never reorders the beats of one partition. Responses wait in ``STEP_OUT_CREDITS`` slots per partition at the top, and each slot that frees returns a credit pulse. The return path has the registers at edges 1, 7 and 8 of the operand read (see Operand latency). The longest top paths, the request to the east column and the east column's return, cross up to about 200 um in one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - wrapper
     - holds
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per partition
     - ``tsb_sram_stack``
     - stack entries, 256 threads x 8 entries x 32 bits
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 4 per partition
     - ``tsb_sram_hit``
     - closest-hit records, 256 threads x 4 fields x 32 bits
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2 at the top
     - ``tsb_sram_spill``
     - overflow groups, 1,024 threads x 4 entries x 32 bits

All 34 macros are single-port, have no write mask and have their pins on the west edge on M4. Their Liberty is one typical view (clock to output 218 ps, setup and hold 50 ps), so they carry a 10% derate and every figure that depends on them is an estimate. The project writes the simulation model of each macro, because the shipped models either OR new data into the old word (``fakeram_256x64``, ``fakeram7_256x256``) or are empty stubs. In the project's models a write replaces the whole word, a read is registered for one cycle, and the read data holds while the macro is not enabled.

A write always replaces a whole word. In a 64-bit word, half 0 is bits 31 to 0.

Stack words
~~~~~~~~~~~

A thread's stack occupies four 64-bit words, one in each stack bank. A per-thread ``base`` bit rotates the entries by four when the stack spills, so no entry is ever moved inside the banks.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - physical entry
     - ``p = (l + 4*base) mod 8``, for logical entry ``l`` (0 the oldest)
   * - word and half
     - ``w = p >> 1``, half ``p & 1``
   * - bank
     - ``(w + t[1:0]) mod 4``
   * - row
     - ``t``

A push onto an even physical entry is a whole-word write, because the odd half lies above the new top. A push onto an odd entry is a half-word write. The eight threads of one beat have ``t[1:0]`` running through 0 to 3 twice, so eight accesses to the same word index use each stack bank twice and take two bank cycles.

Closest-hit words
~~~~~~~~~~~~~~~~~

A closest-hit word holds one field of a lane pair. For field ``f`` (0 t, 1 primitive, 2 instance, 3 barycentrics) of lane pair ``lane[4:1]`` of ``warp``:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - bank
     - ``(lane[2:1] + f) mod 4``
   * - row
     - ``{warp, lane[4:3], f}`` (seven bits)
   * - half
     - ``lane[0]``

A 16-lane operand read of one field is eight words, two in each bank, and takes two bank cycles. The t read of a hit group covers eight lanes, four words, one in each bank, and takes one cycle. Each hit beat writes at most four words, one in each bank.

Spill-bank rows
~~~~~~~~~~~~~~~

The slice of a column keeps partition ``p``'s thread ``t`` in row ``{p[1], t[7:1]}``, half ``t[0]`` (128 bits), of its bank. Entry ``k`` of a group (0 the oldest) is in bits ``32k+31`` to ``32k`` of the half. The two partitions of a column never share a row. Threads ``t`` and ``t xor 1`` of one partition share a row, and that pair is the only source of row hazards in a slice.

Deferred-write buffer
~~~~~~~~~~~~~~~~~~~~~

Each bank has a deferred-write buffer of at least four word entries in ``tsb_arbiter``. An entry holds a row, 64 bits of data and a valid bit for each 32-bit half. The buffer follows these rules:

#. Every write, whole or half word, enters the buffer at once as a word entry.
#. A write to a word that already has an entry merges into it, and its halves replace the old ones. A whole-word write therefore replaces both halves of any entry for the word, including one whose missing-half read is in flight.
#. A read of a word takes the valid halves from the buffer, as the buffer stood when the read issued, and the other halves from the bank.
#. An entry with one valid half gets the other half by a bank read in a free bank cycle. The returned data fills only the halves that are still invalid.
#. A complete entry is written back in a free bank cycle and then freed.
#. In a closest-hit bank, once half or more of the buffer's entries are in use, write-backs and missing-half reads go before demand reads (operand reads and t reads), so full-rate operand reads cannot hold a hit commit back. A stack bank gives its buffer that priority only when the buffer is full, because pops there wait for the partition's own writes and an earlier write-back cost about 50 beats per 1000 cycles in the workload. Otherwise demand reads go first.

Rule 6 bounds the wait of a hit commit when operand reads arrive at full rate.

Stacks, spills and fills
------------------------

Each thread's stack state is held in flip-flops in ``tsb_step_in``, 8 bits for each of the 256 threads.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``depth``
     - 4
     - entries in the stack, 0 to 8
   * - ``base``
     - 1
     - rotation of the physical entries
   * - ``ovf_full``
     - 1
     - the overflow group at the top holds a spilled group
   * - ``truncated``
     - 1
     - entries have been lost since the thread's last init
   * - ``fill_pending``
     - 1
     - a fill request has been sent and its data has not arrived

For each lane of a step beat the pop is done before the push. A pop reads logical entry ``depth - 1``, and a push writes logical entry ``depth``. A pop on an empty stack returns the empty status (status A) and the word 0.

Spill
~~~~~

A push onto a stack of eight with spilling enabled (``CTRL`` bit 0 set) is done in this order:

#. Logical entries 0 to 3 (two whole words) are read.
#. ``{t, 128 bits}`` is sent on the spill channel.
#. ``base`` is flipped and ``depth`` becomes 4. If ``ovf_full`` was already set, ``truncated`` is set. ``ovf_full`` is set.
#. The push writes logical entry 4. This is the old physical entry ``4*base``, an even entry, so the write is a whole word.

The spill reads must issue before the push's write enters the buffer, because the push overwrites the word that the first spill read takes.

With spilling disabled, a push onto a stack of eight reads and sends nothing. ``base`` is flipped, ``depth`` becomes 4, ``truncated`` is set and the push is written. ``ovf_full`` keeps its value.

A spill into a group that is already full overwrites it in the top, so the four entries spilled before are lost and the thread is marked truncated. The RTU sees the mark in status B and can restart the query from the root.

At the top a spill is a read-modify-write of its row, because the bank has no write mask. A spill into a row whose read-modify-write is in flight merges into that row's pending write. A spill without a merge takes two bank cycles and a fill takes one, so a slice carries about one spill every two cycles.

Fill
~~~~

When a beat leaves a thread at depth 0 with ``ovf_full`` set, the partition sends a fill request ``{t}`` on the spill channel and sets ``fill_pending``. The slice reads the row, taking the half from a pending write of the same row if there is one, and returns ``{t, 128 bits}`` on the partition's ``fill_*`` port. The fill data is always accepted. It writes logical entries 0 to 3 as two whole words, sets ``depth`` to 4 and clears ``ovf_full`` and ``fill_pending``.

A later beat that touches a thread with ``fill_pending`` set waits at the head of the step queue until the fill data has been written. Later beats of the partition wait behind it, which keeps the order of every thread, and a pop never sees an empty stack while its group is on the way back. At most two fill requests are outstanding per partition.

Spills and fill requests of one partition travel on one channel and the slice serves each partition's channel in order, so a fill always returns the group that was spilled last.

Init
~~~~

An init beat sets, for all eight lanes, ``depth`` to 1 where the lane's push bit is set and to 0 otherwise, and clears ``base``, ``ovf_full`` and ``truncated``. Entry 0 is written with the lane word as a whole word. The record is written as four whole words per lane pair (t = ``TMAX``, primitive and instance ``0xffffffff``, barycentrics 0), sixteen writes in all and four in each closest-hit bank, because an init always covers both lanes of a pair. The overflow group is released by clearing ``ovf_full`` alone, without an access to the top.

Closest-hit commit
------------------

A hit group is four beats for one lane group, fields 0 to 3 in order. At the field-0 beat the commit reads the group's four t words and compares, in one cycle, each new t with the lane's committed t by IEEE 754 less-than. A tie keeps the committed record, -0 equals +0, and a NaN on either side never wins.

The committed t must include the winners of every earlier group. Winners write their t into the deferred-write buffer at once, and the t read takes it from there. The match of the group's threads against writes in flight is computed a cycle ahead from the thread numbers alone, so the compare cycle holds only the compare and the select. The primitive, instance and barycentric beats then write their field for the winning lanes. A lane pair with one winner is a half-word write.

Groups commit in the order in which the partition receives them, so equal t values resolve the same way on every run. An operand read sees the buffer through rule 3 above, so it returns every committed winner.

Configuration markers
---------------------

The router sends a configuration beat itself (kind 3) as a marker into all four partitions' step streams, in stream order, each when that partition has a credit. A partition applies the marker to its own copies of ``CTRL`` and ``TMAX`` when the marker leaves its step queue, pulses ``cfg_ack`` once and sends no response. The router holds the next configuration beat until all four partitions have pulsed ``cfg_ack`` for the previous marker. Step, hit and init beats sent after a configuration beat may flow, because they queue behind the marker in each partition's stream. Each beat therefore runs under exactly the register values written before it on ``rt_step_in``, whichever partition it goes to.

Clocking
--------

The block has one clock, ``clk``, and no asynchronous clocks, so there is no clock-domain crossing.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``func``
     - 0.937 ns (1.067 GHz, 8:1 to the 8,533 MT/s LPDDR5X rate)
     - 30 ps
     - 8 ps
   * - ``shift``
     - 10 ns (100 MHz)
     - 30 ps
     - 8 ps

The clock enters each partition at a pin near the middle of its pin edge. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``tsb_clock_gate``. Skew and insertion delay are measured across both levels, because each partition's clock tree is driven from the top's. The top's tree is a register tree for the channel and a trunk to the four partition clock pins, balanced against the partition's own insertion delay (Floorplan, Clock tree).

Every SRAM bank, the eight in each partition and the two spill banks, is clocked ahead of the registers that drive it. The lead pays the macro's 50 ps hold on the address, write data and enable pins, which would otherwise take buffers on every pin, and the banks' read data gains it. Each bank's lead must be at least 30 ps at FF, and no more than the setup room into the bank allows at SS (150 ps in the partition, 100 ps at the top). Floorplan (Clock tree, SRAM banks) gives the derivation and the measured leads.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered twice at the top and once more inside each partition.

.. list-table::
   :header-rows: 1

   * - register
     - follows ``rst_n`` by
     - resets
   * - first reset register
     - one edge
     - gates ``rt_step_in_ready`` and ``vrf_opr_req_ready``
   * - second reset register
     - two edges
     - the top's logic, and the partitions' ``rst_n`` pins
   * - partition reset register
     - three edges
     - the partition's logic

A reset clears all control state. Every stack is empty, every overflow group free, no thread truncated, ``CTRL`` and ``TMAX`` (at the top and in every partition) take their reset values, and all queues, deferred-write buffers, collector entries, slots and credits are cleared. SRAM contents are kept, but a record reads as undefined until its thread's next init. Beats and reads in flight are lost and get no response.

Every ready output is gated by the first reset register, so it is low in the first cycle after the edge that samples ``rst_n`` low. It rises only once all logic behind it is out of reset, at most four cycles after the first edge that samples ``rst_n`` high. ``rt_step_out_valid`` and ``vrf_opr_rsp_valid`` fall within three cycles. A partition enters and leaves reset one cycle after the top's logic. The top sends nothing toward a partition until two cycles after its own logic leaves reset, so the first word finds the partition running, and every sender starts with full credits.

The reset nets are timed as ordinary paths at 0.937 ns. The partition's own reset register splits the die-wide net into one cycle across the top and one inside the partition.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - paths timed
   * - ``func``
     - 0 by case analysis
     - functional paths at 0.937 ns
   * - ``shift``
     - free
     - shift, scan-enable and capture paths at 10 ns

The design has full scan. Every flip-flop is a scan flip-flop. ASAP7's SDFH has only a QN output and no reset pin, so the chains invert and every reset is synchronous. Each partition has four chains, which are swapped in after the floorplan, stitched by location after the first global placement and regrouped by clock leaf once the clock tree is built.

Top chain ``k`` runs from ``scan_in[k]`` through the top's own segment and then through chain ``k`` of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn to ``scan_out[k]``. In the RTL the top connects the partitions' chains in that order and each partition ties its ``scan_out`` to 0, and the flow inserts the segments. A lockup latch at the end of every segment is clocked by that segment's clock, so the next segment takes the bit half a cycle later, to avoid hold failures from the skew between the two levels' clock trees. At the cell estimates a chain holds about 8,100 flip-flops (a quarter of the top's 4,320 and of each partition's 7,020), so one load takes about 81 us.

The test enable of every clock gate is ``scan_en``, so every gated clock runs during shift.

Operand latency
---------------

An operand read without bank conflicts, taken at the west pins in cycle 0, passes these registers:

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
     - path into it
   * - 1
     - top, west end
     - operand request
     - from the ``vrf_`` pins, 487 ps left after the 420 ps input delay
   * - 2
     - partition
     - request input
     - request to the owning partition, up to about 200 um
   * - 3
     - partition
     - SRAM address, first bank access
     - arbiter grant and address mux to the SRAM pins, up to about 190 um
   * - 4
     - partition
     - collector (first data), SRAM address (second access)
     - SRAM read and one crossbar mux level
   * - 5
     - partition
     - collector (second data)
     - SRAM read and one crossbar mux level
   * - 6
     - partition
     - operand return output
     - collector entry select
   * - 7
     - top, column
     - column merge
     - from the partition's pins
   * - 8
     - top, west end
     - return output
     - from the column merge, up to about 200 um for the east column

``vrf_opr_rsp_valid`` is high in cycle 8. The budget is 10 cycles, which leaves two cycles for a pipeline stage on the longest top paths, the request to the east column and its return. Both stages together use the whole margin.

A read holds a collector entry from its first bank access to the return output register, three cycles without conflicts. A read needs two cycles of all four closest-hit banks, so a partition starts at most one read every two cycles, and two entries carry that rate. The other entries absorb waits for hit traffic, write-backs and return credits.

Throughput
----------

The block carries one step beat per cycle in each direction and one operand read per two cycles. Bank conflicts may cost at most one cycle in ten, which sets the goals. The testbench measures them in a sustained workload with random owners, diverged depths and spills, and the latency in a conflict-free run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - basis
   * - ``step_in_per_kcycle``
     - at least 900
     - 1,000 beats per 1,000 cycles, less one cycle in ten
   * - ``step_out_per_kcycle``
     - at least 900
     - as above
   * - ``operand_per_kcycle``
     - at least 450
     - 500 reads per 1,000 cycles, less one cycle in ten
   * - ``operand_latency_cycles``
     - at most 10
     - see Operand latency

The goals are measured with rays from all four processing blocks, as the block is used. A partition then averages a quarter beat and an eighth of an operand read per cycle, in bursts of four beats.

.. list-table:: Bank load per partition, random owners
   :header-rows: 1

   * - banks
     - traffic in four cycles
     - accesses needed
     - accesses available
     - load
   * - stack
     - one step beat
     - 8 to 12
     - 16
     - 50 to 75%
   * - closest-hit
     - half an operand read
     - 4
     - 16
     - 25%, plus hit groups

A diverged beat costs eight word accesses plus a missing-half read for each odd push that does not merge in the buffer. Steps use only the stack banks, and hits and operand reads only the closest-hit banks. The conflict model measures the conflicts with diverged depths (see Models).

One partition alone cannot carry the block's rate. With a single owner, a diverged beat in every cycle needs 8 to 12 stack accesses per cycle against the four that the partition's banks give, which bounds the figure at about 330 to 500 beats per 1,000 cycles (an estimate from the access count). The testbench reports the single-owner figure beside the goals, without a limit.

Floorplan
---------

The partition outline is a 2:3 rectangle, 2 wide and 3 high, at 53% utilization. Utilization counts standard cells, taps and macros over the core area after global placement, and the routed figure is reported beside it.

.. list-table:: Partition size
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - scan flip-flops
     - 7,020
     - 27% of 26,000 cells
   * - flip-flop area
     - 2,527 um2
     - 7,020 x 0.36 um2
   * - other cells
     - 1,518 um2
     - 18,980 x 0.08 um2
   * - cell area
     - about 4,100 um2
     - 4,046 um2, with tap cells and SDFHx1's 0.3645 um2
   * - macro area
     - 4,254 um2
     - 4 x 16.72 x 42.0 + 4 x 16.72 x 21.6
   * - core area
     - about 15,760 um2
     - (4,100 + 4,254) / 0.53
   * - outline
     - about 102 x 154 um
     - width the square root of 2/3 of the area

At 102 x 154 um the utilization is 53.2%. The height is rounded to a whole number of M6 strap pitches so that the power grid maps onto itself under the mirror (see Floorplan), so the final outline differs from these figures by up to a pitch. The size is set after the first synthesis.

The two SRAM columns stand against the west and east edges, each with two stack banks and two closest-hit banks (127.2 um of the 154 um, with 0.096 um between banks so that a wire on a bank's lowest M4 pin keeps its spacing to the bank below). They stop about 20 um short of the pin edge, leaving room beside the macro pins for hold buffers. The west column is mirrored about the y axis so that all macro pins face the 68.6 um of logic between the columns. The collector and the crossbar sit in the middle, close to the pin edge.

All 1,402 partition pins lie on the edge that faces the central channel, on M3 and M5. The 102 um edge has about 2,830 M3 and 2,120 M5 tracks, so the pins take 28% of them. From west to east the pins are grouped as operand return, operand request, spill and fill, clock and reset near the middle, configuration and scan, then step out and step in. Facing partitions have their pins at the same x.

.. list-table:: Die size
   :header-rows: 1

   * - direction
     - derivation
     - size
   * - width
     - 5 + 102 + 10 + 102 + 5 um
     - 224 um
   * - height
     - 5 + 154 + 90 + 154 + 5 um
     - 408 um

The margins and the channel between the columns are plain channels, with wires and repeaters only, none wider than 12 um. The central channel is 90 um high, set by the upright 84 um spill banks. It holds, from west to east, the ``vrf_`` pins with the final return merge and the request register, the west column's return merge and spill slice with its bank in front of the middle of the facing pin edges, the same for the east column, and the router, the decoder and the ``rt_`` pins. With the top's cell estimate in the partitions' cell mix (2,490 um2) and 5,586 um2 of spill banks, the channel's 214 x 90 um is 42% full. The die outline is derived from the synthesized partition and fixed at RTL freeze.

Partitions route on M1 to M6, and a third of the M6 tracks over each partition is kept for the top in horizontal bands no taller than 15 um, with partition M6 power straps between them. The top routes signals up to M7. Its east-west buses run first in the central channel on M4 and M6, over the spill banks, and use the bands for the rest. M8 and M9 carry power only. The static IR limit of 3% per rail is shared as 2% for the top and 1% inside a partition. For IR analysis the banks count 4 mW (256x64), 3 mW (128x64) and 9 mW (256x256), 28 mW per partition and 18 mW at the top, and the top analysis loads each partition with its full power. The floorplan, the track demand at each cut, the power plan and the IR results are given in Floorplan.

Size check
~~~~~~~~~~

The storage that this specification fixes already needs more flip-flops than the estimates allow.

.. list-table:: Partition storage
   :header-rows: 1

   * - storage
     - flip-flops
   * - step queue, 8 x 288
     - 2,304
   * - per-thread state, 256 x 8
     - 2,048
   * - deferred-write buffers, 8 banks x 4 entries x 73 or 74 bits
     - 2,352
   * - collector, 4 x 512 plus tags
     - 2,072
   * - port registers and reset register
     - 1,392
   * - configuration copies
     - 33
   * - total
     - 10,201

That is 39% of 26,000 cells against the 27% (7,020) of the estimate. With the estimate's 18,980 other cells the partition grows to about 109 x 164 um and the die to about 238 x 428 um. At the top, the receive slots that Interface gives (two response and two return slots and four spill slots per partition) and the ``rt_`` and ``vrf_`` port registers hold about 9,750 flip-flops against 4,320, which raises the central channel to about 52%. The cell estimates are therefore likely to be low. Each collector entry adds 512 flip-flops, about 184 um2 before its muxes.

Timing
------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The SRAM views are typical only and carry a 10% derate on their delays, which makes the clock to output 240 ps. The derate moves no check, so setup and hold stay at 50 ps. SLVT cells may make up at most 28% of the cells.

.. list-table:: Top port delays
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``vrf_*``
     - 420 ps
     - 3 ns
   * - ``rt_*`` and all others
     - 330 ps
     - 3 ns

.. list-table:: Budgets within one cycle, before OCV
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - ``vrf_`` pin to register, register to ``vrf_`` pin
     - 487 ps
     - 937 - 420 - 30
   * - ``rt_`` pin to register, register to ``rt_`` pin
     - 577 ps
     - 937 - 330 - 30
   * - any top port in ``shift``
     - 6,970 ps
     - 10,000 - 3,000 - 30
   * - register to SRAM address pins, up to about 190 um
     - 852 ps
     - 937 - 30 - 55 setup
   * - SRAM read through the crossbar into a register
     - 667 ps
     - 937 - 30 - 240

The SRAM rows are estimates. Hold into the SRAM pins needs 55 ps plus 8 ps of uncertainty after the edge, which the hold buffers beside the macro pins provide.

Partition port budgets are not locked. They are derived from the floorplan as the wire length from each pin to its top register in the worst of the four contexts, written into the one partition constraint set and rebudgeted once from the first flat run with extracted parasitics (see Port budgets). Flat timing must close across both levels in all four placed contexts under that one constraint set.

Every stage that times routed wires, the repairs after routing, a change made on the routed database and the final timing of each level, reads the extraction that sign-off makes: the open extractor with the cut resistances that sign-off sets. The layout tool's own extractor reads about 13% more capacitance per net. The flow's timing still reads port paths differently from sign-off, because a session with both corners loaded counts every port budget from one reference register for both corners.

Known risks
-----------

The statement of work names four risks. Each is closed by a figure of the release layouts, partition run
21 and top run 10 of release 1.1, which ``make risk-paths`` reports (Known risks on the release layouts).
The figure of release 1.0 (partition run 18, top run 7) follows each in parentheses.

.. list-table::
   :header-rows: 1

   * - risk
     - figure that closes it
   * - the 512-bit operand return from the east column to the west pins, with a third of M6 reserved over
       every partition
     - worst setup slack at SS through each partition's return pins +185.5 (``u_part0``, 1.0: +163.0),
       +185.3 (``u_part1``, +201.0), +224.5 (``u_part2``, +184.6) and +227.6 ps (``u_part3``, +231.7),
       +162.2 ps at the ``vrf_opr_rsp`` pins (+153.1), and at least +13.8 ps of hold at FF on every leg
       (+17.4), in the flat run; the M6 bands hold the top's east-west wires over the partitions, with
       34.1% of the partition's M6 tracks free in five bands (34.1%) and no signal net of the partition
       in them (``make targets``, M6 bands)
   * - the bank-to-collector crossbar at full rate
     - +320.6 ps at SS from an SRAM's read data through the crossbar into the collector (estimate, 1.0:
       +221.8 ps)
   * - the one-cycle compare of a returning t against the forwarded committed t
     - +80.0 ps at SS into the compare's result register ``win_mask`` (1.0: +60.6 ps), +106.9 ps from the
       forwarded t (+63.0 ps); the testbench's collision test (back-to-back hit groups on one lane pair)
       exercises the forwarding
   * - an operand read in at most 10 cycles without conflicts
     - 8 cycles in the testbench's latency run (1.0: 8), on the RTL and on the synthesized and routed
       partition netlists in sign-off's gate-level runs

Estimates
---------

These figures rest on the abstract SRAM models and are estimates:

* the SRAM clock to output, setup and hold, with the 10% derate, and every path and budget through a macro pin
* the conflict-free operand latency of edges 3 to 5, which holds only if those paths close
* the SRAM power used in the IR analyses (4, 3 and 9 mW)
* the macro outlines used in the partition and die sizes

The cell counts, the partition outline, the die and the chain lengths are estimates as well, until the first synthesis sets them.

Verification and sign-off
-------------------------

This specification and a reference model come before the RTL. The deferred-write buffer with half-word merging, the commit's forwarding, the configuration markers and the order of spills and fills on one channel are memory ordering rules. They are model-checked in Murphi before their RTL is written, in a message model (stream) and a cycle-by-cycle model of the partition pipeline (pipeline), and a conflict model measures bank conflicts and sizes the step queue. Their results and what each leaves out are given in Models.

The self-checking top-level testbench is written from this specification and Interface, checks against the reference model, and drives the partitions where they stand in the top. Its runs (workload, latency, single_owner, reset, backpressure, collisions, stacks, configuration and operand_storm) are described in Verification. The workload run measures the throughput figures and gives the activity for power.

Sign-off runs at each level separately, the partition and the top, so that no run holds the whole design. The project's own scripts cover what sign-off does not measure: utilization, pin sides, macro orientation, routing layers and the M6 reservation, the SLVT share, a scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, flat timing of the four contexts with each partition's parasitics, skew and insertion delay across the levels, and the port budgets against measured slack. No figure in this specification is a measured result. Measured figures are kept with the run records.
