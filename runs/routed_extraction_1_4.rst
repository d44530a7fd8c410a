Routed timing on sign-off's extraction (release 1.4)
====================================================

Sign-off extracts every layout with the open extractor and the cut resistances of ``flow/spef.tcl``. The
flow's final timing, the top's routed stages, the timing views and the flat run read that extraction.
Four stages did not: the partition's route and ECO stages, the change stage of release 1.3 and the top's
route stage timed their routed wires on the layout tool's own extractor. Two of them act on what they
read. The partition's ECO stage repairs hold up to the 9 ps floor that flat timing needs, guards setup
while it does so and decides when to stop, and the change stage chooses the threshold swaps that win
back the setup that the change takes.

Cause
-----

The layout tool's extractor was compared with sign-off's on the routed partition of run 28, rebuilt on
this machine from commit 5486ba8 with the figures of run 28 at every stage. Net by net, over 44,240 nets
of the route stage's layout:

.. list-table::
   :header-rows: 1

   * - extraction
     - resistance against sign-off's (median)
     - capacitance against sign-off's (median, mean)
   * - layout tool, as the stages ran it
     - 0.982
     - 1.133, 1.169
   * - layout tool, with the cut resistances set in the technology
     - 0.982 (unchanged)
     - 1.133, 1.169
   * - open extractor without the cut resistances
     - 0.450
     - 1.000

So the layout tool's extractor counts the cuts itself and ignores the technology's values, and its error
is the capacitance, not the cuts. The open extractor is the one that leaves the cuts out, because the
kit's technology LEF gives them no resistance, which is why ``flow/spef.tcl`` sets them. Setting the cut
resistances inside the layout tool would have changed nothing.

Endpoint by endpoint against sign-off's slack on the final layout of run 28 (setup in the functional
mode at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - reading
     - setup, 193 endpoints within 30 ps of sign-off's worst: flow minus sign-off, median
     - sign-off's worst setup endpoint (``opr_req_field_q[1]``, +34.3 ps)
     - worst hold endpoint (``reset_n``, shift mode, +10.8 ps)
     - hold at FF, all endpoints: flow minus sign-off, median (functional, shift)
   * - flow timer on the layout tool's extraction (the ECO stage's reading)
     - -3.97 ps
     - +29.4 ps
     - +9.3 ps
     - +0.63, +1.19 ps
   * - flow timer on sign-off's extraction (the final timing's reading)
     - -3.20 ps
     - +31.1 ps
     - +10.3 ps
     - 0.00, -0.02 ps

The extraction explains 0.8 ps of the stage's setup error on the critical endpoints and 1.0 ps of its
worst hold. Across all endpoints the layout tool's extraction read hold better than sign-off, so the ECO
stage left endpoints above its floor that sign-off reads below it.

Fix
---

``flow/extraction.tcl`` holds one procedure, ``extract_routed``. It writes the stage's DEF, runs
``flow/spef.tcl`` on it in the open extractor and leaves the SPEF for the stage to read. The partition's
route and ECO stages, the change stage and the top's route stage call it, so every stage that times
routed wires reads the extraction that sign-off makes, from one script. The route stages only report; the
ECO and change stages act on it. The margins and the floor of the ECO stage are unchanged.

Results
-------

Partition run 29 is run 28's flow with the shared extraction, and change run 11 is release 1.3's change
on run 29. Both were made in the release 1.4 run from an empty folder (``runs/release_1_4.rst``), with the
same figures as a development run beside it.

.. list-table:: Partition ECO stage (functional mode at SS for setup, the worst of both modes at FF for hold)
   :header-rows: 1

   * - figure
     - run 28 (before)
     - run 29 (after)
   * - route stage, setup / hold, as the stage reads them
     - +32.0 / +6.3 ps
     - +29.7 / +5.0 ps
   * - ECO stage at its end, setup / hold
     - +29.4 / +9.3 ps
     - +29.7 / +10.3 ps
   * - final timing of the flow, setup / hold
     - +29.7 / +10.3 ps
     - +29.7 / +10.3 ps
   * - sign-off, setup / hold
     - +34.3 / +10.8 ps
     - +31.6 / +11.0 ps
   * - sign-off's worst setup endpoint as the stage reads it
     - +29.4 ps (``opr_req_field_q[1]``)
     - +30.1 ps (``opr_req_tag_q[2]``)
   * - setup within 30 ps of sign-off's worst, stage minus sign-off, median
     - -3.97 ps
     - -1.58 ps
   * - nets routed again by the ECO
     - 1,000
     - 1,354
   * - hold buffers in the partition
     - 2,494
     - 2,656
   * - cells (taps excluded)
     - 43,696
     - 43,858

