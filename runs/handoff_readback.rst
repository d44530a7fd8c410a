Hand-off views and their read-back
==================================

The hand-off set of release 1.1 (partition run 21, top run 10, commit 97189db) was built with ``make
handoff`` (``flow/handoff.mk``) in the release run's clone, on its build folder, once ``make signoff`` had
passed, so that every stage database was reused and nothing was laid out again, and then read back with
``make handoff-readback``.

The first two attempts stopped, on two faults of the flow that were then fixed in commits that change no
layout input. The third, from the fixed commit on the same build folder, wrote the manifest, and the
read-back passed with every worst slack equal to sign-off's.

Attempts
--------

The first attempt ran ``make -j3 risk-paths handoff``. The hand-off target runs ``make part-layout`` in a
make of its own, and most likely two makes brought the partition's stage keys up to date at once, so that one of them
lost the key file that it was renaming::

  mv: cannot stat 'build/tsb_part/keys/synth.key.new': No such file or directory
  make[1]: *** [Makefile:57: build/tsb_part/keys/synth.key] Error 1

Each key check now writes a temporary file of its own (``scripts/content_key.sh``, commit 4c36eac).

The second attempt ran ``make handoff`` alone and wrote every view, but the manifest step refused the three
latency files that release 1.1 added to the set::

  manifest: tsb_part/tsb_part_ff.latency is no view that the hand-off knows
  make[1]: *** [flow/handoff.mk:136: build/handoff/MANIFEST.tsv] Error 1

``flow/handoff/manifest.py`` names each file's view by its extension and now knows ``.latency`` (commit
fe4bbf2). The third attempt ran, on commit b873fac and the same build folder::

  make handoff HANDOFF_RUN="partition run 21, top run 10 (release 1.1)"
  make handoff-readback
  make handoff-readback-test

The views of the second attempt were up to date and were kept, so the manifest names commit 97189db for
each of them, with a modified tree, since sign-off's ``--record`` had rewritten ``runs/signoff.csv`` in the
clone. No other file differed from the commit.

The set
-------

The folder holds 64 files, 497 MB, listed with their checksums in ``MANIFEST.tsv``: for each level the GDS,
the LEF abstract, the routed netlist, one SPEF (the kit has one set of extraction rules, which serves every
corner), and a Liberty view and a stand-alone SDC for each corner (SS, TT, FF) and mode (``func``,
``shift``), the partition's registers' mean insertion delay of each corner (``tsb_part_<corner>.latency``),
and the flat timing reports of the four sessions. Both SPEFs are extracted with the cut resistances that
sign-off sets (``flow/spef.tcl``). From the release run's databases the set took 36 minutes with one
session at a time. The abstract has 546 signal pins on the west edge and 580 on the east edge, and its
``VDD`` and ``VSS`` pins have 31 shapes each on M9 and 218 each on M8.

Read-back
---------

The read-back loads only the hand-off folder and the kit. The block's abstract is read with each of its six
timing models into a scratch wrapper placed in a die of 287.84 x 492.50 um: the abstract has its 1,126
signal pins and the ``VDD`` and ``VSS`` pins on M9, and each model has setup checks on 310 input pins in
functional mode (311 in shift mode, with ``scan_en``) and clocked arcs to 814 outputs, as in release 1.0.
The wrapper's own slack is printed but not judged. Each level is then timed from its netlist, SPEF and the
SDC of the view, with the kit's libraries of the corner, and the top with the partition's view of the same
corner and mode.

.. list-table:: Worst slack of each read-back session, release 1.0 and 1.1 (ps)
   :header-rows: 1

   * - level
     - mode
     - release
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF hold
   * - partition
     - func
     - 1.0
     - +31.3
     - +29.0
     - +88.0
     - +17.2
     - +10.4
   * - partition
     - func
     - 1.1
     - +20.9
     - +25.7
     - +88.4
     - +16.5
     - +8.4
   * - partition
     - shift
     - 1.0
     - +1,871.2
     - +29.0
     - +1,904.5
     - +17.2
     - +8.7
   * - partition
     - shift
     - 1.1
     - +1,872.1
     - +25.7
     - +1,905.3
     - +16.5
     - +8.4
   * - top
     - func
     - 1.0
     - +11.4
     - +26.6
     - +185.6
     - +16.3
     - +6.6
   * - top
     - func
     - 1.1
     - +37.2
     - +29.2
     - +172.3
     - +17.1
     - +9.0
   * - top
     - shift
     - 1.0
     - +1,585.5
     - +26.6
     - +1,688.4
     - +16.3
     - +6.6
   * - top
     - shift
     - 1.1
     - +1,566.1
     - +29.2
     - +1,680.8
     - +17.1
     - +9.0

The worst of each level is judged against ``runs/signoff.csv`` of the release run with a tolerance of 1% of
the period (9.37 ps). Every figure matches, and the folder check passes::

  level     slack   readback   signoff     diff  limit  where
  tsb_part  setup       20.9      20.9     +0.0   9.37  func ss  pass
  tsb_part  hold         8.4       8.4     +0.0   9.37  func ff  pass
  tsb_top   setup       37.2      37.2     +0.0   9.37  func ss  pass
  tsb_top   hold         9.0       9.0     +0.0   9.37  func ff  pass

  readback: PASS, 32 files and 12 timing sessions

``make handoff-readback-test`` caught its three planted faults on this set::

  readback_faults: missing file caught: flat/func_fast/clocks.tsv is missing
  readback_faults: moved figures caught: tsb_part setup slack 20.9 ps differs from sign-off's 39.7 ps by more than 9.37 ps
  readback_faults: missing session caught: no timing of tsb_top in func mode at ss

The partition's setup margin at SS, +20.9 ps on ``rst_n`` into its reset register, is below release 1.0's
+31.3 ps and stands in ``signoff/pending`` (``part_setup_margin``). Slacks through the SRAM macros rest on
their typical-only models and are estimates. The top's worst setup path no longer passes a macro: it runs
from ``rt_step_out_ready`` into the step merge's arbiter.

Not checked
-----------

The delays of the block's timing models were not compared
with its netlist's timing, and the models are written without the on-chip variation derates, since the
timer sets them aside while writing a model. The GDS was not checked. No chip-level route was tried against
the abstract. The copied abstract and netlists keep the first line that the router writes into its files.
