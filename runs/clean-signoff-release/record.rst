Clean-clone sign-off at the release commit
==========================================

``make signoff SIGNOFF_CORES=10 NUM_CORES=8`` in a clean clone at commit ``1958150``, with the
sign-off command at version 1.6d. Since ``clean-signoff-final`` (``8b08a84``) only the testbench
(``8f34eea``, ``a2acd88``: the run ``decay_beside_stream`` with its fork branches as module-level tasks, so
that Verilator's optimized netlist build of the bench passes) and documents changed. Every stage of both
levels was unchanged against its key, so the layouts are those of ``clean-signoff-final`` and its layout
picture (``runs/clean-signoff-final/layout.png``) shows them. The run took 89 minutes: ``signoff run`` at
the partition, then at the top, then the eight project scripts three at a time.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 1960 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ppi_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.050 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.606 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.45%, chip 1.14%
   PASS own-idle-power: standby 5.220 mW over full load 40.003 mW is 13.0% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   PASS own-checks: all 8 scripts pass

The sign-off figures of both levels equal those of ``clean-signoff-final``: partition setup +0.180 ns
(slow), hold +0.054 ns (fast), die 2,613,291 um2, cells 306,456 um2; top setup +0.533 ns, hold +0.050 ns,
die 12,676,848 um2, cells 544,344 um2. The clock script's lines at both corners are the same as in that
record, to the picosecond. The top's mutant survivors are 7 (``u_bank_wake.sweep_owed`` stuck at 1) and
28 (a ``word_clear_miss`` term of partition 3), as listed in the README.

Idle power
----------

The script simulates the sign-off netlists of both levels with the testbench's two power workloads
(``workload`` and ``standby``), the display pattern of the interface specification as the readout's load
in both, dumps each one's active-line and blank-line windows, and reads them into the timer with the
typical corner's sign-off extraction. ``read_vcd`` annotated 364,207 pins and missed 167 (99.95%). A frame's
figure weights the windows 512 to 294, the panel's active and blank lines.

==============================  =======================  =========
standard cells (typical)        before (``own-checks``)  this run
==============================  =======================  =========
full load                       78.828 mW                40.003 mW
standby                         39.265 mW                5.220 mW
ratio (limit 15%)               49.8%                    13.0%
==============================  =======================  =========

The ``before`` column is the first measurement, on the layouts before the partition gates, the readout's
gating and the display pattern; the issue that reopened standby power quotes 55.9% from a later layout
(``top-repeat``). This run's breakdown by unit, from the script's log:

.. code-block:: text

   idle_power: unit                                        load mW standby mW
   idle_power: clkbuf*                                      12.270      2.266
   idle_power: u_bank*/clkbuf*                               6.950      0.314
   idle_power: u_bank*/u_combine                             3.414      0.009
   idle_power: u_sweep_ctrl                                  2.404      0.001
   idle_power: u_walker                                      2.400      0.001
   idle_power: u_spoke_setup                                 2.212      0.001
   idle_power: u_update_switch                               1.424      0.001
   idle_power: skew*                                         0.904      0.195
   idle_power: u_bank*/u_update_fifo                         0.729      0.085
   idle_power: u_readout                                     0.628      0.623
   idle_power: u_bank*/u_sweep_fifo                          0.592      0.064
   idle_power: u_bank*/clkload*                              0.510      0.020
   idle_power: u_video_rx                                    0.481      0.060
   idle_power: u_bank*/gen_port[0].u_port                    0.420      0.020
   idle_power: u_bank*/gen_port[2].u_port                    0.415      0.019
   idle_power: u_bank*/gen_port[1].u_port                    0.410      0.019
   idle_power: u_bank*/gen_port[3].u_port                    0.409      0.019
   idle_power: clock*                                        0.381      0.176
   idle_power: wire*                                         0.380      0.007
   idle_power: clkload*                                      0.339      0.011
   idle_power: u_regs_gate                                   0.316      0.316
   idle_power: closure*                                      0.216      0.024
   idle_power: u_bank*/u_read_fifo                           0.212      0.026
   idle_power: u_regs                                        0.192      0.195
   idle_power: u_bank*/wire*                                 0.156      0.156
   PASS idle_power: standby 5.220 mW over full load 40.003 mW is 13.0% (limit 15%)

In standby the top's clock buffers ahead of the gates (2.27 mW), the readout (0.62 mW, the same as at full
load, since it serves the display in both), the register ring's gate and registers (0.51 mW) and the
partitions' stubs and delay cells remain. The earlier measurement on the first closure layout of
``top-subtree`` read 13.1% (5.211 of 39.906 mW).
