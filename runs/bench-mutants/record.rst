Mutants of the top-level draw
=============================

The sign-off command's mutant check on the top level first caught 25 of 30 in the general draw (26
needed) and 18 of 20 in control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 612 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Each survivor was applied by hand to a copy of the RTL and run through the bench with
``BENCH_RTL=dir tests/bench/run_bench.sh``. The bench got a sharper check for every one that changes an
output, and the RTL was not changed.

==========  ==================================================  ============================================
mutant      what it changes at the outputs                      check that now catches it
==========  ==================================================  ============================================
1           a readout read granted beside a zero write returns  range-step clear while frames stream; beats
            an older word                                       after the clear are old, zero or new only
6           a recenter band starting on an even row clears two  five recenters (+9, -1, -2, +2, -18 rows)
            odd rows too many or too few in partition 3         checked pixel by pixel
10          the switch queue of partition 2 miscounts after     a two-lane spoke timed against 2,100 cycles
            sending from two entries, so the walker stalls      (2,181 on the mutant, 1,987 to 2,006 without)
92          a zero write behind an urgent readout read takes    exact check of the frame after a full clear
            the next operation's address
98          a sweep operation never gets its turn during a      a one-pixel spoke beside a decay sweep must
            stream of updates                                   lose its turns (at least 2,116 cycles)
==========  ==================================================  ============================================

Two mutants change no output under any legal stimulus and stay survivors:

* 11, the RAM's read enable also high on writes. The written word then appears on the RAM output, but
  the capture register is read only one cycle after a fill read or a readout read, and a port launches
  one access a cycle, so at each of those points the previous access was the read itself.
* 27, a full-word clear of a held word also treated as a miss. The entry is still zeroed and marked
  dirty, and the extra zero write of the same word always lands before any write-back of it, since
  write-backs on a port wait while its zero write is queued. Memory contents are the same. Only the
  clear's length and the moment a streaming frame sees the zeros differ, and the specification leaves
  both free.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 447 s
           note: survivor 11 (all): rtl/ppi_bank_ram.sv:20: '~write' stuck at 1
           note: survivor 27 (all): rtl/ppi_bank_combine.sv:199: ... stuck at 0, in the logic of u_bank3.u_combine.word_clear_miss

The general draw is now 28 of 30 and the control draw 20 of 20, at commit ``5380092``. The partition's
own draw is a different set and is still open (``bank-signoff-trial``).

Partition draw
--------------

The partition's own configuration draws its mutants from the partition's RTL alone, and the bench that
judges them is the same top-level bench, with the partition where it stands. The first whole run caught 23
of 30 and 14 of 20. Four sharper checks were added: the first frame after reset read while the workload's
spokes are drawn, with every pixel between its value before and after; a line along memory row 0 before
standby, compared exactly; frames streaming beside the one-pixel spoke with no pause over 64 pixel cycles;
and an upper bound of 2,220 cycles on that spoke. They catch mutants 20, 22, 100 and 103.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

The control draw passes at 16 of 20. The general draw stays open at 25 of 30, since the survivors change
nothing that the specification fixes:

* 8, a full-word clear that hits entry 7 also queues a zero write: the macro ends at zero either way.
* 9, ``request_valid`` loses its reset: the first edge in reset clears it, and the one fill read it can
  issue is thrown away by the reset fill pipeline.
* 19, entry 4 offered for write-back while clean: it rewrites the same data, and readout reads on that
  macro wait two more cycles, inside the 3-cycle bound.
* 21 and 28, the round-robin write-back pointer: only the order of write-backs changes, and the 8-cycle
  bound excludes cycles in which another word holds the write-back slot.

The partition's unit bench sees its ports' credit and read latency directly and would likely catch 19
and 94, but it sets the partition's parameter and reads inside it, so it cannot serve as a sign-off bench
as written.
