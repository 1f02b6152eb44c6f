Release 1.0
===========

Release 1.0 is not declared. Its runs were made at commit ``8b08a84`` on the layouts of ``make signoff``
from a clean clone (``clean-signoff-final``): the release bars at both levels and the hand-off views. That
``make signoff`` gave ``SIGNOFF PASS`` at both levels, but its idle power script failed to build its netlist
simulation, which ``8f34eea`` fixes in the testbench, and the full sign-off has not been repeated at that
commit. A release rests on one sign-off run with every script passing, so these runs show that the layouts
pass the release bars and that the views come out, and no more.

An earlier release run of the partition, at ``10cd683``, failed its mutant bar (80%, 24 of 30 caught by its
own bench). The bench runs ``frames_beside_fills`` and ``decay_beside_stream`` (``eb01d10``) catch two more
of the draw through the top's ports.

Sign-off
--------

The layouts of ``make signoff`` from a clean clone at ``8b08a84`` (``clean-signoff-final``): both levels
gave ``SIGNOFF PASS`` and the eight project scripts passed.

Release runs
------------

Each level was run with ``signoff run signoff/NAME.toml --release`` in a folder of its own
(``--out build/signoff-release/NAME``), on the same layouts. At a release only the design's own bench
counts for the mutant bars, so the partition's pin testbench is left out.

.. code-block:: text

   # ppi_bank, --release at 8b08a84
   PASS  mutants      2 of 2 items passed, 3378 s
           86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   # ppi_top, --release at 8b08a84
   PASS  mutants      2 of 2 items passed, 4804 s
           93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   SIGNOFF PASS ppi_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Hand-off
--------

``make handoff`` on the two sign-off runs of ``make signoff``:

.. code-block:: text

   PASS port_arcs ppi_bank slow: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[3] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_bank typ: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[4] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_bank fast: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[4] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS blackbox: 22 ports, 4 placements in the top's netlist
   PASS sdc_replay ppi_bank func: 429 lines as sign-off read them
   PASS sdc_replay ppi_bank shift: 429 lines as sign-off read them
   PASS sdc_replay ppi_top func: 335 lines as sign-off read them
   PASS sdc_replay ppi_top shift: 250 lines as sign-off read them
   PASS port_arcs ppi_top typ: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[2] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top fast: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[7] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top slow: 151 figures of 81 ports, worst difference 0.005 ns at scan_out[11] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS handoff: 36 views in build/handoff
