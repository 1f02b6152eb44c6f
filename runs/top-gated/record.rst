Top rebuilt for the standby change and the 12.68 mm2 floorplan
==============================================================

``ppi_top`` rebuilt from the RTL frozen at ``3eb566b`` on the partition views of ``bank-gated``, with the
floorplan of ``top-floorplan`` (300 um strip, 220 um spine, spoke RAMs west of the spine's foot), one clock
trunk for each partition gate, padding in 50 ps steps, the clock wires estimated at 2.0 ohm and 0.15 fF a
micron (``top-clock-cal``), and a closure round that pads on the extraction. Built by ``make
ppi_top-closure`` in a clean clone of ``83a9a34`` (every stage before the closure round unchanged since
``92b65d6``), judged by ``signoff run signoff/ppi_top.toml --record``, and measured by the project's own
scripts. ``layout.png`` shows the cells by unit, ``clock.png`` the clock nets' flight lines.

Build
-----

Global routing of the flow layout had no overflow on any layer (Metal2 33.8%, Metal3 27.7%, Metal4 22.0%
used). The tree step aligned the partition pins on estimates:

.. code-block:: text

   clock: trunk to u_bank0/core_clk, 4 stations at x 1796.9
   clock: trunk to u_bank2/core_clk, 2 stations at x 1812.9
   skew: u_bank0 round 1, partition registers at 5.018 ns, latest 5.055, pin at 1.090 ns fast
   skew: u_bank2 round 1, partition registers at 5.055 ns, latest 5.055, pin at 0.965 ns fast

On the extraction of the first ECO's layout the closure round found and left:

.. code-block:: text

   eco: 25 new repair buffers made buf_4
   eco: round 1, u_bank0/core_clk at 1.983 ns, latest 1.949
   eco: round 1, u_bank2/core_clk at 1.947 ns, latest 1.949
   eco: partitions' mean register arrival 4.977 ns, latest top register 0.641 ns after its place
   eco: skew_spoke_ram_read_driver_4412598 drives 1 macro pins, 7 delay cells made buf_2, -0.093 ns late after

Sign-off
--------

The first sign-off of this layout, from the closure round of ``92b65d6`` without the buf_4 step, failed
its electrical check on one repair buffer (``fanout13852``, a buf_1 at 359.9 fF against 300 fF); the closure
round now makes its new repair buffers buf_4. The sign-off of the mended layout failed only its goals
check, on the pending row of the die outline that the layout now meets (12,676,848 um2); with the row
removed:

.. code-block:: text

   SIGNOFF PASS ppi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - before (``top-repeat``)
     - this run
   * - die
     - 13,881,800 um2
     - 12,676,848 um2 (goal at most 12,800,000)
   * - standard-cell area
     - 518,140 um2
     - 541,060 um2
   * - setup slack, slow
     - +0.726 ns
     - +0.083 ns
   * - hold slack, worst of both modes
     - +0.064 ns
     - +0.010 ns
   * - static IR drop
     - 0.150%
     - 0.114%
   * - port register skew, clock slew
     - 0.134 ns, 130.1 ps
     - 0.235 ns, 72.1 ps
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 90%, 100%
   * - coverage, lines and branches
     - 97.8%, 94.6%
     - 97.9%, 94.8%
   * - sign-off power (bench activity)
     - 54.96 mW
     - 10.76 mW (display-pattern workloads)
   * - synthesized cells
     - 23,125 logic cells
     - 24,857

Own scripts
-----------

``make own-checks`` in the clean clone, on the sign-off folders of both levels. It started after the first
sign-off of this layout had written its netlist and parasitics; the second sign-off, run to pass with the
pending row removed, wrote the same layout's netlist and parasitics again while the scripts ran.

.. code-block:: text

   FAIL own-clock: insertion core_clk 5.595 ns, pix_clk 0.850 ns, ring_clk 1.017 ns, vid_clk 1.843 ns; 1 insertion and 4 skew checks failed
   FAIL own-flat-timing: setup WNS 0.081 ns, hold WNS -0.038 ns over 4 sessions
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-hold-buffers: ppi_bank 0.94%, ppi_top 1.96%, chip 1.25%
   PASS own-idle-power: standby 5.270 mW over full load 41.471 mW is 12.7% (limit 15%)
   PASS own-reset-x: no control output unknown after reset
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   FAIL own-checks: 2 of 8 scripts fail

The clock misses have three causes. The partition's registers sit 3.0 to 3.13 ns behind its pin (its tree
step brings every register up to the latest branch), the far trunks take 1.9 ns from the port with the gate
at the root, and the top's trees came out up to 0.64 ns later than the tree step padded them for, which the
closure round cannot take back. The walker's accumulators came late, 0.68 ns from their -0.3 ns offset. The
flat timing's hold miss is a tester input in shift mode (``vid_tdata[4]`` into ``u_video_rx``), where the
flat mean scan_clk arrival, which takes in the partitions' registers, lies more than the closure round's
0.08 ns margin from the sign-off's.

Mutants: the sign-off's draw passed its bars with two survivors: ``u_bank_wake.sweep_owed`` stuck at 1
keeps a partition's gate open, which no port shows (the probed build's ``standby_wake`` fails on a gate
that never stops), and a stuck last stage of a pixel FIFO write-pointer synchronizer.

Hand-off
--------

``make handoff`` on the two signed-off layouts (clean clone at ``9e8e640``, 73 s) wrote 36 views:

.. code-block:: text

   PASS port_arcs ppi_bank slow: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[7] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top slow: 151 figures of 81 ports, worst difference 0.006 ns at scan_out[10] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top fast: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[6] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS blackbox: 22 ports, 4 placements in the top's netlist
   PASS check_gds: ppi_top holds 4 placements of the drawn ppi_bank
   PASS handoff: 36 views in build/handoff

The release runs (``signoff run ... --release``) were not made: their bars fail on every open item, and
three rows stay in ``signoff/pending``.
