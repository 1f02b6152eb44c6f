Top seeded and mended: the signed-off layout
=============================================

The top at commit ``eab710e``: the tree step seeded (``a020f03``) so that a build repeats exactly, and the
closure round mended (``eab710e``) after the clean-checkout run of ``a020f03`` found two misses that it had
left. Built stage by stage in the working build folder and judged whole by
``signoff run signoff/ppi_top.toml --record``. ``layout.png`` shows the cells by unit, ``clock.png`` the
clock nets' flight lines.

Repeatability
-------------

With the seed, the tree step, the routed flow layout, the first ECO and the closure round of ``a020f03``
rebuilt byte-identical in the working build folder and in the clean clone (``4_cts.odb``; DEF and netlist of
``base``, ``eco`` and ``closure``). Only the partition's GDS differs between the folders, by its time
stamps, which changes the key of the top's final stage and the keys after it, not their results.

Closure round
-------------

.. code-block:: text

   eco: 1 clock nets over the slew limit, 2 buffers
   eco: 1 RAM outputs buffered
   eco: 112 port registers
   [INFO RSZ-0046] Found 102 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.

The RAM output is ``u_spoke_ram1/u_macro/B_DOUT[26]`` (67.4 fF on the first ECO's extraction, against 64);
the hold repair now counts the tester's inputs 0.08 ns early.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1305 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  =================================================
figure                                     value
=========================================  =================================================
setup slack, func, slow / typ / fast       +0.726 / +2.775 / +3.486 ns
hold slack, func, slow / typ / fast        +0.133 / +0.129 / +0.081 ns
worst hold of any kind                     +0.064 ns, output hold of vid_tready, shift mode, fast
shift mode, worst setup                    +16.729 ns
core_clk port register skew, slow          0.134 ns (at most 0.5), mean arrival 4.160 ns
clock slew, typical                        130.1 ps (at most 150), 0 of 3,852 pins over
IR drop, VDD / VSS                         0.150% / 0.128% (at most 1.5%)
power, sustained workload, typical         54.96 mW
DRC, main rules / LVS                      0 markers / clean
cell area / wire length                    518,140 um2 / 1.902 m
=========================================  =================================================

runs/signoff.csv holds these figures. The kit's extra DRC rules and its density rules were not run.

Own scripts on this layout
--------------------------

``make own-checks`` on this run's sign-off folder, eight scripts:

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.255 ns, hold WNS 0.053 ns over 4 sessions
   FAIL own-clock: insertion core_clk 4.429 ns, pix_clk 0.826 ns, ring_clk 0.858 ns, vid_clk 1.659 ns; 0 insertion and 5 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.62%, ppi_top 1.69%, chip 0.94%
   FAIL own-idle-power: standby 33.416 mW over full load 59.828 mW is 55.9% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 56 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   FAIL own-checks: 2 of 8 scripts fail

The clock script, slow corner (the fast corner passes: insertion 1.920 ns, no skew check over):

.. code-block:: text

   PASS insertion slow core_clk: 11780 sinks from 2.640 to 4.429 ns, mean 4.004 (limit 5.1 at slow)
   FAIL skew slow: registers from 3.555 to 4.429 ns, mean 4.005, spread 0.874 ns (limit 0.6 at slow)
   FAIL skew slow bank_ram: 16 sinks, offset -1.238 ns, planned -1.000, worst sink 0.365 ns from plan (limit 0.15 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset 0.110 ns, planned -0.500, worst sink 0.613 ns from plan (limit 0.15 at slow)
   FAIL skew slow combine_entries: 3200 sinks, offset -0.026 ns, planned 0.000, worst sink 0.286 ns from plan (limit 0.15 at slow)
   FAIL skew slow walker_acc: 112 sinks, offset -0.205 ns, planned -0.300, worst sink 0.328 ns from plan (limit 0.15 at slow)

Both failures stand in ``signoff/pending`` with these figures. The floorplan script, new among the own
scripts at ``cf10546``, was seen to fail when given the partition's layout as the top's (the partitions
missing, 142 pins off their edges, supply pins on TopMetal1).
