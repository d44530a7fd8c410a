Release 1.1 run
===============

Release 1.1 is commit 97189db. It was cloned into a new folder beside the locked files, with an empty build
folder, and built and signed off as a new user would::

  git clone ... && ln -s EMPTY_FOLDER build
  make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
  signoff run signoff/tsb_part.toml --release -j 12 --out build/signoff_release/part
  signoff run signoff/tsb_top.toml --release -j 12 --out build/signoff_release/top

Its layouts are partition run 21 and top run 10. They give the same cell counts, sign-off slacks, bank
leads and routed balance as partition run 20 and top run 9, the development runs of the same flow at the
same thread count. Release 1.0 is commit
3182b99, with partition run 18 and top run 7 (``runs/release.rst``). Its layouts were built again from
commit 3182b99 for this record, with the same cell counts and flow figures, and sign-off's power check was
run on them alone, so that both releases' power can be broken down by class.

.. image:: top_route_1_1.png
   :width: 300
   :alt: routed top of run 10 with the four partition abstracts and the central channel

.. image:: part_route_1_1.png
   :width: 300
   :alt: routed partition of run 21 with its eight banks along the east and west edges

Both pictures are drawn by ``make top-route-image`` and ``make part-route-image`` from the final layouts.

What changed
------------

The RTL, the constraints' budgets, uncertainties, derates and exceptions are those of release 1.0. The
layout flow changed in four places:

* Every SRAM bank is clocked ahead of the registers around it, by a lead derived from its paths
  (Floorplan, Clock tree, SRAM banks), so that no hold buffer is needed on a bank pin.
* The top's trunk is balanced against the partitions' registers at SS and at FF, its register tree is fed
  from the trunk's middle, and the partition writes its registers' mean insertion delay beside its views.
* The top repairs hold at FF on the routed extraction, not on the global routes.
* The partition's final extraction, which flat timing and the views read, counts the resistance of the
  cuts.

Sign-off
--------

::

  SIGNOFF PASS tsb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels, since the clone stands beside the locked copy. The layouts of
both levels took 27 minutes, the partition's sign-off 39 minutes and the top's 62 with 12 jobs, the own
checks 40 minutes, and the whole ``make signoff`` 168 minutes.

Release bars
------------

After the record, ``signoff run --release`` was run for each level on the same clone and layouts, one
level at a time with its own output folder. A release run compares every figure with the record and lets
nothing stay open::

  SIGNOFF PASS tsb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 29 minutes and the top's 42. The record check passed all 26 of its items at each
level.

Sign-off figures
----------------

.. list-table:: Sign-off figures of both releases
   :header-rows: 1

   * - figure
     - partition, 1.0 (run 18)
     - partition, 1.1 (run 21)
     - top, 1.0 (run 7)
     - top, 1.1 (run 10)
   * - setup slack, SS (ps)
     - +31.3
     - +20.9
     - +11.4
     - +37.2
   * - hold slack, FF (ps)
     - +8.7
     - +8.4
     - +6.6
     - +9.0
   * - clock latency of the level's registers at SS (ps)
     - 296.5
     - 296.6
     - 447.9
     - 491.2
   * - skew of the level's registers, sign-off's figure (ps)
     - 15.7
     - 17.1
     - 49.2
     - 115.5
   * - port skew, functional, worst corner (ps)
     - 7.4
     - 7.8
     - 14.2
     - 21.9
   * - clock slew at TT (ps)
     - 41.2
     - 42.2
     - 35.4
     - 53.9
   * - IR drop VDD / VSS (estimate)
     - 0.41% / 0.31%
     - 0.43% / 0.31%
     - 1.05% / 1.62%
     - 1.02% / 1.78%
   * - power at TT on the workload (estimate)
     - 63.94 mW
     - 63.97 mW
     - 294.46 mW
     - 294.51 mW
   * - cells, synthesized / routed
     - 36,730 / 44,995
     - 36,730 / 43,409
     - 27,931 / 43,381
     - 27,931 / 40,645
   * - cell area (um2)
     - 8,130
     - 7,983
     - 7,970
     - 7,724
   * - wire length (mm)
     - 419.8
     - 420.6
     - 776.9
     - 776.3
   * - SLVT share of the routed cells (``make targets``)
     - 1.9%
     - 4.4%
     - 8.7%
     - 8.5%

