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
     - Both protocol models (rows M2, P1 and P4 below). ``test=cases``
       (case recenter), ``test=clear_after_queue``. ``tests/bank`` clear in
       fill phase and phases ``P1 and P2 clear order`` and ``P4 clear on a
       granted fill``.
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
       skew schedule report at both corners (no bench run): ``bank-signoff``
       and ``top-calibrated``.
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
     - ``test=clear_after_queue``. Pipeline protocol model (rows P1 to P3
       below) and ``tests/bank`` phase ``P3 idle after clear``.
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
       ``test=resets_together`` (every crossing). In RTL simulation both
       synchronizers take equal time, so the I/O unit benches
       (``tests/io``) replace every synchronizer with a model that delays
       each change by a random extra cycle, with one-sided resets on the
       ring and the pixel FIFO.

Standby gating review
=====================

The change of the clock and power architecture for standby (the partition and
readout gates at the core root, and the display pattern as the power
workloads' load) was reviewed the same way before its RTL was written, by a
reviewer who had only the requirements and the plan. Rows G1 to G8 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - In shift mode every flip-flop is on a chain, the enable registers
       included, so a registered "scan_en was high" term never reaches a
       gate: the partition gates follow the shifting bits and chains lose
       shift edges.
     - high
     - Every gate is a ``ppi_clock_gate`` whose test enable is scan_en
       itself, and scan_en is no term of a registered enable.
     - ``own-scan-shift`` (every chain of both levels shifted on the final
       netlists), ``test=shift_macros``.
   * - G2
     - In a blank of the display pattern the readout gate is closed with the
       pixel FIFO full. A pix reset returns the read pointer to 0, which the
       core side still reads as full, and the in-reset flag is on a stopped
       clock, so the frame is never ended and the stream stops until a core
       reset.
     - high
     - The pix in-reset flag is synchronized on the free core clock, two
       stages ahead of the pointer, and the gate stays open while either
       side is in reset and for 4 cycles after either flag changes.
     - ``test=standby_resets`` (pix reset in a vertical and in a horizontal
       blank, next beat carries ``pix_tuser``).
   * - G3
     - The plan named no enable for ``u_video_gate`` and ``u_regs_gate``.
       If their crossing stages stopped with the gates, a spoke, a drop
       message or a ring request arriving in standby would never open them.
     - high
     - The plan now states each top gate's enable and that its crossing
       stages run on the free root clock, as the RTL already had them.
     - ``test=standby_wake`` (spoke, ring write, COMMIT, vid reset and a
       malformed spoke after the gates close; SPOKE_COUNT, DROP_COUNT and
       the image checked).
   * - G4
     - The insertion budget left out the partition gate and its driver,
       about 0.25 to 0.27 ns at the slow corner on every partition path,
       which takes the expected total near the 5.1 ns limit.
     - medium
     - The top's row of the insertion table includes the gate, and the trunks
       are shorter with the new floorplan.
     - ``own-clock`` (core_clk insertion through the hierarchy at both
       corners).
   * - G5
     - With DECAY.interval other than 0 the conversion clock runs through
       standby, because the decay timer counts core cycles inside it, and
       standby would then exceed 15%.
     - medium
     - None in that change, which defined standby with the interval at 0.
       Release 1.1 moves the decay timer onto the free root clock and opens
       the conversion gate only while a sweep is owed or running (rows D1 to
       D4 below). With decay on at interval 16 standby fell from 63.9% of
       full load on the 1.0 layouts (run ``standby-decay-10``) to 16.2% on
       the first ECO layout (run ``top-decay-eco``). The second attempt puts
       the timer behind gates of its own and removes dead clock buffers
       (rows D5 to D8), which gives 14.9% (run ``top-decay-gates``). The row
       is closed.
     - ``own-idle-power`` with the decay testbench's ``standby_decay`` run;
       ``test=decay_standby`` checks that an expiry in standby with every
       gate closed reaches each partition and decays the image by the step.
   * - G6
     - When readout_enable falls during a frame and the last response is
       captured while the FIFO is full, assembled beats wait with no enable
       term left, so row 511 never completes.
     - medium
     - The readout gate is open while beats of the current frame remain to
       be written into the FIFO.
     - ``test=standby_resets`` (readout_enable cleared during the last row
       under the display pattern; the frame completes).
   * - G7
     - An enable register cleared by the core reset keeps its gate shut for
       the whole reset, so the partition's registers see no edge to settle.
     - low
     - The enable registers are set asynchronously by the core reset, so
       each gate is open through reset.
     - ``make reset-x`` (four-state reset simulation),
       ``test=standby_resets`` (core reset while the gates are closed).
   * - G8
     - A standby window shorter than the 6.08 ms vertical blank can fall
       inside it, and the plan's duty figure did not match the pattern.
     - low
     - The power windows cover the display pattern's active lines and its
       blank in proportion to a whole frame, and the plan gives the duty
       figure from the pattern.
     - ``own-idle-power`` (breakdown by unit for both workloads).

Decay timer review
==================

The release 1.1 change, which moves the decay timer onto the free core root
clock and opens ``u_convert_gate`` only while a decay sweep is owed or
running, was reviewed the same way before its RTL was written. Rows D5 to D8
come from a second fresh review of the timer's own gates and of the removal
of dead clock buffers, given the same documents after the second attempt's
RTL was written. The reviewer
had only the requirements, the plan and the interface specification, and
worked commits, expiries, clears, recenters, resets and the first cycles
after the gate opens. Rows D1 to D4 are its findings. The cases that it
worked and found to close include a commit of a new, equal or zero interval
with every gate closed, an expiry during a spoke, a full clear, a band clear
and a recenter waiting for its spokes, each domain's reset with the gates
closed, the first SWP_DECAY at a stopped partition, back-to-back expiries,
the loss of a credit or a valid at the gate's closing, scan shift across the
free and gated branches, and the weighting of a sweep's energy.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - A recenter committed in standby waits for the end of the frame, up to
       16.7 ms at the panel's pace. The plan's list of conversion activity
       had no pending recenter, so the keep-alive would end first, sweep
       control would never see the readout stop and no frame would follow.
     - high
     - None in the RTL, which already counts a pending recenter as
       conversion activity. The plan now lists it, so the gate stays open
       until the band clear has run.
     - ``test=recenter_standby`` of the decay testbench (a recenter
       committed early in a frame longer than the keep-alive, with decay
       off and with an expiry after the keep-alive; the next frame shows the
       new origin and the cleared band).
   * - D2
     - The gate closes when the sweep's last credit is home, before any
       partition's ``bank_idle`` rises. A sample of ``bank_idle`` below the
       gate would then stay low through standby, in STATUS and in the
       partition gate enables.
     - medium
     - None in the RTL: STATUS reads ``bank_idle`` at the partition pins on
       the register clock and ``ppi_bank_wake`` on the free clock. Sweep
       control's own sample counts only in a clear's steps, which refresh
       it. The plan now says which branch reads it.
     - ``test=decay_standby`` reads STATUS after a sweep in standby; the
       probed decay build checks that every partition gate closes again
       after the sweep.
   * - D3
     - A commit that sets the interval to 0, or changes it, while an expiry
       waits for a clear had no stated outcome, and the image differs by one
       decay step between the two readings.
     - low
     - The interface specification now states the design's behaviour: the
       waiting expiry stays and its sweep runs, a started sweep runs to its
       end, and an expiry inside the commit's ring access may fall on
       either side.
     - ``test=decay_waiting_commit`` of the decay testbench (a commit of
       interval 0, and one of interval 2, while an expiry waits behind a
       band clear; one sweep after the clear, then none or the new
       schedule).
   * - D4
     - A standby workload at interval 1 cannot place every sweep in the
       vertical blank, so its between-sweep windows would overlap sweeps and
       misstate the power between them.
     - low
     - The standby workload commits interval 16, places its first sweep in
       the middle of a vertical blank and takes its between-sweep windows
       after the keep-alive has ended and before that expiry.
     - ``own-idle-power`` with the decay testbench's ``standby_decay``
       run.
   * - D5
     - The second attempt removes clock buffers that reach no sink. Judged
       on the functional timing graph, that rule would also take the delay
       cells ahead of the root muxes' scan inputs, which only shift mode
       passes, and move shift-mode arrivals.
     - medium
     - The ECO judges by connectivity in the database, not by timing: it
       removes a buffer or delay cell on a clock net only when its output net
       holds no pin besides its own, and then the cell above it once that is
       left without loads. It prints each removed cell with its input net,
       and the sign-off's ``frozen`` check names every one of them under its
       exceptions.
     - The ECO's log (20 cells, run ``top-decay-gates``), and the sign-off's
       shift-mode timing and ``own-scan-shift`` on the ECO layout.
   * - D6
     - The plan said an interval of 0 holds the whole prescaler at 0 and that
       every timer register sits on the free clock, which the timer gates no
       longer match: the low nibble keeps its count while the interval is 0.
     - low
     - The plan now says which registers stay at 0 and why no register reads
       the low nibble then.
     - ``test=decay_interval_change`` (commits of a new interval, of 0 and
       of the same value), and the probed decay build's check of each timer
       gate against its enable terms.
   * - D7
     - With the timer gates closed, a timer register with a synchronous reset
       would see no edge during a core reset and keep its count.
     - low
     - None in the RTL: every timer register is reset asynchronously. The
       plan now says so.
     - ``test=decay_core_reset`` (core reset while the timer runs, then the
       next expiry from the commit after reset).
   * - D8
     - A timer gate whose enable is held open, or whose term misses a rare
       prescaler phase, changes nothing at the ports within a short run.
     - low
     - A formal comparison proves that the gated timer drives the same
       ``decay_pending``, ``decay_start`` and ``decay_amount`` as a
       free-running copy, from reset and for all time, so no term can miss a
       prescaler phase. An enable held open changes only power, which the
       comparison cannot see: the probed decay build judges each timer gate
       cycle by cycle against its enable terms, and the decay mutants
       include each enable held open and each term removed.
     - ``tests/decay/formal/run.sh`` (k-induction, and its mutant mode,
       which must fail), the probed decay build and
       ``tests/bench/wake_mutants.sh`` (decay set).

Protocol model findings
=======================

Two rumur models check the combining buffer's protocol. You run them with
``make model``, outside CI, and each run is expected either to pass or, for a
variant with one rule switched off, to fail. The message model
(``models/bank_messages.m``) lets every operation, macro access and fill
return happen in any order, and treats a message that an entry's state does
not expect as an error. The pipeline model (``models/bank_pipeline.m``) steps
the partition one core cycle at a time, with the update and sweep credit
loops through both boundary registers, the input FIFOs, the macro port
arbitration and the sweep control's clear protocol. Both check ownership (one
entry per word, fill data only for a reading entry), data (open entries and
uncached words match the flat image), order (a zero write precedes every
later access of its word, no clear and update pass each other against the
order that the walker sent them) and deadlock.

