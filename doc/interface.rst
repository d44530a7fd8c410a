Interface
=========

The traversal state bank is seen from three sides. The ray-tracing unit (RTU) on the east sends step, hit, init and configuration beats and takes one response beat for every step, hit and init beat. The vector register file (VRF) on the west reads closest-hit records as 512-bit operands. Scan and reset complete the port list. The four partitions talk to the top over credit channels that no outside agent sees, and they are described at the end because the partition is also delivered as a hardened block.

All ports are synchronous to the rising edge of ``clk``. A bus bit 0 is its least significant bit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 0.937 ns in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, defined only while ``scan_en`` is high
   * - ``rt_step_in_valid``
     - in
     - 1
     - a beat is offered
   * - ``rt_step_in_ready``
     - out
     - 1
     - the block takes the beat in this cycle
   * - ``rt_step_in_beat``
     - in
     - 288
     - step, hit, init or configuration beat
   * - ``rt_step_out_valid``
     - out
     - 1
     - a response beat is offered
   * - ``rt_step_out_ready``
     - in
     - 1
     - the RTU takes the response in this cycle
   * - ``rt_step_out_beat``
     - out
     - 288
     - response beat
   * - ``vrf_opr_req_valid``
     - in
     - 1
     - an operand read is offered
   * - ``vrf_opr_req_ready``
     - out
     - 1
     - the block takes the read in this cycle
   * - ``vrf_opr_req_part``
     - in
     - 2
     - partition (processing block)
   * - ``vrf_opr_req_warp``
     - in
     - 3
     - warp within the partition
   * - ``vrf_opr_req_half``
     - in
     - 1
     - lanes 0 to 15 (0) or 16 to 31 (1)
   * - ``vrf_opr_req_field``
     - in
     - 2
     - record field: 0 t, 1 primitive, 2 instance, 3 barycentrics
   * - ``vrf_opr_req_tag``
     - in
     - 6
     - returned with the data
   * - ``vrf_opr_rsp_valid``
     - out
     - 1
     - operand data is returned in this cycle
   * - ``vrf_opr_rsp_tag``
     - out
     - 6
     - tag of the read
   * - ``vrf_opr_rsp_data``
     - out
     - 512
     - lane ``i`` of the half in bits ``32i+31`` to ``32i``

A transfer on a valid and ready pair takes place at a rising edge at which both are high. The block never waits for ``valid`` before it raises ``ready``, and an offered beat must be held unchanged until it is taken. The operand return has no ready: the VRF takes every return. Every ready output is a register gated by the first reset register.

Step beats
----------

A beat is a 32-bit header in bits 31 to 0 and eight lane words, lane word ``i`` in bits ``32i+63`` to ``32i+32``. The beat serves the eight lanes of one lane group of one warp. Lane word ``i`` belongs to lane ``8*group + i`` of the warp, and thread ``{warp, lane}`` (eight bits) of the partition.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning in a request
   * - 1:0
     - ``kind``
     - 0 step, 1 hit, 2 init, 3 configuration
   * - 3:2
     - ``part``
     - owning partition
   * - 6:4
     - ``warp``
     - warp
   * - 8:7
     - ``group``
     - lane group
   * - 10:9
     - ``field``
     - record field of a hit beat
   * - 18:11
     - ``push_mask``
     - step: lanes that push; hit: lanes with a hit; init: lanes that get a root entry; configuration: register address
   * - 26:19
     - ``pop_mask``
     - step: lanes that pop
   * - 31:27
     - ``seq``
     - returned unchanged in the response

A field that has no meaning for the beat's kind is ignored, and ``field`` is still copied into the response.

A response beat has the same layout. ``kind``, ``part``, ``warp``, ``group``, ``field`` and ``seq`` are copied from the request. Bits 18 to 11 carry status A and bits 26 to 19 status B.

.. list-table:: Response
   :header-rows: 1

   * - request
     - status A
     - status B
     - lane word ``i``
   * - step
     - lane popped an empty stack
     - lane's thread is truncated after this beat
     - popped entry, or 0 where the lane did not pop or its stack was empty
   * - hit, field 0
     - lane's new t won
     - 0
     - the lane's committed t after the compare
   * - hit, fields 1 to 3
     - lane's new t won
     - 0
     - 0
   * - init
     - 0
     - 0
     - 0

