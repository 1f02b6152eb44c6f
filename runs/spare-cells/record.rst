Spare cells on the released layouts
===================================

Release 1.2 places spare clusters on the routed, signed-off layouts of both levels: the partition's ECO
layout of release 1.0 and the top's decay layout of release 1.1. The stages are ``make ppi_bank-spare``,
``make ppi_bank-spare_views`` and ``make ppi_top-spare`` (``mk/spare.mk``, ``flow/lib/spare_eco.tcl``),
run at commit ``83059f8`` with the plans of the design plan's Spare cells section. Each level's cover of its
registers, the site query and the tie-off are described there.

Cover and placement
-------------------

.. code-block:: text

   spare: ppi_bank, 2067 registers, 7178 candidate clusters
   spare: 52 clusters cover every register within 100.0 um of a cluster's centre
   spare: largest register distance to a cluster's centre 99.57 um (gen_port\[3\].u_port/macro_address\[7\]$_DFF_P_), plan 100.0 um
   spare: 1144 cells added in 52 clusters, 2184 inputs tied, 4817 fillers taken out
   spare: ppi_top, 3924 registers, 2333 candidate clusters
   spare: 33 clusters cover every register within 150.0 um of a cluster's centre
   spare: largest register distance to a cluster's centre 149.42 um (u_pix_reset_sync/release_stage\[0\]$_DFF_PN0_), plan 150.0 um
   spare: 957 cells added in 33 clusters, 1980 inputs tied, 4864 fillers taken out

The first cover, with rows up to the core's side edge, gave 48 partition clusters, and its cluster 0 put
three cells on the edge site at x = 4.8 um. Their metal reaches 0.145 um outside the core, and the
partition's abstract grew from x = 4.8 to 4.655 um on Metal1 to Metal5, over a strip that the released top
may use. The rows now stop two sites short of both side edges, the cover gives 52 clusters, and the new
abstract equals release 1.0's byte for byte. The three Liberty views differ only in the ``area``
attribute, since every timing arc is unchanged. The top's cover on trimmed rows gives 33 clusters, where
a development run on untrimmed rows gave 36.

The detailed router started from 1,260 violations in the partition and 1,513 at the top, almost all of
them Metal2 shorts and spacing where an existing wire crosses a new cell's pins, and reached none after 7
and 4 iterations. In the partition two rerouted nets (``capture_data[11]`` and ``capture_data[37]``)
broke the antenna rule, and the repair put four diodes on each. The diodes need free sites beside their
gates, so the stage then takes out every filler, locks every other cell while the diodes are placed, and
fills again. The sign-off's ``frozen`` check does not count filler cells, so none is listed under
``except``; the stage writes the fillers that it takes out under the spares to
``spare_fillers_removed.txt`` in the variant's results folder.

Own floorplan check
-------------------

The floorplan script learns the spares with ``CHECK_SPARES=1`` (the default of ``make own-checks`` at
release 1.2). ``make spare-check-test`` passes both layouts and breaks copies of the partition's:

.. code-block:: text

   spare check test: bank_spare passes as expected (61 checks)
   spare check test: top_spare passes as expected (88 checks)
   spare check test: released fails as expected, exit 1
     FAIL 52 spare clusters, numbered 0 to 51 (0 found)
   spare check test: no_cluster fails as expected, exit 1
     FAIL 52 spare clusters, numbered 0 to 51 (51 found)
   spare check test: open_input fails as expected, exit 1
     FAIL spare inputs tied low by their own cluster's ties (2183 of 2184, 1 open, 0 on other nets)
   spare check test: over_fanout fails as expected, exit 1
     FAIL spare ties drive at most 8 inputs each (largest 9, 1 over)
   spare check test: no_switch fails as expected, exit 1
     FAIL no spare cells without CHECK_SPARES (1144 found)
   PASS spare check test: 2 spare layouts pass, 5 broken inputs fail, in 204 s

Partition before and after
--------------------------

Release 1.1's figures come from ``make signoff`` in the clean clone of ``75ae098``
(``clean-signoff-1.1``), whose partition layout equals the released one byte for byte. Release 1.2's come
from ``signoff run signoff/ppi_bank_spare.toml -j 8 --record`` at ``83059f8``, which gave
``SIGNOFF PASS`` with 30 checks.

