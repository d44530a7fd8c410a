Hold buffers by endpoint
========================

The hold repair inserts its buffers at FF, and the cell classes (Cells added by the layout flow) sort
them only by the pins at the two ends of each chain of buffers. To show which hold check each buffer pays
for, ``scripts/cell_classes.py`` also follows every chain from its last buffer forward through the
combinational cells to the first flip-flop, latch, clock gate, SRAM, partition pin or port, and classes
the chain by these endpoints. A chain whose endpoints are all scan pins (scan data, scan enable, lockup
latch inputs and scan outputs) is a scan hop when a register launches it, and a scan chain at the ports
when it starts or ends at a port or a partition pin. Every other chain takes the first class in the
order of the tables that it reaches: an SRAM pin group, a partition input, an output port, a start at a
partition output, a start at an input port, a clock gate enable, and last a register data input. A chain
that reaches more than one class is counted in the first and is also counted in a line of its own. A
chain that reaches any other pin (a clock pin, for example) or no endpoint stops the script, and so does
a table that does not sum to the hold buffers of the cell classes.

The hold to meet is read from the constraints and the Liberty files. The library hold is the range of
the hold tables, over all slews, of the cells that each class reaches, from the FF sequential libraries
and the SRAMs' typical views. Every check also carries the 8 ps of hold uncertainty of both modes. The
SRAMs take a hold of 50 ps on all four pin groups, rise and fall. The constraints derate the SRAM models
by 10% on their cell delays, which moves the macro's clock to output but not its checks: sta reads a
library hold of 50.0 ps and a required time of 58.0 ps at ``we_in`` in a case of one flip-flop and one
``fakeram_256x64``, with and without the derate. The SRAM rows rest on the typical-only views and are
estimates.

The figures are those of release 1.0 (partition run 18 and top run 7 on commit 3182b99), read with
``make part-cell-classes`` and ``make top-cell-classes`` on the release netlists, with the partition
view that the top was laid out with. They are counts on the routed netlists, and no timing was run for
them. The cell classes of both levels come out as in Cells added by the layout flow.

Partition
---------

Half of the partition's hold buffers (1,947 of 3,755) sit in front of the SRAMs, and 1,833 of them on
the write data. The input ports take 1,286, most of them behind the step-in inputs, whose capture
registers stand next to the pins. Three chains reach an SRAM address pin and a register data input at
once.

.. list-table:: Hold buffers of the partition, runs 18 (release 1.0) and 21 (release 1.1)
   :header-rows: 1

   * - endpoint class
     - release 1.0
     - release 1.1
     - hold to meet
     - set by
   * - ``fakeram7_128x64`` address (``addr_in``)
     - 43
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram7_128x64`` write data (``wd_in``)
     - 966
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram7_128x64`` write enable (``we_in``)
     - 10
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram7_128x64`` chip enable (``ce_in``)
     - 10
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram_256x64`` address (``addr_in``)
     - 35
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram_256x64`` write data (``wd_in``)
     - 867
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram_256x64`` write enable (``we_in``)
     - 8
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram_256x64`` chip enable (``ce_in``)
     - 8
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - output ports
     - 11
     - 73
     - 0 ps minimum output delay
     - partition constraints
   * - input ports
     - 1,286
     - 1,293
     - 20 ps minimum input delay, then the flip-flop's hold (-29.9 to +24.2 ps)
     - partition constraints (Port budgets, Hold across the boundary)
   * - clock gate enables
     - 0
     - 0
     - clock gate hold at FF
     - FF sequential library
   * - register data inputs
     - 142
     - 286
     - flip-flop hold at FF, -29.9 to +24.2 ps
     - FF sequential library
   * - scan shift hops
     - 348
     - 416
     - scan data hold at FF, -20.9 to +27.6 ps
     - skew between the two registers' clock leaves at FF
   * - scan shift at ports
     - 21
     - 21
     - 0 ps minimum input and output delay in shift mode
     - shift mode constraints
   * - hold buffers
     - 3,755
     - 2,089
     -
     -
   * - reach more than one class
     - 3
     - 3
     -
     -

