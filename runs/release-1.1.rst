Release 1.1
===========

Release 1.1 moves the decay timer onto the free core root clock, behind gates of its own, as a routed ECO
on the release 1.0 top, so that standby with decay on stays within the console's budget. With the second
ECO attempt every target is met: standby with decay on at DECAY.interval 16 is 14.9% of full load against
the specification's 15%, the partition and the decay ECO's configuration give ``SIGNOFF PASS``, all eight
own scripts pass, the release runs pass and ``make handoff`` writes every view. One ``make signoff`` from a
clean clone of ``75ae098`` rebuilt every layout byte for byte and gave the same verdicts and figures, and
``make handoff`` passed after it (run ``clean-signoff-1.1``).

The layouts of both attempts come from make targets keyed on content, built in a build folder that was
empty at the start of the previous session: ``make ppi_bank-abstract ppi_top-closure NUM_CORES=8``
(release 1.0's flow inputs), then ``make ppi_top-decay`` once for each attempt. The sign-off command was
at version 1.6d throughout.

What changed since 1.0
----------------------

* ``eco/decay_timer.patch`` (first attempt): the decay timer block of sweep control clocked by
  ``free_clk``, ``decay_active`` in the conversion gate enable in place of ``decay_interval != 0``, and an
  RTL assertion that the conversion gate passes every edge that a sweep word or credit needs.
* ``eco/timer_gates.patch`` (second attempt): three gates below ``free_clk`` for the prescaler's low
  nibble, its upper twelve bits and the rest of the timer, each enabled in the cycles in which its
  registers can change. ``rtl/``, ``constraints/`` and the 1.0 sign-off configurations are unchanged.
* The plan's clocking and power sections and the interface specification's Decay section describe the
  timer, its gates, its side of the conversion gate enable and the standby condition with decay on at
  interval 16. The design review has rows D1 to D4 for the first change and D5 to D8 for the second, each
  with its test.
* The decay testbench (``tests/decay``), its probed build with a cycle-by-cycle check of the conversion
  gate and of each timer gate, the partition decay bench (``tests/bank/decay_run.sh``) and 19 decay
  mutants in ``tests/bench/wake_mutants.sh``.
* The ECO stages (``mk/eco_decay.mk``, ``flow/lib/eco_cone.tcl``, ``flow/ppi_top/eco_decay.tcl``) and the
  ECO's sign-off configuration ``signoff/ppi_top_eco.toml`` with its ``[frozen]`` table and goals. The
  second attempt also removes 20 clock buffers of the 1.0 layout that drive nets without loads.
* The idle power script judges standby with decay on at interval 16 and reports interval 1 and decay off.
* ``make ci`` runs its steps in two lanes side by side.

Runs
----

============================================================  ===========  =====================================
run                                                           commit       verdict
============================================================  ===========  =====================================
``signoff run signoff/ppi_bank.toml``                         ``647899d``  SIGNOFF PASS, 30 checks
``signoff run signoff/ppi_bank.toml --release``               ``b3c38aa``  SIGNOFF PASS (third run)
first attempt (``top-decay-eco``) and its sign-off            ``b3c38aa``  SIGNOFF PASS, own scripts 7 of 8
second attempt, ``make ppi_top-decay`` (``top-decay-gates``)  ``d26ff57``  closed
``signoff run signoff/ppi_top_eco.toml -j 8 --record``        ``d26ff57``  SIGNOFF PASS, 31 checks
``make own-checks``                                           ``d26ff57``  8 of 8 pass
``make handoff``                                              ``d26ff57``  PASS, 36 views
``signoff run signoff/ppi_top_eco.toml --release``            ``d26ff57``  see Release runs
``make signoff``, clean clone (``clean-signoff-1.1``)         ``75ae098``  both SIGNOFF PASS, own scripts 8 of 8
``make handoff``, clean clone                                 ``75ae098``  PASS, 36 views
strict antenna deck (``strict-antenna``)                      ``d13221c``  PASS, one net at 212.9, within 220
============================================================  ===========  =====================================

The partition's inputs are release 1.0's in every run, so the commit of its runs does not matter to them.
At the release commit every stage key of both levels, computed from the committed files, equals the key
that its stage was built with, from the partition's synthesis to the top's decay ECO, so ``make signoff``
reruns no layout stage.

The partition is untouched. Its RTL, flow inputs and sign-off configuration are those of ``1958150``, the
top's ECO configuration reads the same partition GDS, LEF and Liberty views as the 1.0 configuration, and
the ECO script wrote nothing under ``build/ppi_bank``. Its GDS carries the date of writing in its headers, so
it is not byte for byte the one that release 1.0's run read; the geometry was not compared with that file,
which is not kept here.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ppi_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 463 s
           note: placement: frozen.except allows 38 changes
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppi_top_eco: 31 passed; not applicable: rebuilt, faults, record

================================  ====================  ====================  ====================
figure                            ``ppi_top``, 1.0      first attempt         second attempt
================================  ====================  ====================  ====================
setup slack, slow                 +0.533 ns             +0.533 ns             +0.524 ns
hold slack, fast                  +0.050 ns             +0.081 ns             +0.047 ns
die area                          12,676,848 um2        12,676,848 um2        12,676,848 um2
cell area                         544,344 um2           545,234 um2           545,534 um2
static IR drop, worst rail        0.099%                0.103%                0.098%
cells added, removed, moved       \-                    87, 18, 0             183, 38, 0
nets rerouted                     \-                    250                   414
mutants, all                      93.3%                 93.3%                 93.3%
standby at interval 16            63.9%                 16.2%                 14.9%
================================  ====================  ====================  ====================

The partition's figures equal release 1.0's (+0.180 ns setup, +0.054 ns hold, 52.7% utilization). The
ECO configuration's survivors of its draw are 7 (``u_bank_wake.sweep_owed[4]`` stuck at 1, which holds a
partition gate open) and 28 (a redundant zero write), both release 1.0's, each caught by a probed build.
``runs/top-decay-gates`` gives the ECO's own lines, the timer registers' arrivals and the skew schedule's
groups before and after.

