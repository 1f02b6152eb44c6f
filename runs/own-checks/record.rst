Floorplan, scan and TopMetal2 checks on bad inputs
==================================================

Each own check was run once on an input made to break it, to show that it fails.

The floorplan check was run on a copy of the placed partition in which ``u_ram2`` was turned upright (R0)
and released from its fixed placement:

.. code-block:: text

   FAIL u_ram2/u_macro inside the core, on grid and fixed
   FAIL u_ram2/u_macro orientation R0 in {MX}
   FAIL u_ram2/u_macro has its keep-out
   check_floorplan: 38 checks, 3 failed

It also failed on a real input, the partition's first placement (``bank-placement-1``), with the
utilization at 56.7% and 8,596 supply pins of repair buffers left open.

The TopMetal2 check was run on two small layouts, an 8 um strap with a 2 um line 3 um beside it over
200 um, and the same with 5 um between them:

.. code-block:: text

   check_tm2_spacing: 4 TopMetal2 lines, 1 wider than 5.0 um
   FAIL space 3.00 um over 200.0 um at (8.00, 0.00) to (11.00, 200.00)
   check_tm2_spacing: 1 violations
   PASS no TopMetal2 line beside a line wider than 5.0 um is closer than 5.0 um over more than 50.0 um

On the top's placed grid (DEF of ``top-placement-2``) it found 122 TopMetal2 lines, of which the four ring
sides are wider than 5 um, and no violation.

Flat timing, clock tree, hold buffers, idle power and scan shift
================================================================

These are the project's own checks for what the sign-off command does not measure: timing of the flat
hierarchy, clock insertion and the skew schedule through the hierarchy, the hold-buffer share, the idle
power ratio and a scan shift simulation. ``make own-checks`` runs them all (``mk/own.mk``), and each target
ends with one PASS or FAIL line and its figure. Every script reads the levels' sign-off folders
(``build/signoff/ppi_bank`` and ``build/signoff/ppi_top``) unless a file is named on the command line, and a
missing view fails it.

No whole sign-off run exists yet, so every figure below comes from the flow's own views. The partition is
its routed ``6_final.v`` with the flow's single extraction ``6_final.spef``, read at both corners. The top is
its latest clock-tree database ``4_cts.odb``, written out as a netlist, with parasitics estimated from
placement (``estimate_parasitics -placement -spef_file``). Runs on that top are marked as estimates and
fail whatever their slack. The run folder is ``build/own/cts2``:

.. code-block:: text

   make -f mk/own.mk own-checks OWN_BUILD=build/own/cts2 \
     BANK_NETLIST=.../ppi_bank/base/6_final.v BANK_SPEF=.../ppi_bank/base/6_final.spef \
     TOP_NETLIST=top_cts_1216.v TOP_SPEF=top_cts_1216_estimate.spef \
     ESTIMATE="top parasitics estimated from placement"

Results
-------

===============  ======================================================================  =======
check            figure (partition routed, top at its clock tree)                        verdict
===============  ======================================================================  =======
flat timing      worst setup -4.359 ns (func, slow), worst hold -2.363 ns (shift, slow)  FAIL
clock hierarchy  core_clk insertion up to 6.294 ns, register spread 2.788 ns             FAIL
hold buffers     ppi_bank 0.34%, ppi_top 8.06%, chip 2.30%                               PASS
idle power       standby 39.3 mW over full load 78.8 mW, 49.8%                           FAIL
scan shift       2 partition chains, then 12 top chains, no mismatch                     PASS
===============  ======================================================================  =======

Flat timing
-----------

The top links the four partition instances to the partition's netlist, each with its parasitics read
under ``-path u_bankN``, and is timed against the top's SDC in one session for each mode and corner:

=============  ====================  =================  ==============================================
mode, corner   setup WNS / TNS (ns)  hold WNS / TNS     worst path
=============  ====================  =================  ==============================================
func, slow     -4.359 / -36.997      -0.093 / -0.680    setup, ``scan_lockup_0`` to a ring_clk register
func, fast     -3.485 / -3.485       -0.052 / -0.052    setup, the same path
shift, slow    +17.264 / 0           -2.363 / -60.338   hold, ``u_readout/u_stream`` to port pix_tlast
shift, fast    +18.104 / 0           -1.343 / -35.281   hold, ``u_readout/u_stream`` to port pix_tuser
=============  ====================  =================  ==============================================

