Partition sign-off on its own layout
====================================

The first whole ``signoff run signoff/ppi_bank.toml`` on the partition's own build folder, from commit
``816822a`` with the pending list of that commit. The flow built the partition from the current RTL on the
outline of ``bank-outline``, the sign-off command extracted that layout (``-D layout=base --only
parasitics``), the routed ECO (``flow/ppi_bank/eco.tcl``) repaired it against those parasitics, and the
run judged the ECO's layout. The views that the top reads were written from the same layout, one session
for each corner, with the sign-off extraction of that corner. The first run took 12 minutes on 5 threads.

.. code-block:: text

   eco: 0 RAM outputs buffered
   eco: 3 RAM inputs buffered
   eco: 0 clock leaves split
   eco: 1 scan ports buffered
   eco: 19 nets to route again
   SIGNOFF FAIL ppi_bank (not signed off): 23 passed; failed: drc, slack, clocks, electrical, levels; open: mutants

Every check that failed did so only on a pending row that had nothing left to cover: slack, electrical,
clock slew and DRC now pass on this layout, and those rows were removed, together with the row for levels.
The one open item was the partition's mutant draw (25 of 30).

Second run
----------

With the testbench at the partition's pins added as an extra bench (``bench-write-back``), the layout
rebuilt from the same inputs (its extraction stage no longer hashes the bench list) and the rows above
removed, the whole run at commit ``73f0e41`` gives the partition's first pass, in 32 minutes on 6 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 704 s
   SIGNOFF PASS ppi_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` holds them.

=====================================  ==========================================================
figure                                 value
=====================================  ==========================================================
setup slack, func, slow / typ / fast   +0.255 / +2.401 / +2.915 ns
hold slack, func, slow / typ / fast    +0.161 / +0.120 / +0.062 ns
shift mode, worst setup / hold         +12.613 / +0.062 ns
core_clk insertion, slow               2.787 ns mean at the registers
port register skew, slow               0.176 ns (at most 0.5)
clock slew, typical                    60.4 ps (at most 150)
IR drop, VSS / VDD                     0.077% / 0.057% (at most 1.5%)
power, sustained workload, typical     5.938 mW (clock 3.410 mW)
DRC, main rules                        0 markers in 590 rules
LVS                                    clean, 344,694 instances and 20,920 nets
cell area / macro area / core          308,909 / 1,055,785 / 2,585,716 um2
utilization                            52.8%
mutants, all / control                 25 of 30 / 16 of 20, then 28 of 30 / 18 of 20
=====================================  ==========================================================

The kit's extra DRC rules were left out (``decks.extra_rules = false``), as a release run does above
10,000 cells. On ``bank-head`` their latch-up rules LU.c and LU.c1 had run for over two hours without an
end, while the other extra rules found nothing. DRC density was not checked.
