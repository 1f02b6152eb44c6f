========================
Leuser-PPI design review
========================

The architecture was reviewed against the Leuser-PPI requirements before
design work began. Concrete cases were worked through it step by step, its
budgets were recomputed, and only faults that could be shown with a failing
case were kept. Rows 1 to 8 are the review's findings. Rows 9 to 12 are
cases raised against the architecture afterwards, which it did not handle
and which the interface specification now settles. The budgets that the
review recomputed and found to close (SRAM reads, macro hold, partition
outline, pixel output, IR drop and core_clk insertion) are derived in the
design plan.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A near-range spoke uses up a partition's free entries. The stall passes
       through the partition's input register and the spine's boundary
       register and reaches the switch two cycles late, so the three updates
       already on their way have nowhere to go and echoes are lost. Sweep
       operations and readout requests fail the same way, and a lost read
       request stops the pixel stream.
     - high
     - ``upd_``, ``swp_`` and ``rd_`` run on credits against four-entry input
       FIFOs in the partition. The readout requests only what it has room to
       receive.
     - Pipeline protocol model (credits conserved, no FIFO overflow).
       ``test=exhaust``. ``tests/bank`` exhaust phase at 8 entries.
   * - 2
     - Beyond the gap-fill range the gap lane often lands on the primary
       lane's own pixel. Both lanes then wait for one partition and the switch
       stalls. A near-axis spoke takes about 2,370 to 2,420 cycles and a
       revolution averages about 2,180, above the conversion target.
     - high
     - The walker merges two lanes that name one pixel into one update with
       the larger value, and the switch has a two-entry queue for each
       partition.
     - ``test=workload``, held to the target through
       ``bench_spoke_cycles``. ``test=cases`` (case gapfill).
   * - 3
     - After a recenter the band clear runs only in cycles free of updates.
       The next spoke overtakes the clear front and the clear then zeroes its
       new echoes, leaving a dark radial line for a revolution. A clear that
       allocates a FILL entry also zeroes updates that arrive after it.
     - high
     - The walker is held until every partition has taken the band's clears.
       A whole-word clear that misses writes zeros without a fill, up to four
       words a cycle in each partition, and one that hits zeroes its entry at
       once. The first spoke after a clear is left out of the conversion
       figure.
     - Message protocol model. ``test=cases`` (case recenter),
       ``test=clear_after_queue``. ``tests/bank`` clear in fill phase.
   * - 4
     - Settings that apply only at spoke boundaries tear a frame whenever a
       new origin lands inside it, about 24 times in 25. In standby no boundary
       comes, so a written origin never applies. A change that needs two ring
       writes can be split across a boundary, and a range change leaves echoes
       at the old scale for tens of seconds.
     - high
     - Settings are written to a shadow set and applied together by COMMIT.
       Conversion settings apply from the next spoke set up, the readout takes
       its origin at frame start, and a range or orientation change clears the
       whole image before the next spoke.
     - ``test=commit_in_setup``, ``test=recenter_midframe``, ``test=cases``
       (cases recenter, committed in standby, and range_change).
   * - 5
     - The sine/cosine recursion cannot start at an arbitrary bearing. After a
       reset, standby or dropped spokes the first spoke may arrive at
       137 degrees while the recursion holds 0, and the whole picture is
       rotated with nothing to flag it. Rounding error also grows without
       limit.
     - high
     - An iterative CORDIC seeds the recursion after a reset, after standby,
       on a bearing jump of more than 32 counts and every 64th spoke. The
       interface specification states the error bound.
     - Recursion check of the reference model (``make cases``).
       ``test=cases`` (case azimuth_jump, with missing spokes, a jump and a
       standby seed).
   * - 6
     - With ``vid_rst_n`` alone while the walker reads buffer 0, the handover
       toggle returns to its reset value, the receiver writes into the buffer
       being read and the core sees a phantom spoke. ``core_rst_n`` alone with
       five beats in the pixel FIFO sends eleven stale beats to the display. A
       core reset during a ring request loses the write or returns stale data.
     - high
     - Every crossing carries an in-reset flag each way. A reset on either
       side frees both spoke buffers and drops the spoke in flight, holds both
       pixel FIFO pointers at zero with ``pix_tvalid`` low until the next frame
       start, and makes the ring node answer with an error while the core is
       in reset.
     - ``test=resets_alone``, ``test=resets_together``.
   * - 7
     - ``core_rst_n`` asserted during a write-back clears A_MEN and A_WEN at a
       random time, inside the macro's setup and hold window in about 7% of
       cases, and the write is undefined.
     - medium
     - Registers that drive a macro pin have no asynchronous reset, and the
       macro enables fall only on a clock edge.
     - ``test=macro_after_reset`` on RTL and on the synthesized and final
       netlists. ``tests/bank`` reset phase, which checks that no macro pin
       moves when the reset asserts.
   * - 8
     - A +0.3 ns offset on the combining-buffer entries cannot help the hit
       loop, which launches and captures in that group. It only takes margin
       from the write-back paths and adds hold work.
     - medium
     - The entries are scheduled at 0.0 ns and the loop closes by logic
       depth.
     - Placed and final timing of the hit loop at the slow corner, and the
       skew schedule report at both corners (no bench run).
   * - 9
     - A committed new origin is applied to conversion at the next spoke
       boundary while the readout is mid-frame. The spokes drawn with it write
       into the band that the later clear zeroes, and the frame being read
       shows them shifted, so echoes are lost or misplaced for a revolution.
     - high
     - Conversion keeps the old origin until the readout ends its frame. The
       walker is then held at a spoke boundary and the readout at the frame
       boundary, the band is cleared, and both origins switch together before
       the next frame or spoke starts.
     - ``test=recenter_midframe``
   * - 10
     - A COMMIT lands while a spoke's setup is reading the settings. The spoke
       takes its range step from one set and its offset from the other, and
       the clear that a range change needs is judged against a set that is not
       the one walked, so it comes a spoke late or not at all.
     - high
     - One complete committed set is latched when a spoke's setup starts and
       travels with the spoke to the walker. A clear that the set requires
       runs just before that spoke is walked.
     - ``test=commit_in_setup``
   * - 11
     - Holding the walker does not empty what it has already sent. Updates
       still in a switch queue or in a partition's ``upd_`` FIFO can be served
       after band clears sent at once on ``swp_``, and they write old-origin
       echoes into the freshly cleared band.
     - high
     - Clears are sent only when the switch queues, boundary registers and
       ``upd_`` FIFOs are empty, with all ``upd_`` credits home. The walker is
       released only when all clears are accepted, all ``swp_`` credits are
       home and every partition has shown ``bank_idle``.
     - ``test=clear_after_queue``
   * - 12
     - A reset on one side returns its toggles and Gray pointers to their
       reset values. If they cross with the same delay as the in-reset flag,
       the destination can see the change before the flag and act on a
       phantom spoke, release or pointer.
     - high
     - Received toggles and Gray pointers pass two more destination stages
       than the in-reset flag, so the flag always blocks them first. Each
       reset's minimum length includes this delay.
     - ``test=reset_toggle_order`` (ring crossing),
       ``test=resets_together`` (every crossing)

