Both levels rebuilt on a new machine, walker subtree in the top's tree step
=========================================================================

The build machine was replaced, so both levels were built again from a clean clone with an empty
``build/``: ``make ppi_bank-abstract NUM_CORES=8`` (29 minutes), then ``make ppi_top-closure NUM_CORES=8``
(68 minutes). The top's tree step at commit ``4e10b21`` gives every register group with a negative offset
a subtree of its own under its gate's root driver, since ``walker_acc`` had shared the convert gate's
leaves with registers on time and stayed 0.256 ns off its -0.3 ns offset (``top-rooted``).

Partition
---------

The partition came out exactly as in ``bank-rooted``, and its sign-off repeated every figure, so its
record check passed against the committed record:

.. code-block:: text

   setup_slack_ns=0.17981 hold_slack_ns=0.053546 cell_area_um2=3.0646e+05 die_area_um2=2.6133e+06
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clean clone, which holds no copy of the locked limits beside it.

Top tree step
-------------

.. code-block:: text

   clock: walker_acc, 112 registers moved under clock_root_412534 in 2 levels, 3 emptied tree buffers removed
   PASS skew slow walker_acc: 112 sinks, offset -0.200 ns, planned -0.300, worst sink 0.121 ns from plan (limit 0.15)
   PASS skew fast walker_acc: 112 sinks, offset -0.212 ns, planned -0.140, worst sink 0.089 ns from plan (limit 0.15)
   FAIL skew slow spoke_ram_read: 2 sinks, offset -0.289 ns, planned -0.500, worst sink 0.211 ns from plan (limit 0.15)

These are the tree step's estimates. The sign-off of the closure layout at ``4e10b21`` passed every check
(``signoff run signoff/ppi_top.toml --record``), and the own clock script read the groups on its
extraction:

.. code-block:: text

   SIGNOFF PASS ppi_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS skew slow: registers from 4.072 to 4.663 ns, mean 4.288, spread 0.591 ns (limit 0.6)
   FAIL skew slow spoke_ram_read: 2 sinks, offset -0.302 ns, planned -0.500, worst sink 0.201 ns from plan (limit 0.15)
   FAIL skew slow walker_acc: 112 sinks, offset -0.125 ns, planned -0.300, worst sink 0.188 ns from plan (limit 0.15)
   PASS skew fast walker_acc: 112 sinks, offset -0.103 ns, planned -0.140, worst sink 0.046 ns from plan (limit 0.15)
   PASS flat_timing func slow: setup WNS 0.180 ns TNS 0.000 ns, hold WNS 0.089 ns TNS 0.000 ns
   PASS hold_buffers: ppi_bank 0.57%, ppi_top 2.26%, chip 1.08%

The subtree took the spread inside the group away: on the extraction, 111 of the 112 accumulators arrive
between 4.12 and 4.18 ns. The group is still late as a whole, because the closure round aims every group
at its target, the partitions' mean register arrival taken as pin plus ``PARTITION_INSERTION_NS``
(2.21 ns), while the schedule counts offsets from the hierarchy's mean. A flat session on the same
extraction found each partition's 1,267 ordinary registers 2.063 ns behind its pin, and the top's 3,454
ordinary registers 0.23 ns after the partitions' (4.453 against 4.19 to 4.24 ns), so the hierarchy's mean lay
0.117 ns below the target and both groups came out late by about that much.

Closure round aimed at the hierarchy's mean
-------------------------------------------

At ``0a72785`` the closure round estimates the hierarchy's mean from the partition pins with 2.063 ns and
from the top's registers, and aims the groups at it, 0.05 ns early for swaps that came out slower than
estimated:

.. code-block:: text

   eco: hierarchy mean 4.328 ns, group offsets shifted -0.127 ns from the target
   clock: core_clk unpad round 0, target 4.405 ns, 771 registers late by 0.05 ns or more, 0 padding cells made faster
   eco: skew_spoke_ram_read_driver_6512596 drives 1 macro pins, 3 delay cells made buf_2, -0.007 ns late after

The round found nothing to swap ahead of the accumulators: their padding is three dlygate4sd3_1 cells, a
dlygate4sd2_1 and a buf_2, and the smallest swap of a dlygate4sd3_1 saves 0.26 ns, more than the 0.14 ns
that the round measured them late. On the extraction of this layout (``signoff run --only parasitics`` and
the own clock script) the spoke RAM met its offset and the accumulators did not, and the ordinary registers
passed the window by 2 ps:

.. code-block:: text

   FAIL skew slow: registers from 4.061 to 4.664 ns, mean 4.291, spread 0.602 ns (limit 0.6)
   PASS skew slow spoke_ram_read: 2 sinks, offset -0.514 ns, planned -0.500, worst sink 0.016 ns from plan (limit 0.15)
   FAIL skew slow walker_acc: 112 sinks, offset -0.118 ns, planned -0.300, worst sink 0.197 ns from plan (limit 0.15)

The earliest registers were partition 0's port-3 capture and write-data registers (4.061 to 4.091 ns) and
the latest the readout fetch unit's (4.657 to 4.664 ns), which has no padding to lose. A recorded sign-off
of this layout passed every check (setup +0.764 ns, as before).

Partitions under the latest register, finer swaps ahead of late groups
-----------------------------------------------------------------------

At ``2fe87fb`` the partitions aim 0.12 ns below the latest ordinary register instead of 0.25 ns, which
leaves their own spread inside the window, and ahead of a late group a padding swap may save up to 0.15 ns
more than the lateness, since padding brings the group back afterwards. The round was built in the
working checkout's build folder from the clean clone's first-ECO layout and extraction, at the content key
that the clean clone computes for the same commit (``eb1570def57cee6e``), and copied into the clean clone,
where ``make ppi_top-closure`` then found the stage unchanged.

.. code-block:: text

   eco: partitions lifted 0.079 ns, target 4.473 ns
   eco: hierarchy mean 4.386 ns, group offsets shifted -0.136 ns from the target
   clock: core_clk unpad round 0, target 4.473 ns, 169 registers late by 0.05 ns or more, 1 padding cells made faster

On the extraction of this layout the own clock script passed at both corners:

.. code-block:: text

   PASS skew slow: registers from 4.167 to 4.628 ns, mean 4.354, spread 0.461 ns (limit 0.6)
   PASS skew slow spoke_ram_read: 2 sinks, offset -0.445 ns, planned -0.500, worst sink 0.057 ns from plan (limit 0.15)
   PASS skew slow walker_acc: 112 sinks, offset -0.247 ns, planned -0.300, worst sink 0.068 ns from plan (limit 0.15)
   PASS skew fast: registers from 1.807 to 2.144 ns, mean 1.892, spread 0.337 ns (limit 0.6)
   PASS clock_hierarchy slow: insertion core_clk 4.628 ns, pix_clk 0.971 ns, ring_clk 0.988 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS own-clock: insertion core_clk 4.628 ns, pix_clk 0.971 ns, ring_clk 0.988 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (own clock script, slow corner)
     - ``top-rooted``
     - ``4e10b21``
     - ``2fe87fb``
   * - ordinary registers' spread
     - 0.512 ns
     - 0.591 ns
     - 0.461 ns
   * - walker_acc, worst sink from plan
     - 0.256 ns
     - 0.188 ns
     - 0.068 ns
   * - spoke_ram_read, worst sink from plan
     - 0.142 ns
     - 0.201 ns
     - 0.057 ns
   * - core_clk insertion through the hierarchy
     - 4.615 ns
     - 4.663 ns
     - 4.628 ns

The sign-off and the own scripts of the final layout are those of ``clean-signoff-final``.
