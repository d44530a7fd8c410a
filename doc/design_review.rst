Design review
=============

The plan was reviewed against the statement of work before design work began. Each finding below was shown by a concrete case worked through the plan, and the plan was fixed before the specification was written. Severity is high where the plan as written could not have met a requirement, and medium where the fault would have cost a redesign or a missed target. The last column names the testbench run, model or layout run that checks the fix. The runs are described in Verification, Models and Floorplan, and their results are kept with the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A step waits in partition 0's queue while a later configuration write reaches the partition directly, so the step runs under the new value, and a later step to an idle partition runs under the old one.
     - high
     - Each register write travels as a marker beat in all four step streams and is applied as it leaves the queue. The next configuration beat waits for all four ``cfg_ack`` pulses.
     - configuration run, stream model
   * - 2
     - Two hit groups on one lane pair. The second reads the primitive word before the first's merged write lands and writes back the old half.
     - high
     - Every write enters the deferred-write buffer at once with a valid bit per half, and reads take the valid halves from the buffer.
     - collisions run, pipeline model
   * - 3
     - With a word shared by a lane pair, a push-only beat with diverged depths needs 8 reads and 8 writes, all 16 stack bank cycles at the average rate. About 735 beats per 1,000 cycles.
     - high
     - Budget per bank type. A stack word holds two entries of one thread, so even pushes are whole-word writes. Eight-beat step queue. Writes first once a stack bank's buffer is full, and an eight-beat router buffer that lets beats of other partitions pass a blocked one.
     - conflict model, workload run
   * - 4
     - Two 32-bit spills into one 256-bit row overlap their read-modify-writes, and the second write drops the first entry. A coherent warp of 32 full stacks takes 64 slice cycles.
     - high
     - Spills and fills move four entries as one 128-bit group, a row holds two threads' groups, and a spill into a row with a read-modify-write in flight merges into its pending write.
     - stacks run, stream model
   * - 5
     - A fill request on its own interface overtakes a waiting spill of the same thread and returns old entries.
     - high
     - Spills and fill requests of a partition share one ordered channel. The overflow state changes when the fill data arrives.
     - stacks run with back-pressure, stream model
   * - 6
     - A push onto eight entries with a full overflow group, or a pop on an empty stack, has no outcome. The stream deadlocks or a subtree is lost silently.
     - medium
     - The oldest group is dropped and the thread is marked truncated in status B. A pop on an empty stack returns the empty status.
     - stacks run
   * - 7
     - The shipped spill-bank model ORs writes. Spill 0x10, fill, spill 0x100, and the next fill returns 0x110.
     - medium
     - The project writes the models of all three macros, and a write replaces the whole word.
     - stacks run on RTL and netlists
   * - 8
     - In the mirrored south row VSS lies below VDD, so top straps aligned to the north row land on the wrong net. 154 um is 35.65 strap pitches.
     - medium
     - The partition's M6 pattern maps onto itself under the x-axis mirror, and the partition height is a whole number of pitches.
     - power grid check and IR runs at the top floorplan, both rows
   * - 9
     - A 33 um reserved band without M6 straps over a 256x64 bank drops 8.9 mV (1.3%) against the partition's 1%.
     - medium
     - Several bands no taller than 15 um with M6 straps between them, and wider M5 straps over the SRAM columns.
     - partition IR run at the floorplan, and in sign-off
   * - 10
     - One M9 feed point every 50 um at about 2 W/mm2 reads about 3.5% against the top's 2%.
     - medium
     - Each feed is a pad-sized group of points at a pitch derived from about 2.2 W/mm2.
     - top IR run at the floorplan, and in sign-off
   * - 11
     - West of x = 107 um the top buses need 1,430 to 1,760 tracks against 1,594 in the reserved M6 bands.
     - medium
     - The buses run first in the central channel on M4 and M6, over the spill banks, and use the bands for the rest.
     - the top's global route, without overflow
   * - 12
     - 1,000 beats per 1,000 cycles for one processing block need every stack bank of one partition in every cycle.
     - medium
     - The goals are measured with random owners, as the block is used, and the single-owner figure is reported beside them without a limit.
     - workload run, single_owner run