==========================================  ===============  ===============
figure                                      release 1.1      release 1.2
==========================================  ===============  ===============
cells added, removed (sign-off's count)     (none)           1,144, 0
nets rerouted                               (none)           664
placed cells                                20,519           21,671
cell area                                   306,456 um2      323,482 um2
utilization                                 52.68%           53.34%
setup, func, slow / fast                    0.1798 / 2.8002  0.1725 / 2.7972
hold, func, slow / fast                     0.0893 / 0.0535  0.0880 / 0.0533
setup, shift, slow                          12.4513          12.4433
hold, shift, fast                           0.0653           0.0650
core_clk arrival at registers, slow / fast  2.2026 / 0.9317  2.2050 / 0.9340
clock skew                                  0.1693           0.1689
static IR drop                              0.00625%         0.00625%
power on the workload                       0.4427 mW        0.4430 mW
of it leakage                               0.0074 mW        0.0076 mW
wire length                                 1,389,852 um     1,402,587 um
hold buffer share of the cell area (own)    0.57%            0.54%
==========================================  ===============  ===============

Slacks and arrivals are in ns. Placed cells grow by 1,152, the 1,144 spares and ties and the eight
antenna diodes, which the sign-off's ``cells_added`` does not count. No figure moves by 10 ps or
0.01 mW. The largest move is the slow-corner setup slack, 7 ps lower, on the same worst path as at release
1.1, from ``u_combine/request_valid`` to ``gen_port[3].u_port/macro_write_data[55]``. Which of its nets
the router rewired was not traced. The partition's abstract is
unchanged, and its three Liberty views differ only in their ``area`` attribute, so the top sees the same
port timing.

The partition's share of hold buffers falls only because the spares add cell area: its 107 hold cells
are unchanged. The skew schedule's groups, standby power and the clock insertion through the hierarchy
are measured on the chip and stand in the top's table.

Top before and after
--------------------

Release 1.1's sign-off figures come from ``signoff run signoff/ppi_top_eco.toml`` in the clean clone of
``75ae098`` (``clean-signoff-1.1``), its own figures from ``make own-checks`` with release 1.1's layouts
(``RELEASE_11_OWN`` of the Makefile) in this checkout's build folder. Release 1.2's sign-off figures come
from ``signoff run signoff/ppi_top_spare.toml -j 8 --record`` at ``dde862f`` (``SIGNOFF PASS``, 31
checks), its own figures from ``make own-checks`` on the release 1.2 layouts at ``dde862f``. The 1.1
column's ``cells_added`` of 183 and ``cells_removed`` of 38 are its decay ECO against release 1.0, not
spares.

==========================================  =================  =================
figure                                      release 1.1        release 1.2
==========================================  =================  =================
cells added, removed (sign-off's count)     (no spares)        957, 0
nets rerouted (sign-off's count)            (no spares)        721
placed cells                                33,194             34,151
cell area                                   545,534 um2        562,718 um2
utilization                                 91.97%             92.11%
setup, func, slow / fast                    0.5236 / 3.4906    0.4900 / 3.4907
hold, func, slow / fast                     0.2382 / 0.0468    0.2405 / 0.0469
setup, shift, slow                          16.6236            16.6225
hold, shift, fast                           0.0468             0.0469
flat setup / hold, both modes (own)         0.180 / 0.047      0.173 / 0.047
core_clk mean arrival, slow / fast          4.4729 / 1.9456    4.4774 / 1.9475
core_clk latest sink, slow / fast (own)     4.667 / 2.261      4.683 / 2.269
clock skew (sign-off)                       0.5909             0.6047
register spread, slow / fast (own)          0.478 / 0.462      0.491 / 0.468
bank_ram offset, slow / fast (own)          -1.013 / -0.442    -1.013 / -0.442
spoke_ram_read offset, slow / fast (own)    -0.443 / -0.269    -0.445 / -0.270
combine_entries offset, slow / fast (own)   -0.048 / -0.021    -0.050 / -0.021
walker_acc offset, slow / fast (own)        -0.250 / -0.155    -0.253 / -0.157
hold buffer share, top / chip (own)         2.52% / 1.16%      2.44% / 1.11%
static IR drop                              0.098%             0.098%
power on the workload (sign-off)            10.1733 mW         10.1799 mW
full load, own power script                 39.354 mW          39.371 mW
standby at interval 16, own power script    5.858 mW (14.9%)   5.863 mW (14.9%)
wire length                                 2,032,416 um       2,047,741 um
==========================================  =================  =================

Slacks, arrivals, offsets and spreads are in ns; the own script's offsets are those of the design plan's
skew schedule, planned -1.000 / -0.450, -0.500 / -0.230, 0.000 / 0.000 and -0.300 / -0.140, every group
within its 0.15 ns tolerance at both releases. Three figures move by more than 10 ps or 0.01 mW:

* Setup at the slow corner, 33.6 ps lower. The worst path is the same at both releases, from
  ``u_walker/lane_partition[2]`` through ``u_update_switch`` to ``u_walker/position_x[9]``. The data
  arrives 32.8 ps later; 3.9 ps of it is the launch clock (below), and the rest is in stages whose
  output nets the ECO's router rerouted beside clusters with more capacitance: ``fanout12406`` 67.8 to
  70.3 fF (+8.1 ps), ``u_update_switch/_1442_`` (+6.1 ps), ``u_update_switch/_1448_`` 111.2 to
  113.9 fF (+9.3 ps) and the slower slews behind them. The capture clock is 0.9 ps earlier.
* The latest ``core_clk`` sink, ``u_readout/u_fetch/hold_data[4]``, 16 ps later at the slow corner, and
  with it the own register spread (+13 ps) and the sign-off's clock skew (+14 ps). A trace of its clock
  path at both releases (``runs/spare-cells/clock_trace.tcl``, one flat session a release at the slow
  corner) puts the setup check's capture clock 14.6 ps later, spread over the readout gate's branch:
  the ECO's router rerouted several of its clock nets beside clusters, and the outputs of
  ``clock_split_613564`` (+2.0 fF), ``clkbuf_0_readout_gated_clk`` (+2.8 fF), the split
  ``clkbuf_1_0_2_readout_gated_clk`` (+4.6 fF, its wire 2.5 ps slower) and ``clock_split_713565``
  (+4.0 fF) carry more wire. No clock buffer was added or moved. The skew stays within its limit of
  0.6 ns in the own script (0.491) and the sign-off's clock checks pass.
* Full-load power in the own script, 0.017 mW higher. Every standby window rises by 0.004 to
  0.005 mW, which is what the spare and tie cells' leakage adds with nothing toggling in them; the active
  windows rise a further 0.012 mW or so, in line with the 1% more wire capacitance of the rerouted nets
  (the sign-off's ``wire_capacitance`` at the slow corner grows from 381.2 to 384.9 pF). The rise was not
  broken down by net. Standby at interval 16 stays at 14.9% of full load.

The hold buffer shares fall only because the spares add cell area; the top's 827 hold cells are
unchanged.
