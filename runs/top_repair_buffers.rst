Repair buffers of the top by net
================================

The release layout of the top (top run 7) holds 7,904 repair cells: 4,905 ``rebuffer``, 2,895
``load_slew``, 3 ``wire`` buffers and 101 ``remap`` gates. This record sorts them by the synthesized net
they serve, sets them against the repeaters that each wire needs from its resistance and capacitance,
and proposes settings for the next top run. Nothing here was changed in the flow.

Method
------

``make top-repair-nets`` (``flow/repairs.mk``, ``scripts/repair_nets.tcl``) reads the final DEF of the
top with the kit's LEF files and the partition abstract, the synthesized netlist, the slow Liberty of the
kit, the spill bank and the partition's budget view, the functional constraints and the extraction of the
``setup_slow`` stage. Every repair cell is traced back through the flow's buffers and inverters to the
driver that the synthesized netlist has: a register or gate output, a partition pin or a top port. A
remapped gate stands for the synthesized net that its loads took, and a buffer behind a scan lockup latch
is counted on that latch. A buffer that can't be traced, or a netlist line that can't be parsed, stops
the script (``make repair-nets-test`` plants both faults and a missing layout).

A net is named by its register or partition pin. A net driven by an unnamed gate is named by the partition
pin, port, macro pin or register that it feeds (``logic into`` where that lies behind more gates), and the
same pin of several partitions is written ``u_part*``. Bits group into a bus by their name without the
index. For every tree the script gives the fanout in the synthesized netlist, the driver's distance to its
farthest load (reach), the routed wire of the whole tree and its main layer, the worst slew and net
capacitance, and the setup slack at the driver at SS. The stage at which each repair cell first appears
comes from the stage netlists of the run. The session's worst setup slack is 7.2 ps, against 5.7 ps in
the flow's own final report.

The counts below take only the bits that carry at least one repair cell. The repair cells of the whole
top fall on the stages as follows.

.. list-table:: Repair cells of the top by the stage that added them (top run 7)
   :header-rows: 1

   * - stage
     - repair cells
     - what runs there
   * - placement
     - 2,309
     - buffers kept from the timing-driven passes of global placement, then the slew repair
   * - scan
     - 326
     - the slew repair that builds the scan enable tree
   * - clock tree
     - 2,827
     - setup repair at the first timing with propagated clocks (WNS -499 ps before it)
   * - global route
     - 2,442
     - the design repair on global routes, almost all of it the router's own edge-rate rule for nets
       that run into or over the partitions
   * - later stages
     - 0
     - hold and the routed setup repair add no repair cells

Placement left 2,649 cells and the clock tree stage took 340 of them out again.

Wire RC and the repeaters it needs
----------------------------------

The technology LEF carries no RESISTANCE or CAPACITANCE for the routing layers, so the per-um values
come from the platform's ``setRC.tcl``, which the flow also uses for its estimates. The buffers are
taken from the SS Liberty. The drive resistance is the slope of the 50 % delay between 23 and 92 fF at a
40 ps input slew, averaged over rise and fall, and the intrinsic delay is that line's value at no load.

.. list-table:: Repeaters at SS (kit Liberty, slow corner)
   :header-rows: 1

   * - cell
     - drive (kOhm)
     - intrinsic (ps)
     - input (fF)
     - output slew (ps/fF)
   * - BUFx2_ASAP7_75t_R
     - 2.82
     - 36.1
     - 0.51
     - 7.07
   * - BUFx4f_ASAP7_75t_R
     - 1.41
     - 34.5
     - 0.95
     - 3.57
   * - BUFx6f_ASAP7_75t_R
     - 0.95
     - 33.4
     - 1.12
     - 2.40
   * - SDFHx1_ASAP7_75t_R (QN)
     - 5.8
     - -
     - -
     - 13.7

A partition's output pins drive like a BUFx4 (3.9 ps/fF of output slew in its budget view), so a bus that
starts at a partition pin needs no buffer at its driver.

The segment delay of a repeated line is d0 + Rd (c l + Cin) + r l (Cin + 0.38 c l), so the delay per
micron is least at l = sqrt((d0 + Rd Cin) / (0.38 r c)). The slew at the end of a segment is taken as
the driver's output slew at its load plus ln 9 times the wire's Elmore delay, and the top's limit is the
kit's 320 ps (the top's constraints set no max_transition, and the partition's view sets 266 to 320 ps on
its input pins). The segment length is the smaller of the two.