Across the partition boundary the worst paths still close:

.. code-block:: text

   flat_timing: setup into the partitions, slack 0.214 ns, scan_in[4] to u_bank0/gen_port[2].u_port/macro_write_data[1]$_DFF_P_/SCD
   flat_timing: hold into the partitions, slack 0.219 ns, u_readout/u_fetch/rd_word[43]$_DFFE_PP_/Q to u_bank3/rd_word_q[7]$_DFF_P_/D
   flat_timing: hold out of the partitions, slack 0.054 ns, u_bank0/u_readout/response_data[5]$_DFFE_PP_/Q to u_readout/u_fetch/lane_data[5]$_DFFE_PP_/D

The worst functional setup path starts at the lockup latch ``scan_lockup_0``, open in pix_clk, and ends on
the scan input of a ring_clk register. The func SDC holds ``scan_en`` at 0, but the pix_clk to ring_clk
relation has no exception in that mode, so the path is timed as if the clocks were related. The next are
``u_regs/keep_alive[1]`` into the gate ``u_convert_gate`` (-3.715 ns) and a ring to core crossing under its
10 ns bound (-1.336 ns). In shift mode the pixel outputs miss hold against the scan budget, because their
registers get scan_clk well before the mean register arrival that the output delays count from. None of
these paths lies inside a partition.

Clock insertion and skew
------------------------

Arrivals are taken midway between the early and late arrival at every register and macro clock pin. The
partition's groups of the skew schedule are lifted to the hierarchy (``u_bank*/`` before each pattern) and
the flow's own schedule report is sourced in the flat session:

