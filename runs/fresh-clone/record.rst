Fresh clone, README commands in order
=====================================

A new clone of commit ``8599d2e`` (release 1.0 is ``1958150``; the commits between change only documents),
with ``build/`` linked to an empty folder under ``/var/cache``, as the README advises, and then the README's
commands in order: ``make signoff NUM_CORES=8 SIGNOFF_CORES=10``, then ``make handoff``. ``make ci`` ran at
the same commit in a clone of its own with an empty home folder (``ci: 5 passed, 0 failed``).

Every stage key of the partition and the top's stages up to routing equalled the clean clone's. The top's
final stage key differed, because it hashes the partition's GDS, whose library and cell headers carry the
date of writing: of 4,445,057 records in the two partition GDS files, only those 204 date records differ.
The layouts came out the same: the top's routed DEF and netlist after the closure round, and the
partition's routed DEF and netlist, are byte for byte those of the clean clone (``cmp``).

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
   PASS handoff: 36 views in build/handoff

The sign-off figures equal those of ``clean-signoff-release``: partition setup +0.180 ns and hold
+0.054 ns, top setup +0.533 ns and hold +0.050 ns, the same die and cell areas, and the own clock script's
core_clk insertion of 4.606 ns. ``make signoff`` took 243 minutes from the empty
folder on eight flow threads and ten sign-off threads (about 125 to GDS and the closure round, 120 for the
two sign-off runs and the own scripts), and ``make handoff`` two. The ``--release`` runs were not repeated
in this clone.