.. list-table:: ``make model`` with 2 threads, 3 min 17 s in all
   :header-rows: 1
   :widths: 26 34 12 12 6 10

   * - run
     - settings
     - states
     - rules fired
     - time
     - verdict
   * - bank_messages
     - 2 words, 2 entries, 2 nibbles, values 0 to 2
     - 589,314
     - 12,743,743
     - 57 s
     - pass
   * - bank_pipeline
     - 3 words, 2 entries, values 0 and 1, top's clear protocol
     - 1,943,934
     - 10,201,800
     - 80 s
     - pass
   * - bank_pipeline_free
     - clears and updates in any order, 2 words
     - 376,902
     - 1,609,142
     - 11 s
     - pass
   * - bank_pipeline_free_stall
     - clears and updates in any order, 3 words, 1 entry
     - 935,083
     - 4,108,414
     - 26 s
     - pass
   * - bank_messages_unordered_zero
     - operations on a word not held behind its zero write
     - 37
     - 80
     - 0 s
     - fails as it must
   * - bank_pipeline_early_clear
     - clears sent at any time
     - 3,534
     - 5,028
     - 0 s
     - fails as it must

The two failing variants stop at their first error, so their state counts
vary from run to run with two threads. Two runs outside ``make model`` set
the pipeline model's limits tighter: under the top's clear protocol every
write-back lands within 7 cycles (2,501,625 states, pass), and a stalled head
operation is taken within 9 cycles once updates stop (a limit of 8 fails).