Protocol model findings
=======================

Two rumur models check the combining buffer's protocol (``make model``,
outside CI). The message model (``models/bank_messages.m``) lets every
operation, macro grant and fill return happen in any order, and treats a
message that an entry's state does not expect as an error. It runs with 2
words, 2 entries, 2 nibbles a word and pixel values 0 to 2. The pipeline model
(``models/bank_pipeline.m``) steps the partition one core cycle at a time,
with the update and sweep credit loops through both boundary registers, the
four-entry input FIFOs, the macro port arbitration and the sweep control's
hold and drain. It runs with 3 words, 2 entries and values 0 to 2. Both check
ownership (one entry per word, fill data only for a reading entry), data
(open entries and uncached words match the flat image), order (a zero write
precedes every later access, no clear passes an update sent ahead of it) and
deadlock (bounded waits and write-back age).

To stay small, the pipeline model leaves out the following, which the
partition's unit testbench covers instead:

* one nibble a word, a decay step of 1 and a single macro port for all words,
  where the partition has 16 nibbles and four ports,
* at most one sweep operation in flight,
* the readout as a contender for the port only, without its data,
* ``bank_idle`` without the input registers.

The pipeline model's port arbitration is not the RTL's. The model raises a
write-back that has waited 6 cycles above zero writes and fills, while the
RTL serves fills, zero writes, write-backs and then readout reads, with a
readout read that has lost twice raised above zero writes and write-backs.
The model's bounds on waiting therefore do not carry over to the RTL, whose
bounds the unit testbench checks.

