Top run 4 and its sign-off
==========================

Top run 4 is the top flow (``make top-gds``) on the RTL of commit edeac7b, with the partition views
of partition run 15. It went through the whole sign-off run (``signoff run signoff/tsb_top.toml
--record``, eight threads) after the partition's own run had passed on the same partition GDS.

Changes since run 3
-------------------

Run 3's timing-only sign-off run failed in three ways, each of which this run fixes.

.. list-table::
   :header-rows: 1

   * - run 3 report line
     - cause
     - fix
   * - setup/func/SS -68.5 ps, ``u_part1/scan_out[2]`` to ``u_part2/scan_in[2]``; output_setup -153.2 ps to ``scan_out[3]``
     - the partition views carry scan arcs without a ``scan_en`` condition, so the links between
       partitions and into ``scan_out`` were timed as functional half-cycle paths
     - false paths in the functional SDC through the partitions' scan inputs and to ``scan_out``,
       resting on the scan link proof of the routed partition netlist
   * - -27.9 ps from ``u_step_merge.u_arbiter.first`` to ``rt_step_out_beat``
     - the round-robin grant was computed in the cycle in which it selected 288 bits from eight slots
     - the grant is registered from the slot queues' next state (commit fbc5394)
   * - port_skew 60.1 ps against 46.85 ps on 108 ``rt_step_out_beat`` registers; clock slew 61.2 ps at TT
     - the beat register sat behind a clock gate of its own, whose subtree spread its arrivals; the
       tree was built to the slew limit itself
     - the beat register holds its value by an enable on the free clock, and the tree is built to 50 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (timing only)
     - run 4
   * - setup slack, func SS
     - -153.2 ps (functional paths -28.2 ps)
     - +12.3 ps
   * - hold slack, worst (FF)
     - +4.9 ps
     - +4.9 ps
   * - port skew
     - 85.3 ps
     - 39.2 ps (limit 46.85 ps)
   * - clock slew at TT
     - 61.2 ps
     - 48.5 ps (limit 60 ps)
   * - placed cells
     - 52,828
     - 54,344
   * - IR drop VDD / VSS
     - not run
     - 0.99% / 1.64% (limit 2%, estimate)
   * - power (typical, workload)
     - not run
     - 295.4 mW, 280.1 mW of it in the SRAMs of all levels (estimate)

The worst setup path of the layout tool runs from ``u_step_merge.g_slots[3].u_slots.head_select[0]``
to ``rt_step_out_beat[240]`` (+11.2 ps), and the next ones from a spill slice's ``rmw_mask[1]`` to the
write data pins of its spill bank (+11.7 ps).

Sign-off report
---------------

::

   PASS  equiv, rtl, structure, crossings, macros, grid, routing, lvs, drc, placement, size, design
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     lines 100 % (1054 of 1054), branches 100 % (415 of 415)
   PASS  mutants      90 % (27 of 30), control 95 % (19 of 20)
   PASS  ir           VDD 0.99429 % at load_slew11563, VSS 1.6431 % at rebuffer6153
   PASS  levels       build/signoff/tsb_part/report.json says PASS
   PASS  goals        932.8, 927.5, 498.2 and 8 against 900, 900, 450 and 10
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: tsb_write_buffer.sv:157:
         Assertion failed in tsb_tb.dut.u_u_part2.u_arbiter.g_stack[0].u_buffer
   SIGNOFF FAIL tsb_top (not signed off): 28 passed; failed: gatesim

Gate-level simulation at the top runs the top's netlists with the partitions as RTL, from three
random starts and from all ones. Every run stopped at time 0 on a partition assertion. The partition's
own reset register could read high before the reset from ``rst_n`` had passed the top's two reset
registers and its own, and the assertions then judged random state. The RTL bench shows the same
failure from random starts (Verilator with ``+verilator+rand+reset+2``). The partition's own
gate-level simulation had passed, because there all four partitions run as netlists, which hold no
assertions. Commit f121ee7 lets every assertion hold from the fifth clock edge on; the twelve tests
then passed from three random starts each, and synthesis of the changed RTL gives byte-identical
netlists at both levels, so the layout stands.

Second whole run
----------------

The partition passed its whole run again on the RTL of commit f121ee7, and the top's whole run was
then repeated on the same layout, with the same figures::

   PASS  gatesim      24 of 24 items passed
   PASS  levels       build/signoff/tsb_part/report.json says PASS
   SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in ``runs/signoff.csv``. The layout targets that sign-off does not measure
(``make targets``) pass on both levels with these reports: block SLVT share 3.9%, IR drop of both
levels together 1.50% on VDD and 1.89% on VSS against 3%.
