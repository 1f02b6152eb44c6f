Clean-clone sign-off of the final layouts
=========================================

``make signoff SIGNOFF_CORES=10`` in a clean clone at commit ``8b08a84``. Every stage of both
levels was unchanged against its key: the partition as rebuilt in ``top-subtree`` (the same layout as
``bank-rooted``), and the top from the closure round of ``63d118a``, which buffers the spoke RAM inputs
over 0.5 ns at the slow corner. The run judged the layouts with ``signoff run`` at each level, the
partition first, and then ran the eight project scripts three at a time.

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ppi_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.050 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.606 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.45%, chip 1.14%
   FAIL power: the netlist simulation does not build
   FAIL own-idle-power: no activity
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   FAIL own-checks: 1 of 8 scripts fail

The idle power script failed before it measured anything: its netlist simulation of the testbench is
built by Verilator at -O1, which stopped on the new run ``decay_beside_stream`` with an internal error
(``V3Localize.cpp:210: AstVarRef not under function``, a task's local written inside a fork). The sign-off's
own bench build had passed with the same run. Commit ``8f34eea`` keeps those values at module level, and
``signoff run --only design,bench`` passed at both levels with it, but the netlist build stopped again on the
fork's branches. Commit ``a2acd88`` makes them module-level tasks, and the netlist build then passed its
Verilator stage; the idle power script had not run to its end on these sign-off folders when this record
was written.

The full ``make signoff`` was not repeated at ``8f34eea``.

The clock script at both corners:

.. code-block:: text

   PASS skew slow: registers from 4.191 to 4.606 ns, mean 4.357, spread 0.415 ns (limit 0.6)
   PASS skew slow bank_ram: 16 sinks, offset -1.009 ns, planned -1.000, worst sink 0.023 ns from plan (limit 0.15)
   PASS skew slow spoke_ram_read: 2 sinks, offset -0.435 ns, planned -0.500, worst sink 0.068 ns from plan (limit 0.15)
   PASS skew slow combine_entries: 3200 sinks, offset -0.044 ns, planned 0.000, worst sink 0.077 ns from plan (limit 0.15)
   PASS skew slow walker_acc: 112 sinks, offset -0.247 ns, planned -0.300, worst sink 0.075 ns from plan (limit 0.15)
   PASS clock_hierarchy slow: insertion core_clk 4.606 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS skew fast: registers from 1.799 to 2.225 ns, mean 1.895, spread 0.426 ns (limit 0.6)
   PASS skew fast bank_ram: 16 sinks, offset -0.440 ns, planned -0.450, worst sink 0.040 ns from plan (limit 0.15)
   PASS skew fast spoke_ram_read: 2 sinks, offset -0.266 ns, planned -0.230, worst sink 0.038 ns from plan (limit 0.15)
   PASS skew fast combine_entries: 3200 sinks, offset -0.019 ns, planned 0.000, worst sink 0.063 ns from plan (limit 0.15)
   PASS skew fast walker_acc: 112 sinks, offset -0.153 ns, planned -0.140, worst sink 0.035 ns from plan (limit 0.15)
   PASS clock_hierarchy fast: insertion core_clk 2.225 ns, pix_clk 0.420 ns, ring_clk 0.431 ns, vid_clk 0.751 ns; 0 insertion and 0 skew checks failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (``clean-signoff-rooted``)
     - this run
   * - top setup slack, slow
     - +0.917 ns
     - +0.533 ns
   * - top hold slack, worst of both modes
     - +0.049 ns
     - +0.050 ns
   * - core_clk insertion through the hierarchy
     - 4.615 ns
     - 4.606 ns
   * - ordinary core_clk registers' spread, slow / fast
     - 0.512 / 0.292 ns
     - 0.415 / 0.426 ns
   * - walker_acc, worst sink from plan, slow / fast
     - 0.256 / 0.134 ns
     - 0.075 / 0.035 ns
   * - own scripts passing
     - 7 of 8
     - 7 of 8 (idle power did not build its netlist simulation)

The top's setup slack is lower than in ``clean-signoff-rooted`` because the partitions sit 0.079 ns later
under the latest register. The layout picture shows the top's cells by unit (``layout.png``) and its clock
nets' flight lines (``clock.png``), from ``make ppi_top-picture VARIANT=closure STAGE=6_final``.
