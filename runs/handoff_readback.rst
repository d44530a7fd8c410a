Hand-off views and their read-back
==================================

The hand-off set of the release layouts (partition run 18, top run 7, commit 3182b99) was built with
``make handoff`` (``flow/handoff.mk``) in a clone of a later commit that shares the release run's build
folder, so that every stage database was reused and nothing was laid out again. It was then read back with
``make handoff-readback`` and ``make handoff-readback-test``::

  make -j4 handoff HANDOFF_RUN="partition run 18, top run 7 (release 1.0 on commit 3182b99)"
  make -j2 handoff-readback
  make handoff-readback-test

The set holds 61 files and a manifest, 503 MB: for each level the GDS, the LEF abstract, the routed
netlist, one SPEF (the kit has one set of extraction rules, which serves every corner), and a Liberty view
and a stand-alone SDC for each corner (SS, TT, FF) and mode (``func``, ``shift``), and the flat timing
reports of the four sessions. The manifest names each file's level, view, corner, mode, layout runs and the
commit that made it (8335375 for the views, 4d4c46b for the flat reports, both with a clean tree). The
SDCs give every port delay as the number that it resolves to at that corner, with a comment on its
derivation, and source no installed script. From the release run's databases the set took 30 minutes with
four sessions side by side, most of it the twelve constraint files and the six block timing models.

Read-back
---------

The read-back loads only the hand-off folder and the kit. Each file is checked against its checksum in the
manifest. The block's abstract is read with each of its six timing models into a scratch wrapper placed in
a die of 287.84 x 492.50 um: the abstract has its 1,126 signal pins and the ``VDD`` and ``VSS`` pins on M9,
and each model has setup checks on 310 input pins in functional mode (311 in shift mode, with
``scan_en``) and clocked arcs to 814 outputs. The wrapper's own slack is printed but not judged. Each level
is then timed from its netlist, SPEF and the SDC of the view, with the kit's libraries of the corner, and the
top with the partition's view of the same corner and mode.

.. list-table:: Worst slack of each read-back session (ps)
   :header-rows: 1

   * - level
     - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF hold
   * - partition
     - func
     - +31.3
     - +29.0
     - +88.0
     - +17.2
     - +10.4
   * - partition
     - shift
     - +1,871.2
     - +29.0
     - +1,904.5
     - +17.2
     - +8.7
   * - top
     - func
     - +11.4
     - +26.6
     - +185.6
     - +16.3
     - +6.6
   * - top
     - shift
     - +1,585.5
     - +26.6
     - +1,688.4
     - +16.3
     - +6.6

The worst of each level is judged against ``runs/signoff.csv`` with a tolerance of 1% of the period
(9.37 ps)::

  level     slack   readback   signoff     diff  limit  where
  tsb_part  setup       31.3      31.3     -0.0   9.37  func ss  pass
  tsb_part  hold         8.7       8.7     +0.0   9.37  shift ff  pass
  tsb_top   setup       11.4      11.4     +0.0   9.37  func ss  pass
  tsb_top   hold         6.6       6.6     +0.0   9.37  func ff  pass
  readback: PASS, 32 files and 12 timing sessions

The planted-fault test refused all three of its faults::

  readback_faults: missing file caught: flat/func_fast/clocks.tsv is missing
  readback_faults: moved figures caught: tsb_part setup slack 31.3 ps differs from sign-off's 50.1 ps by more than 9.37 ps
  readback_faults: missing session caught: no timing of tsb_top in func mode at ss

Slacks through the SRAM macros rest on their typical-only models and are estimates, among them the top's
worst setup path, which ends at a spill bank's write data pin.

Not checked
-----------

The delays of the block's timing models were not compared with its netlist's timing, and the models are
written without the on-chip variation derates, since the timer sets them aside while writing a model. The
GDS is checked by its checksum only. No chip-level route was tried against the abstract. The copied
abstract and netlists keep the first line that the router writes into its files.
