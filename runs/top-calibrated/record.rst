Top with the calibrated clock wire estimate
===========================================

The top rebuilt from its clock tree at commit ``2b0f7ad``, whose tree step estimates clock wires at
0.6 ohm and 0.169 fF a micron (the comparison with the sign-off extraction is in ``top-closure``), with
the same routed ECO and closure round, and judged whole by ``signoff run signoff/ppi_top.toml --record``.
``layout.png`` shows the cells by unit, ``clock.png`` the clock nets' flight lines.

Clock step
----------

With the calibrated estimate the partitions' registers arrive at 4.308 ns instead of 4.698 ns, which sets
the target for the top's registers, and the padding is sized against arrivals that the extraction
confirms. At the end of the tree step (estimate): registers from 4.079 to 4.353 ns at the slow corner,
spread 0.275 ns.

The first ECO, on the sign-off extraction of the routed flow layout, found hold at -0.10 ns and left it
at +0.02 ns by the extraction of its own layout; the closure round then repaired 73 endpoints with 14
buffers (one clock net over 135 ps, one driver over its capacitance limit).

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 918 s
   PASS  drc          3 of 3 items passed, 1192 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  =================================================
figure                                     value
=========================================  =================================================
setup slack, func, slow / typ / fast       +0.406 / +2.747 / +3.472 ns
hold slack, func, slow / typ / fast        +0.123 / +0.120 / +0.071 ns
shift mode, worst setup / hold             +16.731 / +0.047 ns
core_clk port register skew, slow          0.173 ns (at most 0.5), mean arrival 4.153 ns
clock slew, typical                        126.9 ps (at most 150), 0 of 3,852 pins over
IR drop, VDD / VSS                         0.151% / 0.129% (at most 1.5%)
power, sustained workload, typical         54.97 mW
DRC, main rules / LVS                      0 markers / clean
cell area / wire length                    517,168 um2 / 1.898 m
=========================================  =================================================

Against ``top-closure``: setup +0.233 to +0.406 ns, hold +0.075 to +0.047 ns (shift mode, fast corner,
``pix_tready`` into the stream's valid register), port skew 0.286 to 0.173 ns, clock slew 66.5 to
126.9 ps (``u_regs/acknowledge_strobe``), cell area 522,808 to 517,168 um2. runs/signoff.csv holds these
figures. The kit's extra DRC rules and its density rules were not run.

Own scripts on this layout
--------------------------

``make own-checks`` on this run's sign-off folder:

.. code-block:: text

   PASS flat_timing func slow: setup WNS 0.255 ns TNS 0.000 ns, hold WNS 0.123 ns TNS 0.000 ns
   PASS flat_timing func fast: setup WNS 3.350 ns TNS 0.000 ns, hold WNS 0.068 ns TNS 0.000 ns
   PASS flat_timing shift slow: setup WNS 16.731 ns TNS 0.000 ns, hold WNS 0.109 ns TNS 0.000 ns
   PASS flat_timing shift fast: setup WNS 17.997 ns TNS 0.000 ns, hold WNS 0.001 ns TNS 0.000 ns
   PASS insertion slow core_clk: 11780 sinks from 2.644 to 4.400 ns, mean 4.009 (limit 5.1 at slow)
   FAIL skew slow: registers from 3.558 to 4.400 ns, mean 4.010, spread 0.842 ns (limit 0.6 at slow)
   FAIL skew slow bank_ram: 16 sinks, offset -1.233 ns, planned -1.000, worst sink 0.366 ns from plan (limit 0.15 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset 0.081 ns, planned -0.500, worst sink 0.581 ns from plan (limit 0.15 at slow)
   FAIL skew slow combine_entries: 3200 sinks, offset -0.021 ns, planned 0.000, worst sink 0.287 ns from plan (limit 0.15 at slow)
   FAIL skew slow walker_acc: 112 sinks, offset -0.229 ns, planned -0.300, worst sink 0.310 ns from plan (limit 0.15 at slow)
   PASS clock_hierarchy fast: insertion core_clk 1.880 ns, pix_clk 0.357 ns, ring_clk 0.368 ns, vid_clk 0.687 ns; 0 insertion and 0 skew checks failed
   PASS hold_buffers chip: 0.88% of the cell area (limit under 10%)
   FAIL idle_power: standby 33.416 mW over full load 59.841 mW is 55.8% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   FAIL own-checks: 2 of 6 scripts fail

The spread fell from 0.964 to 0.842 ns and the insertion from 4.623 to 4.400 ns; the hold buffers from
2.48% to 1.52% of the top's cell area. What is left of the spread: the partition's own registers span
0.42 ns, the top aligns the partitions' pins only to within 0.25 ns, and the padding adds delay in steps of
0.25 ns and leaves registers that are less than 0.25 ns early. Flat timing meets hold by 0.001 ns on
``pix_tready`` into ``u_readout/u_stream/pix_tvalid`` in shift mode at the fast corner, where the sign-off
gives 0.047 ns: flat, the mean scan_clk arrival that the tester's input budget counts from includes the
partitions' registers.