.. code-block:: text

   FAIL insertion slow core_clk: 13368 sinks from 3.026 to 6.294 ns, mean 4.289, latest u_update_switch/g_partition[0].head[15]$_DFFE_PP_/CLK (limit 5.1 at slow)
   PASS insertion slow pix_clk: 58 sinks from 0.861 to 0.874 ns, mean 0.869
   PASS insertion slow ring_clk: 112 sinks from 1.132 to 1.380 ns, mean 1.219
   PASS insertion slow vid_clk: 190 sinks from 1.343 to 2.221 ns, mean 2.065
   FAIL skew slow: registers from 3.506 to 6.294 ns, mean 4.290, spread 2.788 ns (limit 0.6 at slow)
   FAIL skew slow bank_ram: 16 sinks, offset -1.091 ns, planned -1.000, worst sink 0.264 ns from plan (limit 0.15 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset -0.221 ns, planned -0.500, worst sink 0.279 ns from plan (limit 0.15 at slow)
   FAIL skew slow combine_entries: 5120 sinks, offset -0.033 ns, planned 0.000, worst sink 0.334 ns from plan (limit 0.15 at slow)
   FAIL skew slow walker_acc: 112 sinks, offset -0.321 ns, planned -0.300, worst sink 0.372 ns from plan (limit 0.15 at slow)

At the fast corner the core_clk insertion reaches 4.130 ns and the spread 2.303 ns. The mean offsets of
the RAM and walker groups are near plan, but single sinks lie 0.26 to 0.37 ns from it, and the latest
registers of the update switch arrive 2 ns after the mean. The scan clock is not judged against 3.0 ns,
because in shift mode it drives the core_clk tree.

Clock-tree slew is not limited in the SDC: ``grep -rn "set_max_transition\|clock_path"`` over
``constraints/``, ``flow/`` and ``signoff/`` finds nothing, so no clock-slew script is needed.

Hold buffers
------------

Hold repair names every cell that it inserts ``hold<N>``, under the module path of the split net. In the
partition database all 87 such cells are ``sg13g2_dlygate4sd3_1``, which equals the 47 and 40 hold buffers
that the clock-tree and global-route logs report (``RSZ-0032``). Fill and decap cells are left out of the
cell area.

=========  ==========  ======================  ===================  =====
level      hold cells  hold area               standard-cell area   share
=========  ==========  ======================  ===================  =====
ppi_bank   87          1,420.7 um2             416,566.1 um2        0.34%
ppi_top    2,801       45,739.2 um2            567,160.3 um2        8.06%
chip       3,149       51,422.0 um2            2,233,424.7 um2      2.30%
=========  ==========  ======================  ===================  =====

The top's figure is from its clock tree alone. Its hold repair after global routing is still to come,
with 1.9 points left under the limit.

Idle power
----------

The wrapper ``tests/power/ppi_power_tb.sv`` runs the top-level testbench on the two netlists, with cell
models translated from the typical Liberty and the kit's RAM models, and dumps the design in the window
that the bench prints. The window is taken from an RTL run first, and the netlist run must print the same
one. The netlist simulation builds in 312 s, and the runs take 39 s (workload, 681.8 us) and 25 s
(standby, 600 us), so no RTL activity was needed. ``read_vcd`` annotated 462,815 pins and missed 183
(99.96%).

==============================  =========  =========
standard cells (typical)        full load  standby
==============================  =========  =========
whole design                    78.828 mW  39.265 mW
top clock buffers (clkbuf*)     29.605 mW  12.855 mW
partition clock buffers         11.945 mW  5.997 mW
u_readout                       6.985 mW   6.985 mW
partition input FIFOs           5.221 mW   5.392 mW
partition delay and skew cells  2.727 mW   2.701 mW
combining buffers               4.309 mW   0.017 mW
==============================  =========  =========

The ratio is 49.8% against 15%. The clock gates stop the combining buffers, the walker, setup, switch and
sweep control, as planned, but half the full-load power runs on in standby: the top's and the partitions'
clock buffers ahead of the gates, the readout, the partitions' three input FIFOs and the delay cells that
balance the partition trees. An earlier clock tree of the top gave 50.9%, and the placed top 51.8%.

Scan shift
----------

``tests/scan_shift/scan_chains.tcl`` traces each chain in the netlist from ``scan_in`` through buffers,
delay cells and lockup latches to ``scan_out`` and counts its flops. The Icarus bench then sets
``test_mode`` and ``scan_en``, shifts a random pattern through every chain at once for twice the longest
chain, and compares each output bit with the bit that entered the chain's length of cycles before. No
output may be unknown from then on.

=========  ======  ==============================================  ==========
level      chains  flops                                            time
=========  ======  ==============================================  ==========
ppi_bank   2       1,232 and 1,233                                 45 s
ppi_top    12      961, 961, 961, 962, then 1,232 and 1,233 in     5.5 min
                   each partition (chains 4 to 11)
=========  ======  ==============================================  ==========

Every chain shifted without a mismatch or an unknown. Chain 0 of the top passes three lockup latches.

Checks on bad inputs
--------------------

The scan shift was run on a copy of the partition netlist in which one flop of the combining buffer,
``u_combine/entry_tag[0][10]``, has its ``SCE`` tied low. The trace still finds the chain, and the
simulation catches it:

.. code-block:: text

   scan_shift: chain 1, 1233 flops, 1233 bits compared, 0 mismatches, 1233 unknown
   FAIL scan_shift ppi_bank: SCAN FAIL: 1 of 2 chains

The hold-buffer check was run on a copy of the partition netlist in which all 5,087 buffers were renamed
``hold<N>``:

.. code-block:: text

   FAIL hold_buffers ppi_bank: 21.23% of the cell area (limit under 10%)
   FAIL hold_buffers: ppi_bank 21.23%, ppi_top 9.66%, chip 18.17%

The flat timing, clock and idle power checks fail on the real design above. Every script also fails when
a view is missing, which is the case for the sign-off folders today:

.. code-block:: text

   FAIL flat_timing: no partition netlist at build/signoff/ppi_bank/layout/final.v
   FAIL power: no netlist at build/signoff/ppi_top/layout/final.v

A first ``own-checks`` failed on its own harness: the recursive make named no makefile, and the
summary showed make's error line in place of the verdict. Both are fixed. A first power run dumped none of
the top's own cells, because a ``tracing_off`` rule for the bench's file also dropped the design instance
declared in it; the rule is gone, and the bench's real variables are dropped from the dump instead, since
``read_vcd`` stops on their fractional values (``Error: stoll``).

Not run yet
-----------

Nothing here rests on sign-off views. The partition's extraction is the flow's, one file for both
corners, and the top has no routing and no extraction, so the flat timing, clock and power figures of the
top are estimates. The scripts expect the sign-off run's ``layout/final.v`` and
``parasitics/CORNER.spef`` with the corner names ``slow_1p08V_125C``, ``fast_1p32V_m40C`` and
``typ_1p20V_25C``. The partition's hold figure and its scan chains are final for the routed partition.
