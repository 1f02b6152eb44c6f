Top sign-off
============

The top's first whole ``signoff run signoff/ppi_top.toml``, on the layout of ``top-trunk`` with the
partition of ``bank-signoff``. It ran three times: on the flow's layout, on the first routed ECO, and on
the layout rebuilt with the fixes that those two runs called for. ``layout.png`` shows the final
placement by unit.

First run, flow layout
----------------------

Setup passed in every mode and corner. The misses were few and local:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.37207 ns, u_update_switch/g_partition[1].head[4] to head[13]/SCD; 18 of 8050 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.20419 ns, ring_rst_n to u_ring_reset_sync/release_stage[0]/RESET_B
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_spoke_ram1/u_macro/B_DOUT[5] 92.23 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_vid_gated_clk_regs/X 32 (at most 8)
   fail slew/func/typ_1p20V_25C: 457.13 ps (at most 150), u_update_switch/g_partition[1].tail[3]/CLK; 793 of 3852 pins over

The routed ECO (``flow/ppi_top/eco.tcl``) buffers the spoke RAM outputs over 52 fF, splits clock nets
over eight loads, delays the raw resets into their synchronizers and repairs hold against the sign-off
parasitics. Its first version closed every functional hold and capacitance miss. It left a removal miss
of 0.123 ns on ``vid_rst_n`` and a hold miss of 0.076 ns on ``ring_rx_valid`` in shift mode, and its
split of a leaf by name missed registers whose names hold brackets, which left seven clock buffers over
eight loads.

Two causes needed a new layout. The clock slew misses are leaf buffers that the tree step left at the
foot of the spine, a millimetre from their registers; the tree step now moves each leaf buffer among its
registers. The ``constrained`` check found three crossings without a bound: the functional-mode false
paths through the scan lockup latches and from the scan inputs hid them, so these are now bounded by the
scan period with ``set_max_delay -ignore_clock_latency`` and have no hold relation.

Final run
---------

The layout was rebuilt from synthesis with the rows cut before the clock roots, the leaf buffers moved
among their registers and the scan bounds, then repaired by the ECO, whose second version splits clock
loads by pin object, delays all four raw resets and times the tester's inputs for hold:

.. code-block:: text

   eco: 14 RAM outputs buffered
   eco: 33 clock load groups buffered
   eco: four reset synchronizers delayed
   [INFO RSZ-0032] Inserted 100 hold buffers.
   PASS  drc          3 of 3 items passed, 1185 s
   PASS  lvs          11 of 11 items passed, 908 s
   SIGNOFF FAIL ppi_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt, faults, record

Both failures are listed in ``signoff/pending`` with their figures. The whole run at commit
``6d53d8c``, with that list and ``runs/signoff.csv``, gives the same figures and:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN ppi_top (not signed off): 29 passed; open: slack, clocks; not applicable: frozen, rebuilt, faults

=========================================  =================================================
figure                                     value
=========================================  =================================================
setup slack, func, slow / typ / fast       +0.177 / +2.803 / +3.509 ns
hold slack, func, slow / typ / fast        -0.098 / -0.067 / -0.054 ns (2, 5 and 8 endpoints)
shift mode, worst setup / hold             +16.545 / -0.098 ns
core_clk mean register arrival, slow       4.164 ns
port register skew, slow                   0.688 ns (at most 0.5), 2 of 7 port registers
clock slew, typical                        398 ps (at most 150), 251 of 3,852 pins
electrical, constrained, exceptions, sdc   pass
IR drop, VDD / VSS                         0.307% / 0.259% (at most 1.5%)
power, sustained workload, typical         61.01 mW with 23.78 mW in the spoke RAMs
DRC, main rules / LVS                      0 markers / clean
coverage, lines / branches                 97.8% / 94.6%
mutants, all / control                     28 of 30 / 20 of 20
die / cell area / utilization              3,797.76 x 3,655.26 um / 545,443 um2 / 83.9% with the partitions
=========================================  =================================================

The hold misses are scan inputs in sweep control and one path from an update switch head to its entry.
The ECO repaired hold to 0.05 ns against placement estimates of the nets it edited, and the sign-off
extraction of those nets gives less. The port skew and clock slew misses come from the tree: the leaf
buffers that the tree step moved among their registers now drive long wires from parents left near the
foot of the spine, and a few leaves still arrive early. Placing the whole subtree, and sizing the
padding from global-route parasitics, are the next pass. Not run: the kit's extra DRC rules and its
density rules.