Own scripts
-----------

``make own-checks OWN_JOBS=2 OWN_THREADS=3`` on the two sign-off folders:

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.047 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.667 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.738 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.52%, chip 1.16%
   PASS own-idle-power: standby 5.858 mW at interval 16 over full load 39.354 mW is 14.9% (limit 15%), interval 1 gives 44.9% and interval 0 12.6%, a sweep takes 8260.396 nJ
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 64 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   PASS own-checks: all 8 scripts pass

Hand-off
--------

``make handoff`` on the two sign-off folders:

.. code-block:: text

   handoff: ppi_top_eco sign-off in build/signoff/ppi_top_eco: SIGNOFF PASS
   PASS port_arcs ppi_top slow: 151 figures of 81 ports, worst difference 0.005 ns at scan_out[2] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top typ: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[2] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS port_arcs ppi_top fast: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[7] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS sdc_replay ppi_top func: 335 lines as sign-off read them
   PASS sdc_replay ppi_top shift: 250 lines as sign-off read them
     PASS check_gds: ppi_top holds 4 placements of the drawn ppi_bank
   PASS handoff: 36 views in build/handoff

The top's views are those of the second attempt's layout. The partition's views are release 1.0's
layouts, rewritten from the previous session's build.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the same layouts, each with its own ``--out``. At a release
only the design's own bench counts for the mutant bars. The partition's release runs were made in the
previous session:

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

The ECO configuration's release run on the second attempt's layout (``d26ff57``,
``build/signoff-release3/ppi_top_eco``, 8 threads), beside the partition's passing release run, passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 522 s
           note: placement: frozen.except allows 38 changes
   PASS  mutants      2 of 2 items passed, 3511 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ppi_top_eco: 32 passed; not applicable: rebuilt, faults

The first attempt's release runs of the previous session (one stopped, one failing ``levels`` against the
partition's failed report, one passing) are superseded by this one.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``fff00ba`` with an empty home folder, with nothing else running on the
machine, took 910 s, and CI's own machine then passed it in 887 s. At ``552e773``, with the formal timer
comparison and the antenna script's test added to ``make unit``, a clean clone took 909 s:

.. code-block:: text

   == step cases passed in 27 s
   == step function passed in 810 s
   == step unit passed in 482 s
   == step reset-x passed in 6 s
   == step ci-flow passed in 420 s
   ci: 5 passed, 0 failed

What the release leaves open
----------------------------

Standby with decay on meets its limit by 0.045 mW. Not run: the kit's extra DRC rules and density at both
levels. The stricter antenna deck of the tool notes, run since as the own script ``own-antenna``, finds one
net into spoke RAM 1 at 212.9 against 200, within the allowance of 220 and the same in release 1.0. The weaknesses that the README lists stand.