Step
~~~~

Each thread owns a stack of up to eight 32-bit entries in the partition and one overflow group of four entries in the top's spill bank. For every lane of a step beat, in this order:

#. If the pop bit is set, the top entry is removed and returned. If the stack holds no entry, status A is set for the lane and 0 is returned.
#. If the push bit is set, the lane word is pushed.

A push onto a stack of eight moves its four oldest entries into the overflow group (a spill), and the stack then holds five entries. If the overflow group was already full, its old contents are lost and the thread is marked truncated. With spilling disabled (``CTRL`` bit 0 clear), the four oldest entries are dropped instead, the overflow group is left as it was, and the thread is marked truncated. When a beat leaves a stack empty while its overflow group is full, the group is brought back (a fill): the stack holds the four entries again, in their old order, and the group is empty. A step beat waits while any lane with its pop or push bit set has a fill in flight, and an init beat waits while any of its eight lanes has one, so a pop never sees an empty stack while its group is on the way back and a fill never lands on a new query.

The truncated mark stays until the thread's next init beat. It is reported in status B of every step response for the lane, starting with the response of the beat whose push truncates the thread.

Hit
~~~

A hit group is four consecutive beats for one lane group, fields 0 to 3 in order (t, primitive index, instance index, barycentrics), with the same push mask. The barycentrics word holds u in bits 15 to 0 and v in bits 31 to 16, both FP16, and is stored as given. The lanes with their bit set in the push mask carry a candidate hit. At the field-0 beat, each such lane's new t is compared with its committed t. The new t wins if it is less than the committed t by IEEE 754 ordering and is not below zero: a tie keeps the committed record, -0 equals +0, and a NaN on either side never wins. A new t below zero (sign bit set and not a zero, that is a negative normal, a negative denormal or minus infinity) never wins, whatever the committed t, because such a hit lies behind the ray's origin. A new -0 is not below zero, so it still wins against a positive committed t. The winning lanes then take all four fields of the group, and status A of the response shows them. Groups are committed in the order in which the partition receives them, so the outcome of equal t values is the same on every run.

The four beats of a group must follow one another on ``rt_step_in``. A configuration beat must not split a group.

The rule for a new t below zero is made in release 1.3, as a change to the routed partition of release 1.2. Release 1.2 orders a new t below zero like any other number, so that it wins against any larger committed t.

Init
~~~~

An init beat starts new queries on all eight lanes of a group. Every lane's stack is emptied, its overflow group is released and its truncated mark is cleared. Lanes with their push bit set then hold one entry, the lane word (the root). Each lane's record is set to t = ``TMAX``, primitive ``0xffffffff``, instance ``0xffffffff`` and barycentrics 0. Until a thread's first init beat after reset, its record is undefined.

Configuration
~~~~~~~~~~~~~

A configuration beat writes register ``push_mask`` (bits 18 to 11) with lane word 0. It has no response. The register takes effect for every beat that the RTU sent after it and for none sent before it, in every partition. The block holds further configuration beats, but not step beats, until all four partitions have applied the write. The ``part`` field is ignored. An unknown address is ignored.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - reset
     - bits
   * - 0x00
     - ``CTRL``
     - 0x00000001
     - bit 0: spilling enabled; other bits read as written and have no effect
   * - 0x01
     - ``TMAX``
     - 0x7f800000
     - t written into a record by an init beat

Operand reads
-------------

An operand read returns one field of the records of 16 lanes (lanes 0 to 15 or 16 to 31) of one warp. Returns from one partition come in the order of their requests. Returns from different partitions can come in any order, and the tag tells them apart. The tag is only carried, and any value may repeat. Without bank conflicts, the data is valid at the west pins at most 10 cycles after the cycle in which the request was taken.

A read sees, for each lane, the record of the last hit group or init of that lane whose responses had all left ``rt_step_out`` at or before the edge that takes the read, or of a later one. Groups and inits still in flight at that time may or may not be seen, each lane on its own.

Order and collisions
--------------------

