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