On sign-off's extraction the route stage reads hold 1.3 ps lower, and more endpoints lie under the 9 ps
floor, so the ECO stage pads 162 more hold buffers. Sign-off's setup fell from +34.3 to +31.6 ps. The
hold repair lengthened the operand request tag's input paths (on ``opr_req_tag[2]`` it sized the second
hold buffer from BUFx2 to BUFx4), which lost 10 ps (41.7 to 31.6 ps), within the stage's guard of 28 ps
on its own reading. Every other input path lost about 1.7 ps, because the register that sign-off takes
as the port budgets' reference, the one nearest the mean clock arrival at SS, is clocked 1.6 ps later
(320.5 against 318.9 ps). Hold at sign-off rose from +10.8 to +11.0 ps. The
hold buffers move further from the aim of about 1,900 (``hold_buffer_aim``).

.. list-table:: Change stage of release 1.3 (functional mode at SS)
   :header-rows: 1

   * - figure
     - change run 9, on run 28 (before)
     - change run 11, on run 29 (after)
   * - start, setup / hold, as the stage reads them
     - +29.4 / +9.3 ps
     - +29.7 / +10.3 ps
   * - start, sign-off
     - +34.3 / +10.8 ps
     - +31.6 / +11.0 ps
   * - into ``win_mask``: start, after routing the change
     - +68.5 ps, -41.0 ps
     - +81.9 ps, -10.2 ps
   * - after threshold swaps, as the stage reads it
     - +29.4 ps (31 cells)
     - +31.8 ps (13 cells)
   * - sign-off of the change, setup / hold
     - +32.5 / +11.2 ps
     - +30.6 / +11.2 ps
   * - setup the change cost at sign-off (allowed: 1 ps)
     - 1.8 ps
     - 1.1 ps
   * - nets rerouted, as sign-off counts them
     - 734
     - 750

The change stage still cannot steer to sign-off's figure. The change moved sign-off's reference register
1.1 ps later (321.6 ps), and every input path with it, while the stage read the same paths 1.7 ps
better than at its start. Its worst end after the swaps is the operand request tag's input at +31.8
ps, which sign-off reads at +30.6 ps.

What still differs
------------------

With the extraction mended, the flow's timer and sign-off's still read port paths differently, because
of how the port budgets' reference register is taken:

* In a session with both corners loaded, the constraints' at_mean_arrival procedure takes one register, the one nearest the
  mean clock arrival at both corners together, as the reference of every port budget. Sign-off times each
  corner alone and takes the register nearest that corner's mean. On run 28 the flow's reference was
  clocked 3.3 ps after the mean at SS, which the input paths lost at setup. That offset moves with every
  change of the clock loads, as the change of release 1.3 shows above.
* The layout tool takes the reference register's early arrival as the capture edge of an output delay at
  setup, with the common path's credit, where sign-off takes its late arrival. The scan outputs, behind
  their lockup latches, read +29.7 ps in the flow and +70.6 ps at sign-off on run 28. No other output
  comes within 40 ps of the worst setup.

Neither is a matter of extraction, and the flow keeps both. The first is why the change's setup cost
stays open (``eco1_part_setup``).

Not run or not changed
----------------------

The top's route stage only reports, and its layout is not compared against its own earlier extraction
here. No ECO script or patch became unneeded: the change of release 1.3 is still made by
``flow/eco1/`` on the rebuilt partition. The endpoint comparisons above were made by a scratch script
that read sign-off's timing tables and a flow session of each layout; it is not part of the flow.