* Beats for one partition are answered in the order in which they were taken. Responses of different partitions can interleave in any order.
* No response waits for a later beat.
* Beats for one thread take effect in order. A push followed by a pop of the same entry returns the pushed word, whichever beats they are in, also where the other entry of the same 64-bit stack word is written in between. Hit groups of the two lanes that share a record word commit without losing either lane's fields.
* A spill and a later fill of one thread always return the spilled entries, including when the spill waits in the top.
* Two partitions that return operands in the same cycle are both served, one after the other.
* Configuration beats follow the rule above against steps in flight.

Reset
-----

``rst_n`` is sampled at each rising edge and must stay low for at least four edges. It resets all control state: every stack is empty, every overflow group is free, no thread is truncated, ``CTRL`` and ``TMAX`` take their reset values, and all queues and credits are cleared. SRAM contents are kept but records read as undefined until their next init. In the first cycle after the edge that samples ``rst_n`` low, ``rt_step_in_ready`` and ``vrf_opr_req_ready`` are low. In that cycle and the next, a response or an operand return may still be offered. Each one is the complete and correct response or return of a beat or read taken before that edge, and a response counts as a transfer when it is taken. From the third cycle on, ``rt_step_out_valid`` and ``vrf_opr_rsp_valid`` are low while reset lasts. Every other beat and read in flight is lost and gets no response. A ready output rises only once all logic behind it is out of reset, at most four cycles after the first edge that samples ``rst_n`` high. A beat or read that is taken in the first cycle after that is served normally.

Partition channels
------------------

The partition (``tsb_part``) has the ports below. ``rst_n`` comes from the top's second reset register and is registered once more inside. Every input is captured by a register next to its pin, and every output is driven by one.

Each channel carries one word per cycle at most, marked by ``valid``. A channel with back-pressure uses credits: the receiver has a fixed number of slots (given below), the sender starts with that many credits after reset, spends one for each word, and the receiver returns one by a one-cycle pulse on ``credit`` each time it frees a slot. The number of cycles between the ports is free, because no credit is spent before it has been returned. The top sends nothing to a partition until two cycles after its own logic leaves reset, so the partition is out of reset when the first word arrives.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``step_in_valid``, ``step_in_beat``
     - in
     - 1, 288
     - request beats and configuration markers, 8 slots
   * - ``step_in_credit``
     - out
     - 1
     - a step input slot is free
   * - ``step_out_valid``, ``step_out_beat``
     - out
     - 1, 288
     - response beats, 2 slots at the top
   * - ``step_out_credit``
     - in
     - 1
     - a response slot at the top is free
   * - ``opr_req_valid``, ``opr_req_warp``, ``opr_req_half``, ``opr_req_field``, ``opr_req_tag``
     - in
     - 1, 3, 1, 2, 6
     - operand reads, 4 slots
   * - ``opr_req_credit``
     - out
     - 1
     - an operand request slot is free
   * - ``opr_rsp_valid``, ``opr_rsp_tag``, ``opr_rsp_data``
     - out
     - 1, 6, 512
     - operand returns, 2 slots at the top
   * - ``opr_rsp_credit``
     - in
     - 1
     - a return slot at the top is free
   * - ``spill_valid``, ``spill_fill``, ``spill_thread``, ``spill_data``
     - out
     - 1, 1, 8, 128
     - spill (``spill_fill`` low) or fill request (high), 4 slots at the top
   * - ``spill_credit``
     - in
     - 1
     - a spill slot at the top is free
   * - ``fill_valid``, ``fill_thread``, ``fill_data``
     - in
     - 1, 8, 128
     - fill data, at most 2 requests outstanding, no back-pressure
   * - ``cfg_ack``
     - out
     - 1
     - a configuration marker has been applied

A configuration marker is a beat of kind 3 sent by the top into the partition's step stream. It is applied when it leaves the step input queue and produces no response. The partition pulses ``cfg_ack`` once for each marker.

In ``spill_data`` and ``fill_data``, entry ``k`` of the group (0 the oldest) is in bits ``32k+31`` to ``32k``. Spills and fill requests of one partition travel on one channel and are served by the top in order. The spill engine of the column (partitions 0 and 2 west, 1 and 3 east) keeps partition ``p``'s thread ``t`` in row ``{p[1], t[7:1]}``, half ``t[0]``, of its bank.