Smaller corrections were made at the same time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - correction
     - test or run
   * - The die is 408 um high, not 406 um, which leaves a 90 um central channel.
     - top floorplan
   * - The routed utilization is reported beside the planned 53% at global placement.
     - floorplan check
   * - The top's ready outputs are gated by the first reset register, so they fall in the first cycle of reset.
     - reset run
   * - Lockup latches sit at the end of every chain segment, on that segment's clock.
     - scan shift simulation
   * - The tightest partition path is the arbiter to the SRAM address pins.
     - latency run, partition timing

Second review
-------------

A second review worked five further cases through the revised plan. All five held and were fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 8 34 20

   * - no.
     - failing case
     - result
     - severity
     - fix
     - test or run
   * - 1
     - A buffered half-word write is completed from the bank and written back over a newer whole-word push of the same word, which returns old data.
     - held
     - high
     - Merge rule. A whole-word write replaces both halves of any buffer entry for the word, including one whose missing-half read is in flight.
     - collisions run, pipeline model
   * - 2
     - A pop reaches a thread whose fill is still in flight and returns the empty status.
     - held
     - high
     - A per-thread fill-pending flag. A later beat on that thread waits at the head of the step queue until the fill data is written.
     - stacks run, stream model
   * - 3
     - The top IR analysis leaves out the partitions' load, so it can pass while the real drop exceeds the top's 2%.
     - held
     - medium
     - Each partition is loaded with its full power in the top IR analysis, and the analysis fails when that load is missing.
     - top IR run at the floorplan
   * - 4
     - Operand reads at full rate to one partition take every closest-hit bank cycle, and hit commits wait without bound.
     - held
     - high
     - Once a closest-hit bank's buffer is half full, write-backs and missing-half reads go before demand reads.
     - operand_storm run, pipeline model
   * - 5
     - A registered ready at the partition pins reaches the sender two cycles late, so valid/ready transfers are lost or repeated.
     - held
     - high
     - Credit channels between the top and the partitions, with the receive slots given in Interface.
     - backpressure run

Review of the SRAM clock schedule
---------------------------------

Clocking the banks ahead of their registers (Floorplan, Clock tree, SRAM banks) changed the clock plan,
so it was reviewed against the same rules before release 1.1. The review timed setup into the banks and
their read data at SS, hold at FF, shift mode, the partition's timing view at the top and the skew at port
registers, on partition run 19 (routed) and on the top's clock tree stage with the release 1.0 views.
Setup into the partition's banks stayed at 484 ps or more, the slack of their read data at SS rose from
74.8 to 151.7 ps to 139.9 to 233.1 ps, no
port reaches a bank pin in shift mode, and no boundary arc of the view touches a bank. Three faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The top balanced its trunk against the insertion delay of the partition's view, the mean of its
       shortest and longest clock path. A bank is now the shortest path, so the figure fell from 278.4 to
       246.0 ps at SS (173.2 to 155.5 ps at FF) although the registers' mean rose from 296.0 to 301.6 ps,
       and the partitions' registers came out 30 ps or more late against the top's.
     - medium
     - The partition flow writes its registers' mean insertion delay beside each functional view, and the
       top balances against that figure (Integration, Clock).
     - top clock tree stage and flat run of release 1.1
   * - 2
     - The bank buffers stood beside the banks and took their feed from upper tree nets. The four stack
       banks hung on one level-3 net, which then carried 29.5 fF of wire against 7.1 fF or less on its
       siblings, and the 2,727 registers below it arrived 13 ps after the others. The partition's register
       skew rose from 17.6 to 28.5 ps at SS, at port inputs from 12.6 to 21.3 ps.
     - medium
     - Each bank's buffer is driven by a second buffer that stands beside a tree buffer and takes that
       buffer's input net, so the tree's net takes one more pin and no wire.
     - partition clock tree stage, skew at port registers in sign-off
   * - 3
     - The lead was taken over the mean of the launching registers, and hold is set by the earliest. Spill
       bank 0 led the mean by 30.1 ps at FF and the earliest register by 26.1 ps.
     - low
     - The lead is taken over the earliest launching register.
     - ``bank clocks:`` lines of each level's final timing