Sign-off's report lines of the worst paths and clocks (``report.json`` of each level)::

  tsb_part setup/func/SS          0.020911 ns (at least 0), rst_n to reset_n$_DFF_P_/D
  tsb_part hold/func/FF           0.00842 ns (at least 0), opr_rsp_data[408]$_DFF_P_/QN to u_collector.g_entry[1].low_data[145]$_DFF_P_/SI
  tsb_part port_skew/func/SS/clk  0.0077355 ns (at most 0.04685), step_in_credit$_SDFF_PP0_/CLK at 0.2889, mean 0.2966; 0 of 1396 port registers over
  tsb_part slew/func/TT           42.242 ps (at most 60), step_in_beat_q[280]$_DFF_P_/CLK; 0 of 13217 pins over
  tsb_top setup/func/SS          0.037176 ns (at least 0), rt_step_out_ready to u_router.u_step_merge.u_arbiter.grant[3]$_DFF_P_/D
  tsb_top hold/func/FF           0.008995 ns (at least 0), u_part3/step_out_beat[135] to u_router.u_step_merge.g_slots[3].u_slots.g_slot[1].data[135]$_DFF_P_/D
  tsb_top port_skew/func/SS/clk  0.021926 ns (at most 0.04685), u_router.u_step_merge.rt_step_out_beat[106]$_DFFE_PP_/CLK at 0.5131, mean 0.4912; 0 of 3240 port registers over
  tsb_top slew/func/TT           53.936 ps (at most 60), u_router.u_step_merge.g_slots[3].u_slots.g_slot[1].data[117]$_DFF_P_/CLK; 0 of 14212 pins over

The top's skew and clock slew come from the step merge's gated branches behind partition 3, whose nets
the router takes over the partitions (Floorplan, Clock tree, Skew). The worst clock slew at TT is at a
leaf of that branch (``g_slots[3]``, 53.9 ps against a limit of 60 ps). The worst functional port skew is
a step merge output register (``rt_step_out_beat[106]``, 21.9 ps at SS against a limit of 46.9 ps), which
arrives 21.9 ps after the top's mean. Its cause was not traced.

The partition's SLVT cells rose from 867 to 1,910, and the block's share from 3.2% to 5.2% (limit 28%).
The repair swapped them in on paths that were not traced. Clocking a bank ahead takes its lead from the
setup room of the paths into it (Floorplan, Clock tree, SRAM banks), which is the likely place. The
partition's leakage rose by 0.010 mW with them.

The top's clock latency rose by 43 ps because its register tree is now fed from the trunk's middle through
a delay chain, so that the partitions, whose clock pins sit further down the trunk, meet it at both
corners.

Margins
-------

.. list-table:: Margins of release 1.0 and what became of them
   :header-rows: 1

   * - margin
     - 1.0
     - 1.1
     - cause of the change
   * - partition setup, SS
     - +31.3
     - +20.9
     - ``rst_n`` into the reset register, which now carries three hold buffers for shift-mode hold at FF
   * - partition hold, FF
     - +8.7
     - +8.4
     - the endpoint closest to the repair's aim (5 ps past the 8 ps uncertainty) is a scan hop into the
       collector
   * - top setup, SS
     - +11.4
     - +37.2
     - the east spill slice's write mask no longer runs through hold buffers into its bank
   * - top hold, FF
     - +6.6
     - +9.0
     - hold repaired on the routed extraction
   * - flat setup, SS, top / partitions
     - +11.4 / +34.1
     - +30.5 / +41.6
     - the top's worst is now ``rt_step_out_ready`` into the step merge's arbiter
   * - flat hold, FF, top / partitions
     - +6.6 / +10.7
     - +8.8 / +8.4
     - the partitions' worst is the scan hop of the partition's own sign-off
   * - tightest partition side / top side of the port budgets
     - +40.6 / +50.2
     - +23.4 / +63.6
     - the operand request inputs of ``u_part1``, whose clock pin arrives 25.6 ps late at SS

