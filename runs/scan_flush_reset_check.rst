Scan flush and reset check
==========================

Two of the project's own checks cover what sign-off does not: a shift simulation through every scan chain
(``make part-scan-flush``, ``make top-scan-flush``) and a four-state simulation in which no control output
may be unknown after reset (``make reset-xcheck``). ``make dft-test`` runs both on planted faults and
fails if a fault passes.

Scan flush
----------

``scripts/scan_flush.py`` traces each chain in the netlist from ``scan_in[k]`` through buffers,
inverters, the SI pins of the scan flip-flops, lockup latches and the chains of hardened blocks to
``scan_out[k]``. Length and inversion parity come from that trace and from the Liberty function of every
cell on the path. It also fails when a flip-flop lies on no chain or a block's chain is used other than
once. The netlist is then simulated in four states with the scan enable high and a 10 ns shift clock,
with cell models that yosys writes from the kit's Liberty at run time and the project's models of the
clock gate and the SRAMs. Each chain gets a marker of 16 bits that names the chain, followed by 0011
repeated, for its length plus 80 cycles. A chain passes when ``scan_out[k]`` repeats the pattern after
exactly the traced length, with the traced polarity, and holds no unknown value once the chain is full.

The placed partition netlist (39,286 cells, 12,869 scan flip-flops) passed on all four chains in 30 s.

.. list-table:: Partition, placed netlist
   :header-rows: 1

   * - chain
     - flip-flops
     - lockup latches
     - inverters on hops
     - inversions
     - measured length
     - output
     - bits compared
     - mismatches
     - result
   * - 0
     - 3,217
     - 1
     - 10
     - 3,227
     - 3,217
     - inverted
     - 81
     - 0
     - pass
   * - 1
     - 3,217
     - 1
     - 18
     - 3,235
     - 3,217
     - inverted
     - 81
     - 0
     - pass
   * - 2
     - 3,217
     - 1
     - 24
     - 3,241
     - 3,217
     - inverted
     - 81
     - 0
     - pass
   * - 3
     - 3,218
     - 1
     - 4
     - 3,222
     - 3,218
     - true
     - 80
     - 0
     - pass

The lengths equal those that the stitching reported. The inverters on the hops are those that
placement left between a flip-flop's QN and the next SI, so the parity of a chain is not that of its
length alone.

``tests/cases/scan_faults.py`` plants three faults in copies of the same netlist and runs the check on
each (``make part-scan-flush-test``, 2 min 58 s for the plain run and the three variants). Each failed
with exit 1 on exactly the planted chains.

.. list-table:: Planted chain faults
   :header-rows: 1

   * - variant
     - change
     - failing chains
     - how it was seen
   * - cut
     - SI of the middle flip-flop of chain 1 tied low
     - 1
     - trace stops after 1,608 flip-flops, 1,609 flip-flops on no chain, 846 of 1,690 bits wrong
   * - swap
     - middle flip-flops of chains 0 and 3 exchange their SI nets
     - 0, 3
     - chains end at the other scan output, 40 and 39 bits wrong
   * - scan_enable
     - SE of the middle flip-flop of chain 2 tied low
     - 2
     - trace intact, simulation finds 62 of 81 bits wrong, 41 of them unknown

The top netlist with its own segments (the scan stage of the top flow) did not exist yet, so
``make top-scan-flush`` has not run on it. The same target was run with the synthesized top and the
placed partition (``TOP_SCAN_NETLIST=build/tsb_top/synth.v``, 70 s). All four top chains ran through
``u_part0`` to ``u_part3`` in order, with 12,868, 12,868, 12,868 and 12,872 flip-flops and four lockup
latches, and flushed with 0 mismatches over 84, 84, 84 and 80 bits at the traced length. The check
failed as it must, because the top's 12,121 flip-flops are not yet scan flip-flops on a chain.

Reset check
-----------

``tests/cases/reset_xcheck_top.sv`` and ``tests/cases/reset_xcheck_part.sv`` hold every input at its idle
value, keep ``rst_n`` low for eight edges, release it and run 16 cycles. The control outputs are checked
for X and Z after the last three edges in reset and in every cycle after release, 19 cycles in all. At
the top these are the four ready and valid ports and the six control outputs of each partition where it
stands. The run counts as proof only if the outputs start unknown.

.. list-table:: Reset check on the RTL
   :header-rows: 1

   * - bench
     - control outputs
     - unknown before reset
     - unknown after reset
     - result
   * - top
     - 28
     - 28
     - 0
     - pass
   * - lone partition
     - 6
     - 6
     - 0
     - pass

``tests/cases/reset_fault.py`` removes the reset of the step output's head pointer in a copy of the RTL
(``make reset-xcheck-test``). Both benches then fail. At the top ``rt_step_out_valid`` is unknown in 11
of the 19 cycles and each partition's ``step_out_valid`` in 13. In the lone partition ``step_out_valid``
is unknown in 15.

Routed netlists
---------------

The flush was repeated on the final netlists of partition run 15 and top run 4 (``make part-scan-flush
top-scan-flush`` with ``PART_SCAN_NETLIST`` and ``TOP_SCAN_NETLIST`` set to them, as ``make signoff`` does).
The routed partition passed on its four chains of 3,303, 3,303, 3,303 and 3,304 flip-flops. The routed top
passed on its four chains of 16,764 to 16,768 flip-flops, each running through the top's segment of 3,552
flip-flops and a lockup latch, then through ``u_part0`` to ``u_part3``, 67,060 flip-flops in all, with 0
mismatches and 0 unknown bits::

   chain   length  latches  inverters  inversions  measured  polarity  compared  mismatches  unknown result
   0        16764        5         88       16852     16764      true        84           0        0 pass
   1        16764        5        248       17012     16764      true        84           0        0 pass
   2        16764        5         88       16852     16764      true        84           0        0 pass
   3        16768        5         16       16784     16768      true        80           0        0 pass

After the RTL's assertions were changed to wait out the reset (commit f121ee7), the reset check
passed again at both levels and still failed on its planted fault.

Not checked
-----------

The simulations have no delays, so the flush shows the order and polarity of the chains but not shift
timing, hold on the hops or the lockup latches' margin, which belong to timing in the shift mode. The reset check runs the RTL with
idle inputs, so an unknown register whose value is masked until traffic arrives stays hidden. With the
reset of the step output's credit counter removed instead of the head pointer's, the outputs stayed
known and the bench's own check passed. The run still failed, but only on the RTL's assertion on that
counter. In RTL simulation an unknown condition also selects the else branch, which can hide an
unknown that a netlist would show.
