Write-back checks for the partition's mutant draw
=================================================

The partition's own mutant draw judges the top-level bench, with ``u_bank0`` where it stands. On the
current RTL it catches 25 of 30 in the general draw and 16 of 20 in control logic:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 510 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
           note: survivor 19 (all): rtl/ppi_bank_combine.sv:327: u_combine.entry_dirty[4] stuck at 1 in ...
           note: survivor 21 (all): rtl/ppi_bank_combine.sv:353: u_combine.write_pointer[0] stuck at 1 ...
           note: survivor 28 (all): rtl/ppi_bank_combine.sv:329: bit 0 of a constant inverted in ...

Three of the five survivors change only which dirty word the combining buffer writes back first. The
interface specification bounds a write-back from the first merge to the macro write (Partition behaviour),
and both ends of that bound lie inside the partition.

Monitor inside the partitions
-----------------------------

The unit bench's write-back rule was ported to a monitor in the top-level bench that watches all four
partitions through hierarchical names, on a copy of the tree. The sign-off command refuses it twice. The
design check does not let a bench reach inside the design, and the mutant check cannot build it, because
the mutated partition is flattened and its internal names are gone:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 52 places where the bench reaches inside the design: tb/ppi_tb.sv:144 dut.u_bank0, ...
   ERROR mutants      0 of 1 items passed, 3 s
           error run: the bench does not build: %Error: tb/ppi_tb.sv:144:39: Can't find definition of
           'u_combine' in dotted scope/variable: 'dut.u_bank0.u_combine'

Run by hand on RTL copies, that monitor passed all 12 runs on the RTL as it is, and would have caught 19
(``entry 4 written back without a merge``) and 21 (a word left 2,066 cycles behind the one-pixel spoke of
``exhaust``), but not 28. It was not kept.

Checks at the partition's pins
------------------------------

The top's ports do not show the order of write-backs, but the partition's pins do, because a readout
read returns the word as the macro holds it. ``tests/bank/ppi_bank_pins_tb.sv`` drives a partition at its
pins and checks it against the interface specification:

* A read on an idle partition is answered after exactly 6 cycles, since no fill, zero write or dirty word
  can hold its macro port.
* A read on a macro with a write-back in every cycle is answered after 8 or 9 cycles. It must lose its port
  twice before it blocks the write-backs, and it is granted by its fourth cycle at the head.
* A credit pulse never raises the credits held above the depth of the port's FIFO.
* A word that misses beside a stream of updates to another word is seen by a read 40 cycles after its
  update. This rests on the round-robin rule of the unit bench's write-back assertion, that at most two
  passes of the other entries go before a waiting word. The specification does not state that rule yet.

``tests/bank/run.sh`` builds and runs it after the unit bench. It takes 10 us of simulated time and
passes on the RTL as it is. With ``+read_after=6`` the last check fails 7 times on the same RTL.

==========  =========================================================  =====================================
mutant      what it changes at the partition's pins                    pin testbench
==========  =========================================================  =====================================
8           an extra zero write of a word that a clear also zeroes     passes, the memory ends the same
            in its entry
9           one fill read launched in the first cycle of a reset,      passes, no pin shows it
            whose data the reset fill pipeline drops
19          entry 4 rewritten while clean, so reads on its macro wait  fails, idle read after 8 cycles
21          the entry after an odd one waits as long as the odd one    fails, 3 of 7 victims stale after
            stays dirty                                                40 cycles
28          entry 0, whenever dirty, goes before every other entry     fails, 1 of 7 victims stale
91          a readout read blocks write-backs after one lost cycle     fails, answered after 7 cycles
94          ``rd_credit`` inverted                                     fails, credits above the FIFO depth
96          the urgent flag reloaded while the readout FIFO is empty   passes, no pin shows it
109         the buffer clock gate always open                          passes, power only
==========  =========================================================  =====================================

Figures
-------

The sign-off configuration does not list the pin testbench, so the draw of the repository's own
configuration stays at 25 of 30. A copy of the tree whose configuration adds it as an extra bench of the
partition gives the figures in the second row. An extra bench does not count at a release.

========================================  ===========  ============  =========================================
configuration                             general      control       run
========================================  ===========  ============  =========================================
as committed, top-level bench             25 of 30     16 of 20      ``--only mutants``
with the pin testbench as extra bench     28 of 30     18 of 20      ``--only mutants`` on a copy of the tree
========================================  ===========  ============  =========================================

Not run
-------

The top-level bench, ``designs/*.json`` and the RTL are unchanged. Its design and bench checks pass at
both levels, all 12 runs in 20.2 s and 21.2 s, with ``bench_spoke_cycles`` at 2,052. The top's draw and
coverage were not run again. Gate-level simulation of the pin testbench was not run, since the sign-off
command runs only the design's own bench on netlists.

Mutants 8 and 9 stay survivors. Mutant 8 changes only how long a clear takes and when a streaming frame
sees the zeros, which the specification leaves free. Mutant 9 differs only at a macro's enable pin in the
first cycle of a reset, which no port of the partition or the top shows.
