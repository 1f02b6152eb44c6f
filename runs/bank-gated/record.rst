Partition rebuilt for the standby change: signed off
====================================================

``ppi_bank`` rebuilt from the RTL frozen again (bank RAM enables held low in shift, the write-back bound
asserted), built stage by stage by ``make ppi_bank-abstract`` in a clean clone: synthesis to routing from
``13673bf``, the tree step from ``fbae5fe``, the ECO and views from ``92b65d6`` (each stage's key unchanged
since), and judged whole by ``signoff run signoff/ppi_bank.toml --record`` at commit ``f01a0bb``.

Clock
-----

The tree step brings every register to the latest branch's mean register arrival (2.950 ns on estimates),
replacing the branch balancing that had left free-branch registers 0.97 ns late on this placement (spread
1.143 ns before, 0.244 ns after, same placement). The routed ECO then pads on the sign-off extraction:

.. code-block:: text

   clock: core_clk round 0, target 2.976 ns, 564 registers early by 0.05 ns or more, 1 tree cells delayed by 1 cells
   clock: core_clk round 1, target 2.976 ns, 333 registers early by 0.05 ns or more, 14 tree cells delayed by 19 cells
   clock: core_clk round 3, target 2.976 ns, 0 registers early by 0.05 ns or more, 0 tree cells delayed by 0 cells
   clock: skew_bank_ram_driver_09825 drives 2 macro pins that want 0.079 ns more
   clock: skew_bank_ram_driver_19826 drives 2 macro pins that want 0.086 ns more
   eco: core_clk registers from 2.926 to 3.126 ns, mean 3.031, after padding

An earlier sign-off of this layout with the ECO's setup margin at 0.05 ns missed setup by 0.039 ns on the
combining buffer's longest path into a port register (``u_combine/request_valid`` to
``gen_port[3].u_port/macro_write_data[55]``); the margin is now 0.15 ns. A gate-level run with seed 2 then
stopped on the top's credit check before the first core reset took hold; the check now starts after it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ppi_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - before (``bank-signoff``)
     - this run
   * - setup slack, slow
     - +0.255 ns
     - +0.081 ns
   * - hold slack, fast
     - +0.062 ns
     - +0.008 ns
   * - die
     - 2,613,291 um2
     - 2,613,291 um2 (goal at most 2,640,000)
   * - standard-cell area
     - 308,909 um2
     - 311,130 um2
   * - utilization
     - 52.8%
     - 52.9%
   * - sign-off clock skew, core_clk
     - not recorded
     - 0.325 ns
   * - mean clock arrival, slow
     - 2.787 ns
     - 2.994 ns
   * - static IR drop
     - 0.077%
     - 0.006%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 90%, 90%

The IR figure is lower because the sign-off's activity now comes from the display-pattern workloads. The
partition's mean insertion rose by 0.21 ns: every register is brought up to the latest branch, which adds to
the hierarchy's insertion (see the top's record).