.. list-table:: Segment length per layer for BUFx4f_ASAP7_75t_R (setRC.tcl, SS Liberty)
   :header-rows: 1

   * - layer
     - r (Ohm/um)
     - c (fF/um)
     - delay optimum (um)
     - slew limit (um)
     - delay at optimum (ps/um)
   * - M3
     - 36.3
     - 0.154
     - 130
     - 180
     - 0.80
   * - M4
     - 20.3
     - 0.189
     - 157
     - 199
     - 0.75
   * - M5
     - 19.3
     - 0.172
     - 169
     - 216
     - 0.69
   * - M6
     - 11.9
     - 0.176
     - 212
     - 252
     - 0.60
   * - M7
     - 12.5
     - 0.147
     - 226
     - 278
     - 0.54

With BUFx2 the slew limit falls to 184 um on M6 and 210 um on M7, and the optimum stays within 3 %. A bit
then needs ceil(L / l) - 1 repeaters along its wire, and one more beside a register or gate whose own
output slew would pass the limit before the far load (112 um for an x1 register on M6). L is taken once
as the reach and once as the routed wire per bit, which gives the range in the table. A net of more than
eight loads is counted by load instead, with 0.6 fF for each pin plus its wire, 88 fF for each BUFx4f
and one buffer above every eight.

Results
-------

.. list-table:: The 20 buses with most repair cells (top run 7, SS, setup_slow extraction)
   :header-rows: 1

   * - bus
     - bits
     - repair cells
     - at placement / scan / clock tree / global route
     - fanout
     - reach mean / max (um)
     - routed per bit (um)
     - main layer
     - worst slew (ps)
     - setup slack (ps)
     - RC needs
     - excess
   * - u_return/u_east_column/merge_word[*]
     - 518
     - 1,467
     - 823 / 9 / 95 / 540
     - 1
     - 118 / 178
     - 136
     - M6
     - 160
     - 323.0
     - 470 to 510
     - 878
   * - u_part*/step_in_beat[*]
     - 280
     - 1,216
     - 263 / 0 / 624 / 329
     - 4
     - 193 / 211
     - 350
     - M7
     - 150
     - 72.3
     - 429 to 664
     - 551
   * - scan_en
     - 1
     - 653
     - 9 / 311 / 324 / 9
     - 54
     - 298
     - 12,396
     - M3
     - 152
     - constant
     - 135
     - 518
   * - u_part2/step_out_beat[*]
     - 287
     - 521
     - 0 / 0 / 353 / 168
     - 2
     - 153 / 223
     - 162
     - M6
     - 160
     - 70.3
     - 54 to 86
     - 435
   * - u_part0/step_out_beat[*]
     - 288
     - 513
     - 0 / 0 / 350 / 163
     - 2
     - 153 / 227
     - 160
     - M6
     - 186
     - 78.8
     - 75 to 90
     - 423
   * - u_part*/fill_data[*]
     - 168
     - 434
     - 0 / 0 / 366 / 68
     - 2
     - 82 / 114
     - 138
     - M7
     - 216
     - 94.6
     - 1 to 4
     - 263
   * - rt_step_out_beat[*]
     - 163
     - 383
     - 267 / 0 / 23 / 93
     - 3
     - 77 / 128
     - 95
     - M6
     - 177
     - 145.6
     - 31 to 38
     - 266
   * - logic into u_router/u_step_merge/rt_step_out_beat[*]/D
     - 75
     - 258
     - 161 / 0 / 13 / 84
     - 288
     - 48 / 118
     - 138
     - M6
     - 154
     - 36.4
     - 49
     - 202
   * - u_part1/step_out_beat[*]
     - 119
     - 171
     - 0 / 0 / 89 / 82
     - 2
     - 103 / 129
     - 125
     - M6
     - 145
     - 102.6
     - 0
     - 171
   * - logic into u_return/u_west_column/merge_word[*]/D
     - 11
     - 163
     - 113 / 0 / 42 / 8
     - 267
     - 57 / 81
     - 486
     - M3
     - 124
     - 7.2
     - 40
     - 123
   * - u_part3/step_out_beat[*]
     - 131
     - 152
     - 0 / 0 / 69 / 83
     - 2
     - 89 / 134
     - 106
     - M6
     - 155
     - 114.6
     - 0
     - 152
   * - logic into u_return/u_east_column/merge_word[*]/D
     - 17
     - 150
     - 107 / 0 / 41 / 2
     - 368
     - 44 / 71
     - 276
     - M3
     - 154
     - 43.6
     - 39
     - 111
   * - u_part3/opr_rsp_data[*]
     - 144
     - 148
     - 0 / 0 / 42 / 106
     - 3
     - 87 / 102
     - 89
     - M5
     - 171
     - 200.7
     - 0
     - 148
   * - u_part1/opr_rsp_data[*]
     - 108
     - 111
     - 0 / 0 / 30 / 81
     - 3
     - 87 / 104
     - 90
     - M5
     - 173
     - 189.2
     - 0
     - 111
   * - logic into u_spill/g_slice[*]/u_slice/rmw_data[*]/D
     - 22
     - 107
     - 84 / 0 / 16 / 7
     - 128
     - 45 / 65
     - 179
     - M3
     - 161
     - 106.0
     - 42
     - 65
   * - logic into u_router/step_in_beat[*]/D
     - 19
     - 106
     - 74 / 0 / 11 / 21
     - 286
     - 27 / 57
     - 232
     - M3
     - 149
     - 33.2
     - 33
     - 73
   * - u_part0/opr_rsp_data[*]
     - 86
     - 93
     - 0 / 0 / 26 / 67
     - 3
     - 85 / 99
     - 88
     - M5
     - 168
     - 116.2
     - 0
     - 93
   * - u_part2/opr_rsp_data[*]
     - 77
     - 78
     - 0 / 0 / 16 / 62
     - 3
     - 82 / 91
     - 85
     - M5
     - 149
     - 225.1
     - 0
     - 78
   * - u_return/u_east_column/merge_valid
     - 1
     - 69
     - 47 / 1 / 18 / 3
     - 16
     - 84
     - 2,007
     - M3
     - 156
     - 233.3
     - 13
     - 56
   * - u_spill/g_slice[*]/u_slice/fill_data[*]/D
     - 55
     - 55
     - 0 / 0 / 0 / 55
     - 1
     - 41 / 48
     - 47
     - M6
     - 99
     - 257.9
     - 0
     - 55

