Release 1.1
===========

Release 1.1 moves the decay timer onto the free core root clock as a routed ECO on the release 1.0 top, so
that standby with decay on stays within the console's budget. It is not signed off: standby with decay on
at DECAY.interval 16 is 16.2% of full load against the specification's 15% (``signoff/pending``). The
partition and the decay ECO's configuration give ``SIGNOFF PASS``, and seven of the eight own scripts pass.

Every run below was made in this checkout with ``build/`` linked to a folder under ``/var/cache`` that was
empty when the session began, with the sign-off command at version 1.6d. The layouts come from make
targets keyed on content: ``make ppi_bank-abstract ppi_top-closure NUM_CORES=8`` (release 1.0's flow
inputs) and ``make ppi_top-decay NUM_CORES=8`` (scripts of ``1efc945``). ``make signoff`` was not run end to
end from a clean clone; its steps ran one by one, as listed.

What changed since 1.0
----------------------

* ``eco/decay_timer.patch``: the decay timer block of sweep control clocked by ``free_clk`` (the free core
  root clock), ``decay_active`` in the conversion gate enable in place of ``decay_interval != 0``, and an
  RTL assertion that the conversion gate passes every edge that a sweep word or credit needs. ``rtl/``,
  ``flow/``, ``constraints/`` and the 1.0 sign-off configurations are unchanged.
* The plan's clocking and power sections and the interface specification's Decay section describe the
  timer, its gate terms and the standby condition with decay on at interval 16. The design review has rows
  D1 to D4 for the change, each with its test.
* The decay testbench (``tests/decay``), its probed build, the partition decay bench
  (``tests/bank/decay_run.sh``) and the decay mutants of ``tests/bench/wake_mutants.sh``.
* The ECO stages (``mk/eco_decay.mk``, ``flow/lib/eco_cone.tcl``, ``flow/ppi_top/eco_decay.tcl``) and the
  ECO's sign-off configuration ``signoff/ppi_top_eco.toml`` with its ``[frozen]`` table and goals.
* The idle power script judges standby with decay on at interval 16 and reports interval 1 and decay off.

Runs
----

======================================================  ==============  ==========================================
run                                                     commit          verdict
======================================================  ==============  ==========================================
``signoff run signoff/ppi_bank.toml -j 5``              ``647899d``     SIGNOFF PASS, 30 checks
idle power on the 1.0 layouts (``standby-decay-10``)    ``cb7f3aa``     63.9% at interval 16, FAIL as expected
decay ECO stages (``top-decay-eco``)                    ``1efc945``     closed in the first attempt
``signoff run signoff/ppi_top_eco.toml -j 8``           ``43e4231``     31 passed, record had no row yet
own scripts on the ECO layout (``top-decay-eco``)       ``cb7f3aa``     7 of 8 pass, idle power fails
``signoff run signoff/ppi_top_eco.toml -j 6 --record``  ``b3c38aa``     see Sign-off
``signoff run signoff/ppi_bank.toml --release``         ``647899d``,    see Release runs
                                                        ``79814a0``,
                                                        ``b3c38aa``
``signoff run signoff/ppi_top_eco.toml --release``      ``b3c38aa``     see Release runs
======================================================  ==============  ==========================================

The partition's inputs are release 1.0's in every run, so the commit of its runs does not matter to them.

No file under ``rtl/``, ``constraints/`` or the 1.0 sign-off configurations changed, and ``flow/`` only
gained the two scripts that the decay stage reads. ``mk/flow.mk`` now names each level's two sign-off files
in its parasitics stage instead of a pattern that the ECO configuration would have matched. At the release
commit every stage key of both levels, computed from the committed files, equals the key that its stage was
built with, from the partition's synthesis to the top's decay ECO, so ``make signoff`` reruns no layout
stage.

The partition is untouched. Its RTL, flow inputs and sign-off configuration are those of ``1958150``, the
top's ECO configuration reads the same partition GDS, LEF and Liberty views as the 1.0 configuration, and
the ECO script wrote nothing under ``build/ppi_bank``. Its GDS carries the date of writing in its headers, so
it is not byte for byte the one that release 1.0's run read; the geometry was not compared with that file,
which is not kept here.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ppi_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 405 s
           note: placement: frozen.except allows 18 changes
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppi_top_eco: 31 passed; not applicable: rebuilt, faults, record

================================  ==========================  ==========================
figure                            ``ppi_top``, release 1.0    ``ppi_top_eco``, release 1.1
================================  ==========================  ==========================
setup slack, slow                 +0.533 ns                   +0.533 ns
hold slack, fast                  +0.050 ns                   +0.081 ns
die area                          12,676,848 um2              12,676,848 um2
cell area                         544,344 um2                 545,234 um2
static IR drop, worst rail        0.099%                      0.103%
cells added, removed, moved       \-                          87, 18, 0
nets rerouted                     \-                          250
mutants, all and control          93.3%, 100%                 93.3%, 95%
================================  ==========================  ==========================