The partition's setup margin fell by 10.4 ps. Its worst path starts at ``rst_n`` and ends at the reset
register's data pin, and it holds three hold buffers that shift-mode hold at FF asks for, because that
register's leaf arrives 31 ps after the earliest register of the partition, which is the reference of the
shift-mode port delays. The 10.4 ps bought no hold buffers elsewhere. They are the side effect of the
rebuilt tree and are listed as open (``part_setup_margin``). Every other setup path of the partition keeps
at least the +31.3 ps of release 1.0, and the operand request inputs keep exactly that figure.

The partition's hold margin fell by 0.3 ps and stays above the repair's aim. The tightest partition side
of the port budgets fell by 17.2 ps and stays positive. It is ``opr_req_tag[2]`` into ``u_part1`` at
+23.4 ps, and the same pin keeps +35.8 to +36.3 ps in the other three copies (``runs/flat_ports.tsv``), so
12.6 ps of the fall go with ``u_part1``'s late clock pin (``trunk_balance`` in ``signoff/pending``). The
rest was not traced.

Cells by class
--------------

Both tables come from ``make part-cell-classes`` and ``make top-cell-classes`` on each release's routed
netlist.

.. list-table:: Partition cells by class
   :header-rows: 1

   * - class
     - 1.0 (run 18)
     - 1.1 (run 21)
   * - synthesized
     - 36,730
     - 36,730
   * - removed by the repair
     - -352
     - -484
   * - clock tree and SRAM clock buffers
     - 909
     - 917
   * - hold buffers
     - 3,755
     - 2,089
   * - repair buffers and remapped logic
     - 3,945
     - 4,149
   * - port buffers and lockup latches
     - 8
     - 8
   * - routed, without taps
     - 44,995
     - 43,409

.. list-table:: Top cells by class
   :header-rows: 1

   * - class
     - 1.0 (run 7)
     - 1.1 (run 10)
   * - synthesized
     - 27,931
     - 27,931
   * - removed by the repair
     - -148
     - -176
   * - clock tree, trunk and bank buffers
     - 892
     - 894
   * - hold buffers
     - 6,486
     - 3,916
   * - repair buffers and remapped logic
     - 7,904
     - 7,764
   * - port buffers and lockup latches
     - 316
     - 316
   * - routed, without taps
     - 43,381
     - 40,645

The hold buffers fell by 1,666 in each partition and by 2,570 at the top, 9,234 in the block. By endpoint
(``runs/hold_buffers.rst``), the SRAM pins lost all of theirs (1,947 in the partition, 1,638 at the top),
and the top's paths out of the partitions went from 3,093 to 1,788. The partition's repair added 204
cells, 173 of them remapped gates and 31 rebuffers, and took out 132 more synthesized cells. The top's
repair buffers fell by 140, which leaves the plan of the long buses' repeaters to be built (Top repair
buffers, ``runs/top_repair_buffers.rst``).

Power by class
--------------

Both tables come from ``make part-cell-power`` and ``make top-cell-power``, which sum sign-off's power of
each instance by the same classes, at TT on the bench workload. Release 1.0's columns come from the same
script on its rebuilt layouts and their power check. They are estimates. Sign-off's total adds
the SRAMs' power that the configuration states (28.0 mW in each partition, 18.0 mW at the top) and, at the
top, the four partitions' totals.

.. list-table:: Partition power by class (mW, estimates)
   :header-rows: 1

   * - class
     - 1.0 (run 18)
     - 1.1 (run 21)
   * - SRAMs, Liberty
     - 24.165
     - 24.164
   * - flip-flops
     - 5.432
     - 5.436
   * - other synthesized cells
     - 2.174
     - 2.175
   * - clock tree buffers
     - 2.478
     - 2.480
   * - SRAM clock buffers
     - 0.123
     - 0.192
   * - hold buffers
     - 0.597
     - 0.493
   * - repair buffers and remapped logic
     - 0.968
     - 1.025
   * - port buffers and lockup latches
     - 0.006
     - 0.006
   * - all instances
     - 35.944
     - 35.970
   * - sign-off total
     - 63.944
     - 63.970