What the models leave out
-------------------------

The message model takes each operation in the step that sends it, so it has
no input FIFOs, credits or sweep operation waiting at the head, and it checks
a readout read where the read reaches the macro rather than at its response.

To finish within five minutes, the pipeline model leaves out the following:

* pixel values above 1 and more than one nibble a word (updates carry 1),
* more than one macro port and more than one sweep operation in flight,
* the ``rd_`` credit loop, the read FIFO and readout reads at low priority,
  so that the readout is only an urgent read at most once in three cycles,
* the switch queue and the second walker lane,
* least-recently-used reclaim (the lowest clean entry is freed instead),
* the eight update credits (four are modelled), the operation register (the
  model merges in the acceptance cycle), the limit of 15 updates passing a
  waiting sweep operation and the single write-back slot,
* liveness, which is replaced by bounds on write-back age and stage stalls.

The model's port priority is not the RTL's. The model raises a write-back
that has waited 6 cycles above zero writes and fills, and makes a readout
read urgent after 2 lost cycles. The RTL serves fills, zero writes,
write-backs and readout reads in that order, and a readout read that has lost
twice blocks zero writes, write-backs and new misses on its macro. The
model's cycle bounds therefore do not carry over, and the unit testbench
checks the RTL's bounds.

Counterexamples
---------------