The excess is the count less the upper figure of the RC need with a driver-side buffer on every bit that
a register or gate drives over more than 50 um (589 for the east merge bus, 171 for the fill bus, 117 for
``rt_step_out_beat``). The spill buses carry few repair cells (``u_part2/spill_data[*]`` 30,
``u_part0`` 19, ``u_part3`` 17, ``u_part1`` 6), and all of them lie under the segment length. The
configuration packets reach the partitions on the step-in broadcast, so they have no bus of their own.

Over all 136 buses the wire RC and the loads need 1,546 to 1,890 repeaters with BUFx4f (1,996 to 2,335
with BUFx2, 1,410 to 1,765 with BUFx6f), and 2,296 with a driver-side buffer on every long register or
gate output. The repair placed 7,904, so about 5,600 to 6,400 of them are more than the wires need. No
routed net comes near the slew limit, since the worst slew on any tree is 216 ps against 320 ps.

Which cells the wires need
--------------------------

Only the longest buses need repeaters for their length. The east merge bus runs from the east column's
registers to its single load, 118 um on average and 178 um at most on M6. Its x1 registers
cannot drive that far within the slew limit, so most of its 518 bits need one buffer beside the register
(or an x2 register) and none along the wire. It has 2.8 per bit, one every 42 um. The step-in broadcast
reaches all four partitions, 193 um on average and 350 um of wire per bit on M7, and needs 1.5 to 2.4
repeaters per bit, where it has 4.3. The step-out buses of the west partitions (``u_part0``, ``u_part2``)
run 153 um on average and up to 227 um, so only their longest bits need a repeater, and the east
partitions' step-out buses need none. The operand return from every partition (85 to 87 um on M5, from
a partition pin that drives like a BUFx4) and the fill bus (82 um on M7) need no repeater at all.

Causes of the excess
--------------------

* Buffers kept from timing-driven placement (2,309 cells). Global placement runs the repair in its
  timing-driven passes and keeps the result below its overflow limit. These come before the real
  parasitics and the clock tree, on ideal clocks, and they hold 823 of the east merge bus's 1,467 cells,
  267 of ``rt_step_out_beat``'s 383 and most cells on the high-fanout select nets (``logic into ...``).
  The east merge bus keeps 323 ps of setup slack, so none of its cells is there for timing.