.. list-table:: Top power by class (mW, estimates, partitions left out)
   :header-rows: 1

   * - class
     - 1.0 (run 7)
     - 1.1 (run 10)
   * - spill banks, Liberty
     - 6.018
     - 6.019
   * - flip-flops
     - 4.610
     - 4.628
   * - other synthesized cells
     - 2.342
     - 2.286
   * - clock tree, trunk and bank buffers
     - 1.948
     - 1.995
   * - hold buffers
     - 0.780
     - 0.608
   * - repair buffers and remapped logic
     - 4.758
     - 4.777
   * - port buffers and lockup latches
     - 0.226
     - 0.317
   * - all instances
     - 20.683
     - 20.631
   * - sign-off total, the partitions included
     - 294.458
     - 294.511

The hold buffers that were taken out switched little: the partition's 1,666 fewer saved 0.104 mW, and the
top's 2,570 fewer 0.172 mW. In the partition the two buffers of each bank's clock took 0.069 mW of that
back, since they switch every cycle, and the 173 more remapped gates 0.037 mW, so the partition's power
is 0.026 mW above release 1.0. The top saved 0.052 mW on its own cells, and the block's total is 0.053 mW
above release 1.0, all of it in the partitions. The SRAMs take 79% of the block's total, their Liberty
power and their stated power together. Of a partition's standard cells, the flip-flops take 46% of the
power, the clock tree and the bank clock buffers 23% and the hold buffers 4%.

Report lines::

  tsb_part 1.0   total   63.94 mW on the run test=workload, mode func, corner TT
  tsb_part 1.1   total   63.97 mW on the run test=workload, mode func, corner TT
  tsb_top  1.0   figures: power_mw=38.683 (the top's own, from the power check alone)
  tsb_top  1.1   power_mw 294.511 (runs/signoff.csv)

Own checks
----------

Every own check of ``make signoff`` passed on the layouts of this run, in the same make:

* the floorplan checks of the partition (``check_floorplan: all targets met``) and the layout targets of
  both levels and the block (``targets: all met``), whose test refused all 24 planted faults;
* flat timing in the four sessions, every context and mode passing (Flat timing of the release layouts),
  with 5 of 5 planted faults refused;
* the scan flush of the routed partition (four chains of 3,303, 3,303, 3,303 and 3,304 flip-flops) and of
  the routed top with its partitions (chains of 16,764, 16,764, 16,764 and 16,768, 67,060 flip-flops),
  with the three planted chain faults caught;
* the reset x-check at both levels (6 and 28 control outputs known after reset) and its planted faults;
* the scan link proof of the routed partition and its planted fault;
* the cell classes of both levels and their test, and the clock sink report at SS and FF.

``make risk-paths``, ``make handoff`` and ``make handoff-readback`` are outside ``make signoff`` and were
run on the same build folder (Known risks on the release layouts, ``runs/handoff_readback.rst``). The risk
paths passed on 97189db. ``make handoff`` stopped there at its manifest, which did not know the
partition's latency files, and passed after the fix of commit fe4bbf2, with the read-back and its planted
faults.
``make ci`` passed in clean clones with an empty ``HOME``, of commit 97189db in 28 minutes on four threads
and of commit b873fac in 17 minutes on eight. The lock check was not applicable in those clones, which have
no locked copy beside them.

Not checked
-----------

* Of the drop of the tightest partition side of the port budgets, from +40.6 to +23.4 ps, only the 12.6 ps
  between ``u_part1`` and the other copies was traced, to that partition's late clock pin.
* The partition's 1,043 added SLVT cells and the top's worse functional port skew were not traced to
  their paths.
* Release 1.0's power by class comes from its layouts rebuilt from commit 3182b99 and sign-off's power
  check run on them alone (``--only power``), not from the release 1.0 run itself. That run's totals,
  63.944 mW and 38.683 mW for the top's own cells, equal release 1.0's records.
* Power, IR drop and every path through an SRAM rest on the abstract SRAM models and are estimates.