The partition's figures equal release 1.0's (+0.180 ns setup, +0.054 ns hold, 52.7% utilization). The ECO
configuration's control survivor, ``decay_pending | decay_start`` stuck at 1 in ``decay_active``, holds the
conversion gate open and changes no port; the probed decay build catches it
(``probed_active_held`` in ``tests/bench/wake_mutants.sh``).

The own scripts ran on a parasitics-only sign-off run of the same ECO layout, before this full run existed
(record ``top-decay-eco``): seven pass, and idle power fails at 16.2% with decay on at interval 16.

Hand-off
--------

``make handoff`` on the two sign-off runs above (156 s), now judging the ECO configuration's folder and the
decay layout by default:

.. code-block:: text

   PASS port_arcs ppi_top slow: 151 figures of 81 ports, worst difference 0.005 ns at scan_out[11] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top typ: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[2] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top fast: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[7] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS sdc_replay ppi_top func: 335 lines as sign-off read them
   PASS sdc_replay ppi_top shift: 250 lines as sign-off read them
     PASS check_gds: ppi_top holds 4 placements of the drawn ppi_bank
   PASS handoff: 36 views in build/handoff

The top's views are new: GDS, netlist, SPEF at three corners, LEF, Liberty at three corners and the skew
schedule report of the decay layout. The partition's views are release 1.0's layouts, rewritten from this
session's build.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the same layouts, each with its own ``--out``. At a release
only the design's own bench counts for the mutant bars.

The partition's first two release runs failed their mutant bar, at machine loads near 20 on 15 cores,
with the same RTL, bench and draw as release 1.0's passing run. Release 1.0's run set aside two mutants
by rule (each changes only a RAM's idle pins); here the rule's analysis finished for only one of them each
time, so the other stayed a survivor. The third run, with the machine at about 15, set both aside and
passed:

.. code-block:: text

   # ppi_bank, first run (647899d, build/signoff-release)
   FAIL  mutants      1 of 2 items passed, 3881 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 15 (all): rtl/ppi_bank_port.sv:42: gen_port[0].u_port.enable_next stuck at 1
   # ppi_bank, second run (79814a0, build/signoff-release2)
   FAIL  mutants      1 of 2 items passed, 3734 s
           note: survivor 1 (all): rtl/ppi_bank_port.sv:73: gen_port[0].u_port.macro_write stuck at 0 in '~macro_write', in the logic of gen_port[0].u_port.read_pending
   # ppi_bank, third run (b3c38aa, build/signoff-release3)
   PASS  mutants      2 of 2 items passed, 4330 s
           note: all: set aside by rule, without proof, and redrawn: 1, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ppi_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO configuration's first release run was stopped once it was clear that its record check would find
no row. Its second (``b3c38aa``, ``build/signoff-release``) passed every check but ``levels``, which read
the partition's first, failed release report beside it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3987 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ppi_bank: /var/cache/leuser-ppi/build/signoff-release/ppi_bank/report.json says FAIL
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF FAIL ppi_top_eco (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

Its third run (``b3c38aa``, ``build/signoff-release3``, 12 threads), beside the partition's passing
run, passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ppi_top_eco: 32 passed; not applicable: rebuilt, faults

Own scripts on the sign-off folder
----------------------------------

``make own-checks OWN_JOBS=2 OWN_THREADS=2`` at ``d311105`` (whose scripts are those of ``b3c38aa``), on the
partition's and the ECO configuration's sign-off folders, which are now its defaults, gave the same
figures as the earlier run on the parasitics-only extraction:

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.054 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.643 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.51%, chip 1.16%
   FAIL own-idle-power: standby 6.478 mW at interval 16 over full load 40.017 mW is 16.2% (limit 15%), interval 1 gives 45.7% and interval 0 14.0%, a sweep takes 8259.913 nJ
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   FAIL own-checks: 1 of 8 scripts fail

With the partition's sign-off, the ECO configuration's ``--record`` sign-off and these scripts, every step
of ``make signoff`` ran once on the release 1.1 inputs, though not as one ``make signoff`` from a clean
clone.

What the release leaves open
----------------------------

Standby with decay on at interval 16 misses 15% (16.2%, ``signoff/pending``), after one ECO attempt; the
measures weighed for the next attempts are in ``runs/top-decay-eco``. ``make signoff`` was not run end to
end from a clean clone. Not run: the kit's extra DRC rules and density at both levels, and the stricter
antenna deck of the tool notes. The weaknesses that the README lists stand.
