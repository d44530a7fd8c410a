Flat timing of the release layouts
==================================

The release layouts, partition run 18 and top run 7 on commit 3182b99, were timed flat with
``make flat-timing`` (``scripts/flat_timing.tcl`` in sta, one session for each mode and corner, one
thread each). The partition netlist stands in all four places with its own extraction under each instance
path, and the top reads the extraction of its last routed stage. Each session loads one corner and the
top's constraints of its mode, with 5% early and late derates and 10% on the SRAM models, so every figure
here is an estimate. The partition's port budgets are read from its constraints, which hold the second set.

First session: 16 misses on the scan links
------------------------------------------

The first functional session at SS missed setup on 16 endpoints::

  setup  -121.1  u_part1>top>u_part2  u_part1/scan_lockup_2/Q  u_part2/step_out_beat[143]$_DFF_P_/SI
  setup   -95.1  u_part0>top>u_part1  u_part0/scan_lockup_0/Q  u_part1/opr_rsp_data[3]$_DFF_P_/SI
  setup   -46.3  top>u_part0          scan_lockup_top_3/Q      u_part0/step_in_beat_q[74]$_DFF_P_/SI

They are the scan data pins of the 16 chain heads, one behind each partition scan input, fed from the
previous segment's lockup latch, which opens on the falling edge. In functional mode ``scan_en`` is 0, so
these pins are never taken, but the flip-flop's scan data check keeps a default arc without a condition,
which case analysis does not remove. The top's constraints used to cut these links with false paths. Now
the partition's functional view leaves the checks out and its shared view conditions them on ``scan_en``,
so the top's constraints need no exception, and the flat run disables the same 16 checks, each found by
tracing a scan input through its buffers to exactly one scan data pin (commit 40fb7e3). The scan link
proof (``make scan-link-proof``) shows on the routed partition that every load of a scan input is such a
pin. The shift sessions time these links against the 10 ns period.

Results
-------

The functional sessions were run again with that change (both shift sessions are unchanged by it).

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - failing
     - hold WNS (ps)
     - failing
   * - func, SS
     - +11.4
     - 0
     - +26.6
     - 0
   * - func, FF
     - (+235.8)
     - 0
     - +6.6
     - 0
   * - shift, SS
     - +1,587.7
     - 0
     - +26.6
     - 0
   * - shift, FF
     - (+1,762.3)
     - 0
     - +6.6
     - 0

Setup at FF is not judged. Worst slack by level:

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
   * - ``u_part0`` to ``u_part3``
     - +34.1
     - +29.3
     - +10.7
     - +4,410.4
   * - top
     - +11.4
     - +26.6
     - +6.6
     - +1,587.7

Worst paths::

  setup func SS  +11.4  top          u_spill.g_slice[1].u_slice.rmw_mask[0]$_DFF_P_/QN -> u_spill.g_slice[1].u_slice.u_bank.u_bank/wd_in[32]
  hold  func FF   +6.6  top          u_spill.g_slice[0].u_slice.g_side[1].u_slots.g_slot[0].data[115]$_DFF_P_/QN -> ...g_slot[1].data[115]$_DFF_P_/SI
  hold  func SS  +26.6  top          u_spill.g_slice[0].u_slice.g_side[1].u_slots.occupied[3]$_DFF_P_/QN -> ...g_slot[1].data[128]$_DFF_P_/SI
  setup shift SS +1587.7 u_part3>top u_part3/scan_lockup_0/Q -> scan_out[0]

The top's setup margin is set by the spill slice's write mask into the write data pins of its spill bank,
through four hold buffers that the bank's 55 ps hold time (typical view with its 10% derate) needs at FF.
The hold margin is set by a scan hop between two slots of a spill slice, timed in functional mode as well.

Clock arrival at the flip-flops (ps), midway between early and late:

.. list-table::
   :header-rows: 1

   * - level
     - SS clock pin
     - SS mean
     - SS skew
     - FF mean
     - FF skew
   * - ``u_part0``
     - 168.8
     - 448.3
     - 17.6
     - 281.6
     - 14.2
   * - ``u_part1``
     - 174.7
     - 454.2
     - 17.6
     - 287.6
     - 14.2
   * - ``u_part2``
     - 161.4
     - 439.3
     - 17.6
     - 274.5
     - 14.2
   * - ``u_part3``
     - 168.0
     - 445.7
     - 17.6
     - 280.7
     - 14.2
   * - top
     -
     - 447.9
     - 31.1
     - 265.3
     - 22.4
   * - whole block
     -
     - 447.1
     - 36.1
     - 277.8
     - 35.4

At SS the partitions' registers sit within 8.6 ps of the top's mean, and the skew across both levels
fell from 65.4 ps (top run 4) to 36.1 ps. At FF the partitions' registers are 9 to 22 ps later than the
top's, because the partition's tree scales less from SS to FF than the top's. The port slack of every
interface, with both sides of each budget, is given in the port budget document (Slack under the set in
force), and by pin and context in ``runs/flat_ports.tsv``.

Not checked
-----------

The typical corner, slew, capacitance and fanout limits, pulse width and coupling are not checked in the
flat run (each level's sign-off checks them). Every copy reads the same partition extraction, that of the
partition flow, which leaves the via resistance out.
