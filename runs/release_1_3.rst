Release 1.3 run
===============

Release 1.3 is built from commit 378654d, the change of ``runs/eco1_1_3.rst`` on release 1.2's flow. It
was cloned into a new folder beside the locked files, with an empty build folder, and built and signed off
as a new user would::

  git clone ... && ln -s EMPTY_FOLDER build
  make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
  git commit runs/signoff.csv                                    # commit 8ea77bf
  make eco1-handoff eco1-handoff-readback HANDOFF_RUN="release 1.3: change on partition run 28, top run 21"
  signoff run signoff/tsb_part_eco1.toml --release -j 10 --out build/signoff_release/part_eco1
  signoff run signoff/tsb_top_eco1.toml --release -j 12 --out build/signoff_release/top_eco1

``make signoff`` rebuilt release 1.2's partition and top (partition run 28, top run 21), applied the
change (change run 9's flow), and ran the command on all four configurations, then every own check of
both releases. The layouts took 15 minutes, the four sign-off runs 62 minutes with 12 jobs (13, 19, 12
and 18 minutes), and the own checks 66 minutes. The sign-off figures of all four configurations are the
figures of the development runs (partition run 28, top run 21 and change run 9): the same setup and
hold slack at both levels to 0.1 ps, the same 120 cells added and 734 nets rerouted, and the same flat
timing. The development build folder was not kept, so the DEF files were not compared byte for byte in
this run.

Sign-off
--------

::

  SIGNOFF PASS tsb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN tsb_part_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tsb_top_eco1 (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

The base configurations still pass: release 1.2's databases, the start of the change, sign off as they
did in release 1.2's run, with the same record rows. The lock check passed in all four.

The changed partition passes every check but one goal, the frozen table (120 cells added, none moved or
removed, ports, pins, outline and clock tree kept) and the equivalence with the synthesized patched RTL
among them. The open goal is the rerouted nets::

  OPEN  goals        2 of 3 items passed
        fail nets_rerouted: 734 (at most 446) [open: ...]

The top's change configuration fails three checks, each on the pending list:

* ``frozen``: "frozen.start is the final layout itself". The configuration signs off release 1.2's top
  unchanged, so its layout is its start, and the command refuses the table (a ``tool:`` row). The own
  check that stands in, ``build/eco1/top_unchanged.txt``, found the top's DEF and netlist equal to release
  1.2's and failed on a copy with one cell moved.
* ``goals``: cells_added and nets_rerouted are figures of the frozen table, so the run "measured no
  figure" (``tool:`` rows).
* ``levels``: it reads the changed partition's report, which says OPEN.

Release bars
------------

After the record, ``signoff run --release`` was run for each change configuration on the same clone and
layouts, one at a time with its own output folder::

  SIGNOFF FAIL tsb_part_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The release bars fail the partition on its one open goal, as they must (an open item fails under them).
Its record check passed all 26 items against the rows of ``runs/signoff.csv`` that the release run wrote.
The partition's run took 12 minutes.

::

  SIGNOFF FAIL tsb_top_eco1 (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

The top's change configuration fails the release bars on its three open checks: the frozen table and its
two goals, which the command cannot judge on an unchanged top (``tool:`` rows), and the levels check,
which reads the partition's release report above. Its record check passed all 26 items. The run took 25
minutes.

The release bars of the base configurations were not run again in release 1.3: their layouts are
release 1.2's, whose release bars passed (``runs/release_1_2.rst``).

Hand-off
--------

``make eco1-handoff`` wrote the changed design's hand-off on commit 8ea77bf, the record commit, with a
clean tree: 64 files, each with its commit, tree state and checksum in ``MANIFEST.tsv``. The changed
partition's GDS, netlist, SPEF and timing views, release 1.2's top with its SPEF and views, and the flat
timing of the change. ``make eco1-handoff-readback`` read it back in 12 timing sessions (both levels, both
modes, SS, TT and FF) and judged it against the record rows of ``tsb_part_eco1`` and ``tsb_top_eco1``::

  level     slack   readback   signoff     diff  limit  where
  tsb_part  setup       32.5      32.5     -0.0   9.37  func ss  pass
  tsb_part  hold        11.2      11.2     +0.0   9.37  shift ff  pass
  tsb_top   setup       46.7      46.7     +0.0   9.37  func ss  pass
  tsb_top   hold         9.1       9.1     +0.0   9.37  func ff  pass
  readback: PASS, 32 files and 12 timing sessions

The read-back's planted faults were caught: a missing file, a moved figure and a missing session.

Own checks
----------

The own checks of release 1.2 on the base layouts (``make -k -j4 part-check part-scan-flush
top-scan-flush reset-xcheck scan-link-proof dft-test targets targets-test flat-timing flat-timing-test
part-cell-classes top-cell-classes cell-classes-test top-clock-sinks``) all passed. ``make eco1-checks``
on the changed design passed every check but the compare of the timing views, which fails as listed
(``eco1_view_arcs``), so ``make signoff`` ended with status 2:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, changed partition alone and through the top
     - pass: four chains of 3,303 and 3,304 flip-flops, 16,764 to 16,768 through the top
   * - four-state reset check on the patched RTL
     - pass: every control output known after reset
   * - flat timing, four contexts, both modes, SS and FF
     - pass: setup +47.5 ps on the top's paths and +44.3 ps inside each partition (the compare path);
       hold at FF +8.8 and +12.7 ps
   * - known risks, with the latency of the change configuration's record
     - pass: compare into ``win_mask`` +44.3 ps, forwarded t +79.6 ps, operand return's tightest leg
       +164.2 ps, 8 of 10 cycles of latency
   * - layout targets of both levels
     - all met: SLVT 4.7% of the partition's cells (2,070 of 43,816), routed utilization 55.3%, the M6
       bands 34.1% free, IR 0.44% and 1.28% (estimates)
   * - timing views against release 1.2's
     - FAIL: pins and arcs equal; 5,788 tables of the slow functional view differ at all, the most by
       27.4 ps (the minimum period); the abstract equal pin by pin
   * - view and abstract compare on planted faults
     - pass: every planted fault refused
   * - the top against release 1.2, byte for byte
     - pass: DEF and netlist equal; a copy with one cell moved fails
   * - the patched bench on the release 1.2 RTL (``make eco1-old-bench``)
     - all 12 runs fail, as they must

These figures are those of the development build (``runs/eco1_1_3.rst``, Margins and Own checks).
Figures that rest on the abstract SRAM models (timing through the SRAMs, power and IR) are estimates.

What is not signed off
----------------------

Release 1.3 does not give SIGNOFF PASS under its change configurations: the partition's rerouted nets
miss the own target of 1% (``tsb_part_eco1:goals:nets_rerouted``), and the top's frozen table is refused
by the command on an unchanged top (``tool:`` rows). The partition's sign-off setup under the change
(+32.5 ps against +34.3 ps), the timing views' arcs and the top side of the spill_fill inputs (+99.7
against +101.7 ps) moved by more than the 1 ps that the change may cost (``eco1_part_setup``,
``eco1_view_arcs``, ``eco1_port_sides``). Each stands in ``signoff/pending`` with its figure and cause.
Release 1.2 stays the signed-off release.

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit 8ea77bf) passed in 13 minutes on 8
threads, after the release runs.