* The edge-rate rule over the partitions (about 2,400 cells at global route). The router's design
  repair sharpens edges on nets that run into or over the hardened partitions, to about 113 ps at SS,
  against crosstalk. No limit of this project asks for it, because the top's slew limit is 320 ps and
  crosstalk is not part of sign-off. It put 540 cells on the east merge bus, 329 on the step-in
  broadcast, 163 to 168 on each west step-out bus and 62 to 106 on each operand return bus, which
  needs none by its RC.
* Setup repair at the clock tree (2,827 cells). The first timing with propagated clocks failed by
  499 ps on 1,585 endpoints, and the repair buffered the paths into and out of the partitions, with
  624 cells on the step-in broadcast, 350 to 353 on each west step-out bus and 366 on the fill bus. These
  paths now keep 70 to 95 ps. The fill bus's wire needs no repeater, so its buffers isolate loads and
  stand in for stronger drivers. How many of these a repeated line of the right size would save cannot
  be shown without a layout run.
* Slew repair on high-fanout nets. ``scan_en`` has 653 cells for 14,262 loads, where its load needs about
  135 BUFx4f. Its tree was built at the scan stage (311 cells), and the setup repair at the clock tree
  added 324 more, although the net is constant in the functional mode. Why that repair buffered it is not
  shown by this analysis. The select nets of the return and step merge muxes (fanout 128 to 368) carry
  65 to 258 cells each against 33 to 49 by load.
* Not causes here. The flow sets no maximum wire length (3 ``wire`` buffers in all), the hold stages
  add no repair cell (the trees hold 201 hold buffers, of which 91 on ``u_part3/step_out_beat[*]`` and
  91 on the spill bank's write data), and the 101 remapped gates sit on logic, not on the long wires.

Proposal
--------

The changes below are ordered by the cells they are expected to save. Each is a setting of the top's
flow, and none was run.

.. list-table:: Proposed settings and their expected effect (estimates from this analysis)
   :header-rows: 1

   * - change
     - where
     - repair cells expected to go
   * - ``global_placement -timing_driven -keep_resize_below_overflow 0`` keeps the timing weights and
       leaves the netlist to the slew repair that follows
     - ``flow/top/place.tcl``
     - most of the 2,309 from placement, less those that the clock tree's setup repair puts back where
       timing needs them
   * - turn off the router's edge-rate repair over hardened blocks, which is a setting of the tool and
       belongs with its other settings
     - ``tools/``
     - about 2,400 of the 2,442 from global route (about 30 were slew and long-wire repairs)
   * - place repeaters on the long buses before the slew repair, BUFx4f every 212 um on M6 and 226 um on
       M7, and one beside each x1 register of the east merge bus, then let ``repair_design`` see them
     - ``flow/top/place.tcl``
     - replaces the placement and setup buffers of those buses with about 470 to 510 on the east merge
       bus, 430 to 660 on the step-in broadcast and 130 to 180 on the west step-out buses
   * - keep the scan enable tree out of the setup repair (``set_dont_touch`` on its nets after the scan
       stage), since the net is constant in the functional mode
     - ``flow/top/cts.tcl``
     - up to 324

A repeater plan of this kind walks the bits of each long bus, finds the driver and the farthest load, and
inserts ``insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net NET -location {X Y} -buffer_name NAME
-net_name NAME`` at each multiple of the segment length along the Manhattan path from driver to load,
with the layer's segment length from the table above. The buses are found by query from the partition
pins and the registers named in the table.

With the first two changes alone the top would hold about 3,200 repair cells, as long as the setup
repair at the clock tree puts back none of the placement buffers. With all four, about 2,300 to 3,200
are expected, which is the 1,546 to 2,296 that the RC and the loads need plus the setup buffers that the
clock tree stage still places. A layout run must confirm these counts, the slack of the step and fill
buses and the congestion.

Not checked
-----------

No layout was run with these settings. The RC values are the kit's estimates from ``setRC.tcl``, and the
per-um figures of the extraction (``rcx_patterns.rules``) were not set against them. The model takes one
layer per bus, its main one, while each bus runs on M3 to M7 (the main layer holds 26 % to 73 % of the
wire). Paths through the spill banks rest on their typical-only view and are estimates. The cause of
the 324 setup repair cells on ``scan_en`` is not shown.
