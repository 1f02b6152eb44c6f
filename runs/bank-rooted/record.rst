Partition rebuilt with root drivers: signed off
===============================================

``ppi_bank`` rebuilt from its placement, which is unchanged since ``bank-gated``, with a buf_16 at each clock
gate's output, the tree builder's latency balancing taken out, tree stations every 200 um and the registers
brought no earlier than the RAM group's arrival plus 1.0 ns (``bank-root-drivers``). Built by ``make
ppi_bank-abstract`` in a clean clone: the tree step and routing from ``4da0eff``, the ECO and views from
``a321f99``. Judged by ``signoff run signoff/ppi_bank.toml --record`` at ``05be0ca``.

Clock
-----

.. code-block:: text

   clock: target raised from 1.806 to 2.197 ns for the bank_ram group
   eco: 2 clock load groups buffered
   eco: core_clk registers from 2.121 to 2.271 ns, mean 2.206, after padding

The first sign-off of this layout, from the ECO of ``7de17f9``, failed only its electrical check: taking out
the latency balancing left the readout branch's first tree buffer (``clkbuf_0_readout_clk``) with 16 loads,
against the fanout limit of 8 (setup +0.189 ns, hold +0.057 ns, every other check passed). The top's ECO
already split such buffers; that step is now a shared procedure, and the partition's ECO calls it too.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ppi_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (``bank-gated``)
     - this run
   * - mean core_clk arrival, slow / fast
     - 2.994 ns / not recorded
     - 2.203 ns / 0.932 ns
   * - sign-off clock skew, core_clk
     - 0.325 ns
     - 0.169 ns
   * - setup slack, slow
     - +0.081 ns
     - +0.180 ns
   * - hold slack, fast
     - +0.008 ns
     - +0.054 ns
   * - standard-cell area
     - 311,130 um2
     - 306,456 um2
   * - utilization
     - 52.9%
     - 52.7%
   * - static IR drop
     - 0.006%
     - 0.006%
   * - mutants, control mutants
     - 90%, 90%
     - 90%, 90%

The die (2,613,291 um2) and the placement are unchanged. The mutant check notes that the design's own bench
alone, which is what a release counts, catches 80% of the draw (24 of 30): three more are caught only by the
partition's pin testbench (write-back order, ``u_combine.entry_dirty``, ``write_pointer`` and
``write_upper``), and survivors 8 (a clear term that changes no port), 9 (``u_combine.request_valid`` with no
reset) and 20 (a read grant on port 2 that ignores a fill request) remain.