The 21 chains at the scan ports are 18 behind ``scan_in`` and 3 on ``scan_en`` into scan enable pins,
which the cell classes count among the functional hold buffers at the ports.

Top
---

The top's largest class is the 3,093 hold buffers on the paths from the partition outputs into the top's
registers: 2,390 on ``opr_rsp_data`` into the slots of the return columns and 703 on ``step_out_beat``
into the step merge. No hold chain of the top ends on a partition input. At FF the partitions' registers
are clocked 9 to 22 ps after the top's (Floorplan, Clock tree), which by itself gives these paths more
hold margin, so the mean skew does not account for this class. These paths were not timed for this
record. The spill banks take 1,638 hold buffers, 1,575 of
them on the write data, and the input ports 1,158.

.. list-table:: Hold buffers of the top, runs 7 (release 1.0) and 10 (release 1.1)
   :header-rows: 1

   * - endpoint class
     - release 1.0
     - release 1.1
     - hold to meet
     - set by
   * - ``fakeram7_256x256`` address (``addr_in``)
     - 51
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram7_256x256`` write data (``wd_in``)
     - 1,575
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram7_256x256`` write enable (``we_in``)
     - 5
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - ``fakeram7_256x256`` chip enable (``ce_in``)
     - 7
     - 0
     - 50 ps after the macro's clock
     - SRAM view, typical only
   * - partition inputs
     - 0
     - 0
     - the partition view's hold at its input pins
     - skew between the top's registers and the partitions' at FF
   * - output ports
     - 0
     - 0
     - 0 ps minimum output delay
     - top constraints
   * - partition outputs
     - 3,093
     - 1,788
     - flip-flop hold at FF (-29.9 to +24.2 ps) after the partition view's clock to output
     - skew between the top's registers and the partitions' at FF
   * - input ports
     - 1,158
     - 1,506
     - 0 ps minimum input delay, then the flip-flop's hold (-29.9 to +24.2 ps)
     - top constraints
   * - clock gate enables
     - 0
     - 0
     - clock gate hold at FF
     - FF sequential library
   * - register data inputs
     - 82
     - 33
     - flip-flop hold at FF, -29.9 to +24.2 ps
     - FF sequential library
   * - scan shift hops
     - 497
     - 563
     - scan data hold at FF, -25.5 to +27.9 ps
     - skew between the two registers' clock leaves at FF
   * - scan shift at ports or partition pins
     - 18
     - 26
     - 0 ps minimum input and output delay in shift mode
     - shift mode constraints
   * - hold buffers
     - 6,486
     - 3,916
     -
     -
   * - reach more than one class
     - 2
     - 1
     -
     -

Of the two chains that reach more than one class, one reaches a spill bank's write data and a register
data input, and one, from ``rt_step_in_valid``, reaches a clock gate enable and a register data input.
The 18 chains at the scan ports are 16 behind ``scan_in`` and 2 on ``scan_en``.

Release 1.1
-----------

The release 1.1 column comes from the layouts of its release run, partition run 21 and top run 10, read
the same way. With the banks clocked ahead of their registers (Floorplan, Clock tree, SRAM banks) no hold
buffer is left on any SRAM pin at either level, which removes 1,947 buffers from the partition and 1,638
from the top. The top's hold at FF is no longer repaired on the global routes, whose estimate of the
step merge's gated clock nets had put 3,093 buffers on the paths out of the partitions; 1,788 remain,
repaired on the routed extraction, where those nets still run late (Clock schedule of the banks and the
balance between the levels). The other classes moved with the rebuilt trees: the partition's register
data inputs by +144 and its scan hops by +68, the top's input ports by +348 and its scan hops by +66.
