Release 1.0
===========

Release 1.0 is commit ``1958150``. At that commit, in a clean clone: ``make signoff`` (run
``clean-signoff-release``), then ``signoff run signoff/NAME.toml --release`` at both levels, each in a folder
of its own, and ``make handoff``. The sign-off command was at version 1.6d. The clean clone's layouts were
built in it from an empty build folder (both levels rebuilt from a clean clone in run ``top-subtree``, the
top's closure round then rerun at ``63d118a``); at ``1958150`` every layout stage was unchanged against its
key.

An earlier attempt at ``8b08a84`` (``clean-signoff-final``) passed at both levels and in both release runs,
but its idle power script failed to build its netlist simulation, so the release was not declared there.
The testbench fix of ``a2acd88`` made that build pass. An earlier release run of the partition, at
``10cd683``, failed its mutant bar (80%, 24 of 30 caught by its own bench); the bench runs
``frames_beside_fills`` and ``decay_beside_stream`` (``eb01d10``) catch two more of the draw through the
top's ports.

Sign-off
--------

``make signoff SIGNOFF_CORES=10 NUM_CORES=8`` at ``1958150`` (record ``clean-signoff-release``):

.. code-block:: text

   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppi_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.050 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.606 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.45%, chip 1.14%
   PASS own-idle-power: standby 5.220 mW over full load 40.003 mW is 13.0% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   PASS own-checks: all 8 scripts pass

``signoff/pending`` is empty.

Release runs
------------

``signoff run signoff/NAME.toml --release`` at ``1958150``, with ``--out build/signoff-release/NAME``, on the
same layouts; the partition with 5 threads beside the top's sign-off, the top with 4 beside the own scripts.
At a release only the design's own bench counts for the mutant bars, so the partition's pin testbench is
left out.

.. code-block:: text

   # ppi_bank, --release at 1958150
   PASS  mutants      2 of 2 items passed, 2751 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
           control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   # ppi_top, --release at 1958150
   PASS  mutants      2 of 2 items passed, 3927 s
           all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS ppi_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The mutant lines under each verdict are taken from the run's ``report.json``. The partition's survivors by
its own bench are listed with their reasons in the README (weaknesses) and in ``runs/bench-mutants``.

Hand-off
--------

``make handoff`` at ``1958150`` on the two sign-off runs of ``make signoff`` (106 s):

.. code-block:: text

   PASS port_arcs ppi_bank slow: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[3] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_bank typ: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[4] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_bank fast: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[4] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS blackbox: 22 ports, 4 placements in the top's netlist
   PASS sdc_replay ppi_bank func: 429 lines as sign-off read them
   PASS sdc_replay ppi_bank shift: 429 lines as sign-off read them
   PASS sdc_replay ppi_top func: 335 lines as sign-off read them
   PASS sdc_replay ppi_top shift: 250 lines as sign-off read them
   PASS port_arcs ppi_top slow: 151 figures of 81 ports, worst difference 0.005 ns at scan_out[11] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top typ: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[2] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top fast: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[7] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
     PASS check_gds: ppi_top holds 4 placements of the drawn ppi_bank
   PASS handoff: 36 views in build/handoff

The skew schedule report of the hand-off (``ppi_top/skew_schedule.rst``) gives every group within 150 ps of
its plan at both corners, the same figures as the own clock script; its table is in the plan's clocking
section.

What the release leaves open
----------------------------

No target is missed. Not run: the kit's extra DRC rules and density at both levels, and the stricter
antenna deck of the tool notes. The fast SRAM view is characterized at -55 C rather than -40 C. The
weaknesses that the README lists stand: the closure round's calibration from one layout, the unbounded
pause between frames, the partition mutants caught only by its pin testbench, and the bench's 85 s against
the advised 40 s among them.