Each counterexample is replayed at the partition pins by a phase of the
partition's unit testbench (``tests/bank/run.sh``, at 8, 16 and 32 entries),
at the model's pin cycles or the nearest that the credits allow. A phase
checks the flat image, reads the words back through ``rd_`` and reports pass
or fail. Assertions for the rules below run in every phase, random traffic
included. Pin cycles count from the first ``*_valid`` of the case, and A, B
and C are addresses 0, 1 and 2 of macro 0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix or rule in the design
     - test or run
   * - M1
     - A CLEAR_WORDS on A misses and queues a zero write. An update on A
       opens it, a second CLEAR_WORDS zeroes the open entry, and a last
       update sets nibble 0 to 1. The entry's write-back reaches the macro
       ahead of the queued zero write, so A reads 0 where the image holds 1
       (message model, rule switched off in
       ``bank_messages_unordered_zero``).
     - high
     - No fill read and no write-back of a word reaches its macro between
       the acceptance of a CLEAR_WORDS that missed on it and its zero write.
       The cycle after a clear carries no fill, write-backs skip a port with
       a zero write queued, and the urgent readout read that alone can hold
       a zero write back also blocks new misses on its macro.
     - Phase ``M1 zero write order``: the four steps, and the first two
       alone, at 8 pin offsets against background misses and a readout read
       every cycle on macro 0. An operation on A met its held zero write in
       20 cycles.
   * - M2
     - A DECAY on A misses and its read is granted. A CLEAR_WORDS on A while
       the read is in flight makes the entry open, zero and dirty. The entry
       is written back and reclaimed, and with a longer fill path the
       dropped read data lands in the entry that now holds B (message model
       with the reclaim guard off).
     - high
     - Fill data that returns to an entry made open by a full-word clear is
       dropped, and an entry is not given to another word before its
       dropped data has returned. In the RTL a cleared entry is clean 3
       cycles after its allocation at the earliest, so it can be allocated
       again only in the cycle its stale fill lands, where the entry's open
       flag discards the data. A longer fill path needs a flag in each
       entry.
     - Phase ``M2 dropped fill``: the two clears back to back, then a miss
       every cycle, A and every missed word read back. The reclaim of an
       entry with its dropped fill in flight was reached in no phase, and
       the assertion that fill data lands only in the allocation waiting for
       it covers that case.
   * - M3
     - An update on A misses (A in FILL), and a DECAY on A a cycle later is
       applied to the pending nibbles only. Nibble 1 keeps its value from
       memory although the decay was accepted after it.
     - high
     - A decay or CLEAR_NIBBLES that hits a word in FILL waits until the
       word is open. One that misses is applied to the word read from the
       macro, ahead of the updates accepted after it.
     - Phase ``M3 decay on fill``: the decay 1 cycle before to 3 cycles
       after the update, nibble 1 must read 0.
   * - P1
     - Clears sent while the walker runs (``bank_pipeline_early_clear``).
       CLEAR_NIBBLES on A waits in the partition, and an update to A sent a
       cycle later is accepted first, so the clear zeroes the new echo. The
       partition is right by acceptance order, the walker's intent is lost.
       This is rows 3 and 11.
     - high
     - The clear sequence of the interface specification: the walker is
       held, clears go only with every ``upd_`` credit home, and the walker
       is released once every ``swp_`` credit is home and ``bank_idle`` has
       then been seen. A ``swp_credit`` pulse means acceptance, so no update
       sent after the credits are home can pass a clear.
     - Phase ``P1 and P2 clear order``: the update passes a clear held
       behind a decay on a word in FILL, and follows it when sent after the
       credits. ``tests/conversion`` sweep control test (no clear sent while
       the walker runs). ``test=clear_after_queue``.
   * - P2
     - The walker is released when the band's last clear is sent, without
       waiting for the ``swp_`` credits. An update sent two cycles later
       overtakes the waiting clear, as in P1.
     - high
     - As P1.
     - Phase ``P1 and P2 clear order`` (update 2 cycles after the clear).
       ``tests/conversion`` sweep control test (origin switched and walker
       released only with every partition drained).
   * - P3
     - Sweep control takes a ``bank_idle`` sample in the cycle that the last
       ``swp_credit`` reaches the spine register. The sample was produced
       while the clear was still in the partition's input register, so the
       clear is declared finished with memory still holding the old word.
     - high
     - A ``bank_idle`` sample counts only from the second cycle after the
       last ``swp_credit`` pulse at the partition pin, as seen in the spine
       register. ``bank_idle`` also covers the input registers and FIFOs.
     - Phase ``P3 idle after clear``: ``bank_idle`` stays low from 2 cycles
       after ``swp_valid`` until the clear is in memory (credit at pin cycle
       3, memory and ``bank_idle`` at 6). ``test=clear_after_queue`` reads
       the band after a recenter before any spoke.
   * - P4
     - An update on A misses, and a CLEAR_WORDS on A arrives in the cycle
       that A's read is granted. If the clear cancels that read, the data
       returns to an open entry that expects none, and overwrites the zeros
       or lands in another entry.
     - high
     - A read granted before or in the clear's own cycle stays outstanding
       and its data is dropped when it returns. The pending nibbles are
       discarded, because they are older than the clear.
     - Phase ``P4 clear on a granted fill``: the clear 0 to 4 cycles after
       the update, then a later update that must leave the rest of A zero.
   * - P5
     - DECAY on B opens it, C takes the last free entry, and the reclaimer
       frees B, open and clean, in the cycle that an update hits it. The
       update is lost.
     - high
     - The reclaimer never frees an entry on the current operation's
       address.
     - Phase ``P5 reclaim``: misses keep the buffer without a free entry
       until the reclaimer's choice falls on B as the update hits it.
   * - P6
     - Under free traffic a miss on B waits for an urgent write-back, a zero
       write, an urgent readout read and a younger miss's fill, and then
       loses one more cycle to a readout read. B is written back 9 cycles
       after its allocation.
     - medium
     - The interface specification states the bound apart from contention:
       8 cycles, not counting cycles in which the port serves a fill, a zero
       write or an urgent readout read, or another word takes the single
       write-back slot.
     - Phase ``P6 write-back bound``: the model's sequence gives 8 cycles,
       2 of them contention, and zero writes ahead of B give 15 cycles, 9 of
       them contention. The write-back assertion holds in every phase.

The unit testbench also shows each check failing once. Copies of the RTL,
each with one rule broken, fail the phase that covers the rule: misses not
blocked by an urgent read (M1), fills written into a cleared entry (M1, M2,
P4), pending nibbles kept on a full-word clear (M1, P4), a decay merged into a
word in FILL (M3), the reclaimer free to take the operation's entry (P5) and
``bank_idle`` without the input registers and FIFOs (P3, and with the P3
sample timing its sample check too). On the RTL as it is, ``+replay_fault``
inverts every phase's expected word, ``+idle_sample=-2`` moves the P3 sample
before the credit and ``+wb_limit=5`` tightens the write-back bound, and each
makes the phases fail.