The run results of both models (state counts, run times and any failing
invariant) are not yet recorded here. The rows below are the cases that the
models are written to catch, each with the rule that the RTL follows.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A CLEAR_WORDS that misses queues a zero write. An update on the same
       word then misses, and its fill reads the word before the zeros land,
       so the cleared pixels come back (message model with
       ``ZERO_WRITE_BLOCKS_WORD`` false).
     - high
     - An operation never reads a word whose zero write is queued. In the
       RTL the zero write is granted in the cycle after the clear, which
       carries no fill, and a readout read that delays it also blocks new
       misses on that macro.
     - ``tests/bank`` random and wide phases (flat-image compare).
   * - M2
     - A CLEAR_WORDS hits a word whose fill is still in flight, and the
       returning fill overwrites the zeros.
     - high
     - The clear makes the entry OPEN, zero and dirty at once, and a fill
       already issued is dropped when it returns to an open entry. The model
       also cancels a fill not yet granted, which cannot occur in the RTL
       because a fill is issued in the cycle after its allocation.
     - ``tests/bank`` clear in fill phase.
   * - M3
     - A decay or CLEAR_NIBBLES applied to a FILL entry's pending nibbles
       only, so the word read from the macro arrives undecayed or
       uncleared.
     - high
     - Such an operation waits until the entry is OPEN. On a miss the RTL
       applies it to the word read at the fill, before the updates accepted
       after it (the model allocates and retries instead).
     - ``tests/bank`` random and wide phases. ``test=exhaust`` (decay after
       dense spokes).
   * - M4
     - Clears are sent while updates are still in the switch queues, the
       boundary registers or the ``upd_`` FIFO (pipeline model with
       ``EARLY_CLEAR`` true). This is row 11.
     - high
     - As row 11.
     - ``test=clear_after_queue``.
   * - M5
     - A run of updates keeps a waiting sweep operation out of the buffer for
       as long as it lasts, so a decay sweep stops behind a dense spoke.
     - medium
     - The partition takes a waiting sweep operation after at most 15
       updates have passed it.
     - ``tests/bank``, every phase (sweep wait of at most 15 updates).
   * - M6
     - Fills and zero writes on one macro keep a dirty word from its
       write-back past 8 cycles.
     - medium
     - None in the RTL. The requirement counts port contention apart, and
       fills stop once no entry is free, so the wait is bounded by the entry
       count. The model's raised write-back is not used.
     - ``tests/bank`` write-back check (8 cycles, contention counted apart).
       An assertion in the combining buffer is still owed.
   * - M7
     - Fills and write-backs keep a readout read waiting without bound, and
       the pixel stream runs dry.
     - medium
     - A readout read that has lost its port twice blocks new misses, zero
       writes and write-backs on its macro, so it is granted by its fourth
       cycle at the head.
     - ``tests/bank`` readout-wait check (3 cycles) and clear and read
       phase.
