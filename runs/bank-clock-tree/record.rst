Bank partition clock tree and skew schedule
===========================================

Three clock-tree runs on the placed partition decided how the skew schedule is built. Each run measures the
schedule at both corners against the mean arrival of the ordinary core_clk registers, with placement
parasitics. The RTL is the snapshot of the placement run.

The stock tree balances the RAM clock pins against the registers, so the RAMs came out on time instead of
1.0 ns early:

.. code-block:: text

   FAIL skew slow bank_ram: 4 sinks, offset 0.095 ns, planned -1.000, worst sink 1.096 ns from plan

Holding the four RAM pins off the tree and joining them at the macro gate's output made it worse. The
gate, the kit's only size, then drove four large clock pins across 1.3 mm, and the 564 port registers
behind the same gate arrived at 4.7 ns:

.. code-block:: text

   skew: bank_ram round 0 offset 0.432 ns, planned -1.000
   clock: branch u_macro_gate/u_cell round 0, 564 registers, mean 4.734 ns

The clock step now gives each row of RAMs its own ``sg13g2_buf_8`` between the gate and the pins, delays
the early branches (the buffer and readout gates' outputs and the free registers' leaf nets) until every
branch lies within 0.1 ns of the latest, and then trims the RAM group with delay cells. That took 73
cells and met the schedule at the slow corner:

.. code-block:: text

   PASS skew slow: registers from 2.681 to 2.917 ns, mean 2.817, spread 0.236 ns (limit 0.6 at slow)
   INFO skew fast: registers from 1.173 to 1.392 ns, mean 1.281, spread 0.219 ns (limit 0.6 at slow)
   PASS skew slow bank_ram: 4 sinks, offset -0.975 ns, planned -1.000, worst sink 0.026 ns from plan
   INFO skew fast bank_ram: 4 sinks, offset -0.435 ns, planned -1.000, worst sink 0.566 ns from plan
   PASS skew slow combine_entries: 1296 sinks, offset -0.005 ns, planned 0.000, worst sink 0.134 ns from plan
   [INFO RSZ-0032] Inserted 47 hold buffers.

=======================  ============  ============  ============
figure                   stock tree    pins at gate  drivers, balanced
=======================  ============  ============  ============
RAM offset, slow         +0.095 ns     +0.432 ns     -0.975 ns
register spread, slow    0.267 ns      2.901 ns      0.236 ns
mean insertion, slow     2.236 ns      3.338 ns      2.817 ns
setup WNS, slow          +0.07 ns      -0.40 ns      +0.03 ns
hold buffers             636           169           47
=======================  ============  ============  ============

The RAM offset shrinks to -0.435 ns at the fast corner, because the delay cells scale less than the
buffers there. The plan judges the schedule at the slow corner and only reports the fast one. The mean
insertion of 2.82 ns leaves the top 2.28 ns to the partition's clock pin within the 5.1 ns through the
hierarchy. The clock gates see their enables late, since their clock arrives near the root while the
enable's registers are clocked 2.8 ns later: ``u_buffer_gate/u_cell/SCE`` has 0.09 ns left.
