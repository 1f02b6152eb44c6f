Standby with decay on, release 1.0 layouts
==========================================

Release 1.0 measured standby with DECAY.interval at 0. This run measures the same layouts with decay on,
before the decay timer was moved, with the project's idle power script as extended for release 1.1
(``make own-idle-power OWN_BUILD=build/own-10 TOP_SIGNOFF=build/signoff-closure/ppi_top``). The partition
views are those of this session's ``signoff run signoff/ppi_bank.toml`` (SIGNOFF PASS), and the top's are
the sign-off extraction and netlist of the 1.0 closure layout (stage ``ppi_top-decay_extract``, a
``--only parasitics`` run). Both were built from an empty build folder with release 1.0's flow inputs.

The script simulates both levels' netlists with cell models from Liberty and reads each window's activity
into the timer at the typical corner. The standby workload with decay on is the decay testbench's
``standby_decay`` run, which commits DECAY interval 16 and step 1, waits until 1.4 ms after the commit, and
gives an active-line window and a blank window between sweeps and one window around the first sweep, which
it places in the middle of a vertical blank. A sweep is too short and too rare for one window to weigh it,
so the script adds the sweep window's energy above the blank's power, spread over the interval, to the
frame-weighted power between sweeps. The timer counts the same way at every interval, so the figure at
interval 1 comes from the same windows, and interval 0 is the testbench's ``standby`` run as in 1.0.

.. code-block:: text

   idle_power workload: standard cells 40.003 mW over a frame, (512 x active + 294 x blank) / 806
   idle_power standby: standard cells 5.220 mW over a frame at DECAY.interval 0
   idle_power standby_decay idle_active: standard cells 25.763 mW, RAMs 0.024 mW, 99.95% of the pins annotated, 248113 ns
   idle_power standby_decay idle_blank: standard cells 23.520 mW, RAMs 0.013 mW, 99.95% of the pins annotated, 248113 ns
   idle_power standby_decay sweep: standard cells 50.202 mW, RAMs 4.079 mW, 99.95% of the pins annotated, 250000 ns
   idle_power standby_decay: standard cells 24.945 mW over a frame between sweeps, (512 x idle_active + 294 x idle_blank) / 806
   idle_power sweep: 250000 ns at 50.202 mW against the blank's 23.520 mW, 6670.620 nJ above the blank
   idle_power standby at interval 16: 25.581 mW, 24.945 mW between sweeps and 6670.620 nJ over 10.486 ms, 63.9% of full load
   idle_power standby at interval 1: 35.123 mW, 24.945 mW between sweeps and 6670.620 nJ over 0.655 ms, 87.8% of full load
   idle_power standby at interval 0: 5.220 mW, 13.0% of full load
   FAIL idle_power: standby 25.581 mW at interval 16 over full load 40.003 mW is 63.9% (limit 15%), interval 1 gives 87.8% and interval 0 13.0%, a sweep takes 6670.620 nJ

==================  ================  =====================
DECAY.interval      standby           share of full load
==================  ================  =====================
0 (decay off)       5.220 mW          13.0%
16, step 1          25.581 mW         63.9%
1, step 1           35.123 mW         87.8%
==================  ================  =====================

With any interval set, ``u_convert_gate`` stays open (``convert_clock_enable`` holds ``decay_interval !=
0``), so the conversion units and their clock tree run at 100 MHz through standby: 24.9 mW between sweeps
against 5.2 mW with decay off. That is the fault that release 1.1 removes. A sweep itself costs 6.67 uJ of
standard-cell energy above the blank's power, which adds 0.64 mW at interval 16 and 10.2 mW at interval 1.
Full load is the sustained workload with decay off, so leaving its sweeps out can only overstate the
ratios.

The script's run took 34 minutes, most of it the netlist simulations of the three runs' windows.
