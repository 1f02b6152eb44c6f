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
