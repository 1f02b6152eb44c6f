Top rebuilt on the rooted partition, closure round on the extraction
====================================================================

``ppi_top`` rebuilt from its floorplan on the views of ``bank-rooted`` (registers 2.12 to 2.27 ns behind the
partition pin, against 2.93 to 3.13 ns before), with ``PARTITION_INSERTION_NS`` at 2.21 ns, the tree step
keeping the top's latest register within 0.2 ns of the partitions, and a closure round that takes padding
out of late registers (faster padding cells, branches lifted over padding chains they share) before padding
the early ones. Built by ``make ppi_top-closure`` in a clean clone; each closure round below was judged by
``signoff run signoff/ppi_top.toml --record`` and the own clock and flat-timing scripts.

Build
-----

The first placement on the new views overflowed global routing by one track across the spine at
y = 1,110 um (Metal2 3, Metal4 4); Metal2's adjustment went from 0.55 to 0.45 and the route had no overflow
(Metal2 29.4%, Metal3 26.3%, Metal4 19.2% used). The tree step brought the partitions' registers to
4.235 ns and the top's to 4.205 to 4.449 ns on estimates (top registers up to 4.035 ns before padding).

Closure rounds
--------------

Each round was rebuilt by ``make ppi_top-closure`` from the same first-ECO layout and its extraction, judged
by ``signoff run signoff/ppi_top.toml --record`` and by the own clock script (slow corner figures).

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - commit
     - closure round
     - sign-off
     - own clock script
   * - ``006121c``
     - padding taken out of late registers (faster cells, branches lifted), target at the partitions' mean
     - FAIL: setup -0.089 ns, ``u_regs/recenter_request`` to ``u_regs/range_step[0]``, 12 endpoints
     - insertion 4.666 ns; spread 0.809 ns; walker_acc 0.571 ns off; other groups met
   * - ``b27e96d``
     - setup margin 0.2 ns; partitions lifted to the median of the top's registers
     - FAIL: setup -0.053 ns on the same path; one Metal4 antenna at 237 (200 allowed)
     - spread 0.599 ns; walker_acc 0.387 ns off
   * - ``a4276c3``
     - every output edge over 1.0 ns at the slow corner buffered (217 drivers); antenna repair with a 30% margin
     - setup and hold met; two antennas at 211 and 226; the bench's partition monitor failed the design check
     - spread 0.609 ns; walker_acc 0.385 ns off; flat timing met (hold +0.037 ns)
   * - ``8abeac5``
     - target 0.25 ns before the latest register that padding cannot move (partitions lifted 0.095 ns); antenna repair repeated after each route
     - every check but LVS passed in a validation run that ran beside the partition's own sign-off, whose emptied folder LVS reads
     - insertion 4.615 ns; spread 0.512 ns (1.874 ns mean and 0.292 ns spread at the fast corner); every group met but walker_acc, 0.256 ns off at the slow corner

The path that missed setup spent 2.1 ns of its 9.3 ns in a nand4_1 driving 135 fF at a 2.4 ns slew;
repair_timing had left it, and a buf_4 at each such driver took the round's own worst setup slack from
-0.46 ns to +0.47 ns before repair. The closure round's view of its own clock edits is still off the
extraction by about 0.1 ns: the partition pins' padding came out faster, and padding swaps on late branches
came out slower than estimated.

The walker's accumulators (112 registers) share the convert gate's leaves and padding with registers that
are on time, and those leaves are at the fanout limit, so neither padding swaps nor lifts can take them
earlier alone. Their -0.3 ns offset needs a subtree of its own in the tree step.

The sign-off and own scripts of the final layout are those of ``make signoff`` (see ``clean-signoff-rooted``).
