Top level clock tree
====================

Six clock-tree runs on the placed top, all on the partition's views from its final layout, decided how the
top's tree is built. The figures are the clock step's own measurements at the slow corner with placement
parasitics, against the mean arrival of the top's own core_clk registers.

The tree builder's long-wire repair first dropped a buffer on a straight line across ``u_bank2``, where no
row is left, and detailed placement stopped:

.. code-block:: text

   [INFO DPL-0035]  wire12857
   [ERROR DPL-0036] Detailed placement failed.

The clock step now repairs long clock wires itself and moves any buffer that lands on a partition beside
the nearest placed cell.

The tree then came out 5 to 7 ns deep. The builder clocks each gate like a register, so a gated branch
starts a whole tree late, and it then delays the free registers to match (76 latency buffers in series at
the root). The top's clock gates span the strip and the spine, so the lag was about 2.5 ns:

.. code-block:: text

   clock: branch u_core_clock_mux/u_cell round 0, 1148 registers, mean 5.872 ns
   clock: branch u_regs_gate/u_cell round 0, 527 registers, mean 2.263 ns
   clock: branch u_convert_gate/u_cell round 0, 1815 registers, mean 4.564 ns

The clock step now gives each root mux and clock gate a ``sg13g2_buf_16`` at its output, moves the gates'
clock inputs to the root, removes the builder's latency buffers and delays the early branches towards the
branch that was latest at the start. That brought the branches within 0.1 ns of each other at about 4.5 ns,
but the convert gate, now clocked at 1.05 ns, saw its enable from ``u_regs`` at the far end of the strip
3.7 ns late. The root muxes and the gates were then placed at their clocks' pins in the floorplan:

.. code-block:: text

   clock: branch u_core_clock_mux/u_cell round 0, 1148 registers, mean 4.015 ns
   clock: branch u_regs_gate/u_cell round 0, 527 registers, mean 1.638 ns
   clock: branch u_convert_gate/u_cell round 0, 1815 registers, mean 3.151 ns
   [INFO RSZ-0032] Inserted 96 hold buffers.
   FAIL skew slow: registers from 2.997 to 5.707 ns, mean 3.982, spread 2.711 ns (limit 0.6 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset 0.717 ns, planned -0.500, worst sink 1.217 ns from plan
   FAIL skew slow walker_acc: 112 sinks, offset 1.023 ns, planned -0.300, worst sink 1.953 ns from plan

======================  ===========  ===========  ===========
figure                  stock tree   gates at     roots at
                                     root         pins
======================  ===========  ===========  ===========
mean insertion, slow    5.9 ns       4.4 ns       4.0 ns
worst gating check      -            -3.72 ns     met
hold buffers            5,851        2,801        96
register spread, slow   -            2.79 ns      2.71 ns
======================  ===========  ===========  ===========

The branch means now agree, but the spread inside the free registers' branch is 2.7 ns, because the tree
over the T-shaped region reaches the spine's far end through long repaired wires. The partitions' clock
pins are trimmed to within 0.15 ns early of the mean, but the two north partitions arrive 0.74 to 0.91 ns
late and cannot be made earlier by delay cells. The spoke RAMs and the walker's accumulators miss their
offsets. These are open: the top needs its own trunk along the strip and up the spine, and the convert
gate's enable should be registered beside the gate.
