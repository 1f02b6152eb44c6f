Bank partition routed ECO
=========================

The partition was built from the current RTL by the flow into ``build/ppi_bank_head`` and run through the
whole sign-off. It failed slack, electrical and clocks, and this run repairs it on the routed database
without going back through placement.

Cause
-----

The flow times with its own extraction and one SPEF for both corners. Sign-off extraction is harder on
the long wires below the RAMs, so the write-back select into ``gen_port[*].u_port/macro_write_data``
missed setup at the slow corner, and the 50 ps hold margin was used up on the scan inputs (``SCD``) of
``u_combine/zero_address`` at the fast corner. The same wires load the RAMs' read data pins beyond the
64 fF of their Liberty, and one write data pin (``u_ram0/u_macro/A_DIN[38]``) sees a slew just over its
limit. The clock slew misses come from the branch balancing of the clock step. It ends 51 leaves with an
``sg13g2_dlygate4sd1_1``, which cannot drive eight registers within the 150 ps clock slew limit. The same
run also found ``scan_in[0]`` and ``scan_out[0]`` joined to logic with no buffer (``port_buffers``).

Fix
---

``flow/ppi_bank/eco.tcl`` edits ``6_final.odb`` in one OpenROAD session, with the sign-off SPEF of each
corner on every net that is not touched and placement estimates on the nets that are. It buffers each
RAM output above 52 fF and each RAM input above 0.55 ns at the slow corner right at its pin, puts an
``sg13g2_buf_4`` behind each delay cell that drives a clock leaf, and buffers the bare scan ports. Setup
is then repaired with a margin of 0.05 ns and hold with 0.05 ns. Cells that kept their place and master
are locked during legalisation, so only the edited cells move. The wires of the 184 nets whose pins
changed or moved are destroyed, and the router completes them, followed by one round of antenna repair,
fill and ``global_connect``. The result is ``6_1_fill.odb`` of the flow variant ``eco``, from which the
stock final report and GDS merge are made.

You run it with ``make ppi_bank-eco`` (``mk/eco.mk``). It reads ``build/ppi_bank`` and the parasitics in
``build/signoff/ppi_bank/parasitics`` unless you give ``WORK_HOME`` (or ``ECO_WORK_HOME``) and
``ECO_PARASITICS``. This run used ``WORK_HOME=build/ppi_bank_head``,
``ECO_PARASITICS=build/signoff-head/ppi_bank/parasitics`` and ``NUM_CORES=6``. The edit session took
about 5.5 minutes and the final report and GDS about 4 more.

.. code-block:: text

   eco: 13 RAM outputs buffered
   eco: 3 RAM inputs buffered
   eco: 51 clock leaves split
   eco: 3 scan ports buffered
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 184 nets to route again
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 0 net violations.

Sign-off on the ECO result
--------------------------

``signoff run`` on a copy of the partition's configuration whose ``odb`` and ``gds`` are the ``eco``
variant's (``synth`` unchanged), with ``--only slack,electrical,clocks,routing,antenna,placement,equiv,rtl``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  rtl          6 of 6 items passed, 38 s
   PASS  electrical   19 of 19 items passed, 38 s
   PASS  slack        42 of 42 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  clocks       10 of 10 items passed, 67 s
   PASS  routing      6 of 6 items passed, 89 s
   figures: ... setup_slack_ns=0.047964 hold_slack_ns=0.050679

===============================================  ===================  ===================
item                                             before               after ECO
===============================================  ===================  ===================
setup WNS, func, slow                            -0.185 ns (3 ends)   +0.048 ns
hold WNS, fast (func and shift)                  -0.028 ns (7 ends)   +0.051 ns
worst RAM output load, slow                      84.9 fF (9 pins)     61.1 fF
worst RAM input slew, slow (limit 0.595 ns)      0.600 ns             0.592 ns
worst register clock slew, typical               225 ps (352 pins)    72 ps
ports without a buffer                           2                    0
router violations, opens, shorts                 0                    0
antenna violations                               0                    0
placed cells                                     20,869               20,963
===============================================  ===================  ===================

The worst setup path is still the write-back select into ``gen_port[2].u_port/macro_write_data[7]``. A
setup margin of 0.02 ns in the session, tried first, left 9 ps at sign-off, so 0.05 ns is the value to keep.

Open points
-----------

Only the checks above were run on the ECO result. Not run: drc, lvs, grid, ir, power, macros, crossings,
structure, gatesim, bench, coverage, parasitics, constrained, sdc and exceptions, so the sign-off stays
partial until the whole run is repeated on it. The partition's abstract was not written again from the
``eco`` variant, and the target was run only on ``build/ppi_bank_head``, not on ``build/ppi_bank``.

Two margins are thin. ``u_ram0/u_macro/A_DIN[39]`` reads 0.592 ns against 0.595 (0.525 ns before, under
the buffering threshold), and ``u_ram2/u_macro/A_DOUT[55]`` reads 61.1 fF against 64 (47.8 fF before).
Neither net was edited, so the rise comes from the rerouted neighbours. A lower threshold in the next
round would cover both.
