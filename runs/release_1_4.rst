Release 1.4 run
===============

Release 1.4 is built from commit ee7c127, release 1.2's design with every stage that times routed wires
on the extraction that sign-off makes (``runs/routed_extraction_1_4.rst``). It was cloned into a new
folder beside the locked files, with an empty build folder, and built and signed off as a new user
would::

  git clone ... && ln -s EMPTY_FOLDER build
  make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
  git commit runs/signoff.csv                                    # commit ff282de
  signoff run signoff/tsb_part.toml --release -j 12 --out build/signoff_release/part
  signoff run signoff/tsb_top.toml --release -j 12 --out build/signoff_release/top
  make risk-paths
  make handoff handoff-readback HANDOFF_RUN="release 1.4: partition run 29, top run 22"

``make signoff`` laid out the partition (run 29) and the top (run 22), applied release 1.3's change to
the new partition (change run 11), ran the command on all four configurations and then every own check.
It took from 23:39 to 02:24 on one machine, with a development build of the same commit beside it for
the first half hour. The partition, the top and the changed partition came out byte for byte equal to
that development build's DEF files.

Sign-off
--------

::

  SIGNOFF PASS tsb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN tsb_part_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tsb_top_eco1 (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

  figures tsb_part: setup_slack_ns=0.031635 hold_slack_ns=0.010979 placed_cells=43858 power_mw=64.03
  figures tsb_top:  setup_slack_ns=0.044516 hold_slack_ns=0.01284 placed_cells=38881 power_mw=294.48

The changed partition fails only its goal of rerouted nets (750 against 446). The top's change
configuration fails its frozen table, which the command refuses on a top equal to its start ("frozen.start
is the final layout itself"), the two goals that rest on that table, and the levels check, which reads
the changed partition's open report. Each is listed in ``signoff/pending``, the frozen table and its
goals as ``tool:`` rows. The own check that stands in for the frozen table found the top's DEF and
netlist equal to the base top's and failed on a copy with one cell moved.

Release bars
------------

After the record, ``signoff run --release`` was run for each base level on the same clone and layouts,
one level at a time with its own output folder::

  SIGNOFF PASS tsb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed all 26 items against the rows that the release run wrote. The partition's run
took 14 minutes and the top's 22. The release bars of the change configurations were not run: their
open items fail them, as in release 1.3.

Own checks
----------

``make signoff`` ended with status 2, on the compare of the changed partition's timing views alone
(``eco1_view_arcs``). Every other own check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, layout targets of both levels
     - pass: partition 55.3% routed, SLVT 4.7%, 34.1% of the M6 tracks free in the five bands; top SLVT
       2.3%, channels 5.04, 5.13 and 10.08 um, clock wire only in the channel, the M6 bands or on M7;
       block SLVT 4.2%
   * - IR drop (estimates)
     - pass: partition 0.44% VDD, 0.31% VSS; top 1.02% VDD, 1.16% VSS; sum 1.46% and 1.47%
   * - flat timing, four contexts, both modes, SS and FF
     - pass: setup +44.5 ps on the top's paths and +70.4 ps inside each partition; hold at FF +12.8 and
       +12.7 ps; tightest partition side of a port budget +29.1 ps (``opr_req_valid``), tightest top side
       +45.1 ps (``opr_rsp_valid``)
   * - scan flush, partition alone and through the top
     - pass: four chains of 3,303 and 3,304 flip-flops, 16,764 to 16,768 through the top
   * - reset check, scan link proof, cell classes, and the planted faults of each
     - pass
   * - cell classes
     - hold buffers 2,656 per partition and 3,982 at the top; repair buffers and remapped cells 3,984 and
       5,795
   * - top clock sinks
     - the top's flip-flops spread by 29.4 ps at SS (target 15 ps, listed as ``top_skew``)
   * - change: scan flush, reset check on the patched RTL, layout targets, unchanged top, old bench
     - pass
   * - change: flat timing
     - pass: setup +44.5 ps on the top's paths and +32.5 ps inside each partition (the compare path);
       hold at FF +12.8 and +12.7 ps; every side of every port budget interface within 0.9 ps of the
       base's
   * - change: known risks
     - pass: compare into ``win_mask`` +32.5 ps, forwarded t +80.7 ps, operand return's tightest leg
       +154.5 ps, 8 of 10 cycles of latency
   * - change: timing views against the base's
     - FAIL, listed: 5,787 of 9,404 tables of the slow functional view differ, the most by 37.9 ps on
       the minimum period; the LEF is equal pin by pin

Known risks
-----------

``make risk-paths`` on the base layouts, after the record (``build/risks/report.txt``)::

  1  operand return, u_part0 pins              setup  SS  154.5
  1  operand return, u_part2 pins              hold   FF   16.8
  2  bank crossbar into the collector (estimate) setup SS  318.0
  3  t compare into win_mask                   setup  SS   82.7
  3  forwarded t into win_mask                 setup  SS  103.6
  4  operand_latency_cycles                               8 of 10

The operand return's tightest leg fell from +164.2 to +154.5 ps on ``u_part0``'s valid output into the
west column's merge. Its hold rose from at least +8.8 to at least +16.8 ps on every leg.

Hand-off
--------

``make handoff`` wrote the hand-off on commit ff282de, the record commit, with a clean tree: 64 files,
each with its commit, tree state and checksum in ``MANIFEST.tsv``. ``make handoff-readback`` read it back
in 12 timing sessions (both levels, both modes, SS, TT and FF) and judged it against the record rows::

  level     slack   readback   signoff     diff  limit  where
  tsb_part  setup       31.6      31.6     -0.0   9.37  func ss  pass
  tsb_part  hold        11.0      11.0     +0.0   9.37  shift ff  pass
  tsb_top   setup       44.5      44.5     +0.0   9.37  func ss  pass
  tsb_top   hold        12.8      12.8     +0.0   9.37  func ff  pass
  readback: PASS, 32 files and 12 timing sessions

The hand-off of the changed design (``make eco1-handoff``) was not made in this run.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of commit 32aa61f (the record, the run records and
the open items of this release), passed in 15 minutes on 8 threads: the lock, design, bench, mutant and
coverage checks of both levels, the lock, design and bench checks of both change configurations, the
partition flow through global placement with its checks, the equivalence of the placed partition and the
early sign-off runs of both levels.
