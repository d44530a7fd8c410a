Release run
===========

Release 1.0 is commit 3182b99. It was cloned into a new folder with an empty build folder and built and
signed off as a new user would::

  git clone ... && ln -s EMPTY_FOLDER build
  make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

``make signoff`` lays out the partition, then the top in a second make that finds the partition's views,
runs the whole sign-off of each level, and then the project's own checks. The layouts of this run are
partition run 18 and top run 7.

First attempt
-------------

The first attempt passed ``SIGNOFF_FLAGS="--release --record"`` and stopped after both layouts, 23 minutes
in, when the sign-off command refused the pair::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layouts were kept and the run went on with ``--record`` alone. The release bars (``--release``) need a
second whole run of each level against the new record (see Release bars below).

Sign-off
--------

Both levels pass on the layouts of this run, recorded in ``runs/signoff.csv``:

::

  SIGNOFF PASS tsb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's run took 44 minutes and the top's 55 minutes with 12 jobs, and the whole make 92 minutes.
The lock check is not applicable in a clone that stands alone, since no locked copy lies beside it; the
project's own checkout compares it (``make ci``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - partition run 15
     - partition run 18
     - top run 4
     - top run 7
   * - setup slack, SS (ps)
     - +38.5
     - +31.3
     - +12.3
     - +11.4
   * - hold slack, FF (ps)
     - +6.4
     - +8.7
     - +4.9
     - +6.6
   * - clock latency of the level's registers at SS (ps)
     - not recorded
     - 296.5
     - not recorded
     - 447.9
   * - skew of the level's registers (ps)
     - not recorded
     - 15.7
     - not recorded
     - 49.2
   * - port skew, functional, worst corner (ps)
     - not recorded
     - 7.4
     - 39.2
     - 14.2
   * - clock slew at TT (ps)
     - not recorded
     - 41.2
     - 48.5
     - 35.4
   * - IR drop VDD / VSS (estimate)
     - 0.51% / 0.25%
     - 0.41% / 0.31%
     - 0.99% / 1.64%
     - 1.05% / 1.62%
   * - power at TT on the workload (estimate)
     - 64.0 mW
     - 63.9 mW
     - 295.4 mW
     - 294.5 mW
   * - cells, synthesized / routed
     - 37,099 / 48,660
     - 36,730 / 44,995
     - 27,934 / 54,344
     - 27,931 / 43,381
   * - mutants caught
     - 29 of 30
     - 29 of 30
     - 27 of 30
     - 27 of 30

The top's setup margin is held by the east spill slice's write mask into its bank's write data pins, through
the hold buffers that the bank's hold time needs. Its hold margin is held by a scan hop between two slots of
a spill slice at FF. The top's two exceptions are the case analysis on ``scan_en`` and the false path to
``scan_out``, each with its reason. The false paths on the scan links between the partitions are gone.

Own checks
----------

The own checks of ``make signoff`` then stopped on two classes, each fixed at its cause in a later commit
that changes no layout input, and were run again on the same layouts:

* Flat timing timed the scan data pins of the 16 chain heads in functional mode and missed by up to
  121 ps. The flat run now disables those checks as the partition's functional view does (Flat timing of
  the release layouts).
* The clock sink report looked the partition's cell up by a library name that the view which both modes
  read does not carry, and stopped. It now takes the one ``tsb_part`` cell of the loaded libraries. That
  view keeps the library name of the shift view that it is made from (``tsb_part_ss_shift`` in
  ``tsb_part_ss.lib``), which nothing else reads.

The second round ran every own check of ``make signoff`` with ``make -k -j4`` in 27 minutes, and all
passed: the floorplan and layout targets with their planted faults (``targets: all met``, 24 planted
faults refused), flat timing in the four sessions and its five planted faults, the scan flush through every
chain of both routed levels (four chains of 16,764 to 16,768 flip-flops through the top, 67,060 in all),
the reset x-check with its planted faults, the scan link proof, the cell classes with their test, and the
clock sink report. ``make ci`` also passed in a clean clone of commit faba151 with an empty ``HOME``, in
27 minutes on four threads.

Release bars
------------

After the record, ``signoff run --release`` was run for each level on the same clone and layouts, with its
own output folder, one level at a time. A release run compares its figures with the record and lets
nothing stay open::

  signoff run signoff/tsb_part.toml -j 8 --release --out build/signoff_release/tsb_part
  SIGNOFF PASS tsb_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff run signoff/tsb_top.toml -j 10 --release --out build/signoff_release/tsb_top
  SIGNOFF PASS tsb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's run took 40 minutes and the top's 53. Release 1.0 is commit 3182b99.
