Runs
====

Each run that decided something has a record in the folder of its name. Slack is the slow corner unless
it says otherwise. Figures of the top rest on the partition's views and are estimates until the top is
signed off. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1
   :widths: 18 14 9 9 14 10 8 18

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns), slow / fast
     - overflow
     - DRC
     - area
   * - ``bank-synthesis``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,424 logic cells at 16 entries
   * - ``bank-sizing``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14,290 logic cells at 10 entries
   * - ``bank-placement-1``
     - detailed placement
     - -0.260
     - -4.99
     - -0.679 (ideal clocks)
     - \-
     - \-
     - 56.7% utilization
   * - ``bank-placement-2``
     - detailed placement
     - +0.041
     - 0
     - -0.688 / -0.286 (ideal clocks)
     - \-
     - \-
     - 1,435,470 um2, 52.3%
   * - ``bank-clock-tree``
     - clock tree
     - +0.03
     - 0
     - 47 hold buffers
     - \-
     - \-
     - \-
   * - ``bank-final``
     - GDS, abstract (16 entries)
     - +0.154
     - 0
     - +0.035 / +0.008
     - 0
     - 0 router
     - 1,472,677 um2, 53.7%
   * - ``bank-signoff-trial``
     - sign-off of ``bank-final``
     - -0.175
     - -0.854
     - hold -0.043 fast
     - 0
     - see record
     - \-
   * - ``bank-head``
     - GDS and sign-off (10 entries)
     - +0.20 flow, -0.185 sign-off
     - 0 flow, -0.304 sign-off
     - -0.028 fast (sign-off)
     - 0
     - 0 router
     - 1,370,026 um2, 50%
   * - ``bank-eco``
     - routed ECO of ``bank-head``
     - +0.048 (sign-off)
     - 0
     - +0.051 fast (sign-off)
     - \-
     - 0 router
     - 13 RAM outputs and 51 clock leaves buffered
   * - ``bank-outline``
     - detailed placement (redrawn outline)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 51.6% utilization
   * - ``bank-current``
     - GDS, views (10 entries, redrawn outline)
     - +0.173
     - 0
     - +0.155 / +0.056
     - 0
     - 0 router
     - 52.8% utilization
   * - ``bank-signoff``
     - sign-off of the ECO'd layout, then ``SIGNOFF PASS``
     - +0.255 (sign-off)
     - 0
     - +0.161 / +0.062 (sign-off)
     - 0
     - 0 markers, LVS clean
     - 308,909 um2 cells, 52.8%
   * - ``bench-write-back``
     - partition mutant draw with the pin testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28 of 30, 18 of 20 mutants
   * - ``top-synthesis``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,907 logic cells
   * - ``top-placement-1``
     - detailed placement
     - -23.229
     - -33.41
     - -0.336 (ideal clocks)
     - \-
     - \-
     - \-
   * - ``top-placement-2``
     - detailed placement
     - +1.372
     - 0
     - -0.336 / -0.136 (ideal clocks)
     - 629 (placer estimate)
     - \-
     - 29,034 cells, die 3,799 x 3,504 um
   * - ``top-clock-tree``
     - clock tree
     - \-
     - \-
     - 96 hold buffers
     - \-
     - \-
     - register spread 2.71 ns
   * - ``top-route``
     - global route (200 um spine)
     - \-
     - \-
     - \-
     - 9,361 cells
     - \-
     - \-
   * - ``top-final``
     - GDS (400 um spine)
     - -0.187
     - -0.19
     - -0.169 / -0.101
     - 0
     - 0 router
     - 11,926,373 um2 with the partitions
   * - ``top-current``
     - GDS (die from the partition's views)
     - -0.340
     - -0.34
     - -0.308 / -0.100
     - 0
     - 0 router
     - die 3,798 x 3,655 um, 1,434 hold buffers
   * - ``own-checks``
     - own scripts on the routed partition and the top's tree
     - -4.359 (flat)
     - \-
     - -2.363 (flat, shift)
     - \-
     - \-
     - hold buffers 2.3% of the chip
   * - ``top-trunk``
     - clock tree with trunk and padding (estimate)
     - +0.55 (flow)
     - \-
     - +0.04 (flow)
     - \-
     - \-
     - register spread 0.640 ns
   * - ``top-signoff``
     - GDS, routed ECO, sign-off (28 checks pass)
     - +0.177 (sign-off)
     - 0
     - -0.098 / -0.054 (sign-off)
     - 0
     - 0 markers, LVS clean
     - 545,443 um2 cells, 1,778 hold cells
   * - ``own-checks-final``
     - own scripts on both final layouts
     - +0.122 (flat)
     - 0
     - -0.098 / -0.054 (flat)
     - \-
     - \-
     - register spread 1.593 ns, idle ratio 54.6%
   * - ``top-closure``
     - tree among its loads, closure round, sign-off (``SIGNOFF PASS``)
     - +0.233 (sign-off)
     - 0
     - +0.128 / +0.080 (sign-off); +0.075 in shift mode
     - 0
     - 0 markers, LVS clean
     - 522,808 um2 cells, clock slew 66.5 ps, register spread 0.964 ns, idle ratio 55.8%
   * - ``top-calibrated``
     - tree padded on the calibrated clock wire estimate, sign-off (``SIGNOFF PASS``)
     - +0.406 (sign-off)
     - 0
     - +0.123 / +0.071 (sign-off); +0.047 in shift mode
     - 0
     - 0 markers, LVS clean
     - 517,168 um2 cells, clock slew 126.9 ps, register spread 0.842 ns, idle ratio 55.8%
   * - ``clean-signoff``
     - ``make signoff`` from a clean checkout, both levels
     - +0.420 at ``2b0f7ad``; +0.726 at ``a020f03`` and ``eab710e``
     - 0
     - +0.049; +0.021; +0.064 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - ``2b0f7ad`` and ``eab710e``: both levels ``SIGNOFF PASS``; ``a020f03``: top ``SIGNOFF FAIL`` (one RAM pin at 67.4 fF, record)
   * - ``top-repeat``
     - seeded tree step, mended closure round, sign-off (``SIGNOFF PASS``)
     - +0.726 (sign-off)
     - 0
     - +0.133 / +0.081 (sign-off); +0.064 output hold in shift mode
     - 0
     - 0 markers, LVS clean
     - 518,140 um2 cells, clock slew 130.1 ps, rebuilt byte-identical from a clean checkout
   * - ``top-floorplan``
     - placement and global route of six floorplans
     - +1.18 (chosen G2, ideal clocks, no repair)
     - 0
     - \-
     - 0 (G2); 306 to 825 for the others
     - \-
     - die 12,676,848 um2 against the 12,800,000 um2 goal
   * - ``bank-clock-cal``
     - arrivals of ``bank-signoff``'s layout, estimate against extraction
     - \-
     - \-
     - \-
     - \-
     - \-
     - macro ports' registers 0.10 to 0.26 ns earlier on the extraction; no wire setting mends it
   * - ``top-clock-cal``
     - arrivals of the first gated top's flow layout, estimate against extraction
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.6 ohm a micron: -0.256 ns mean; 2.0 ohm: -0.051 ns mean, 0.145 ns standard deviation
   * - ``bank-gated``
     - partition rebuilt for the standby change, sign-off (``SIGNOFF PASS``)
     - +0.081 (sign-off)
     - 0
     - +0.192 / +0.008 (sign-off)
     - 0
     - 0 markers, LVS clean
     - 2,613,291 um2 die, 311,130 um2 cells, 52.9%, IR 0.006%
   * - ``top-gated``
     - standby gates, 12.68 mm2 floorplan, closure round on the extraction, sign-off (``SIGNOFF PASS``)
     - +0.083 (sign-off)
     - 0
     - +0.010 fast (sign-off); flat -0.038 in shift mode
     - 0
     - 0 markers, LVS clean
     - 12,676,848 um2 die, 541,061 um2 cells, IR 0.114%, idle ratio 12.7%, core_clk insertion 5.595 ns
   * - ``bank-root-drivers``
     - partition tree step run again on ``bank-gated``'s placement, three settings
     - +0.01 to +0.23 (after the tree)
     - \-
     - \-
     - \-
     - \-
     - registers brought to 2.197 ns instead of 2.950 ns (estimates)
   * - ``bank-rooted``
     - partition rebuilt from its placement with root drivers, sign-off (``SIGNOFF PASS``)
     - +0.180 (sign-off)
     - 0
     - +0.089 / +0.054 (sign-off)
     - 0
     - 0 markers, LVS clean
     - mean core_clk arrival 2.203 ns (was 2.994), 306,456 um2 cells, IR 0.006%
   * - ``top-rooted``
     - top rebuilt on the rooted partition views, five closure rounds on the extraction, sign-off (``SIGNOFF PASS``, recorded)
     - +0.917 (sign-off)
     - 0
     - +0.077 / +0.049 (sign-off)
     - 0
     - 0 markers, LVS clean
     - 12,676,848 um2 die, 545,242 um2 cells, IR 0.103%, core_clk insertion 4.615 ns, spread 0.512 ns
   * - ``clean-signoff-rooted``
     - ``make signoff`` from a clean clone at ``10cd683``
     - +0.180 partition, +0.917 top
     - 0
     - +0.054; +0.049 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - partition ``SIGNOFF PASS``; top 30 checks passed, record check failed against a stale record; own scripts 7 of 8 (walker_acc)
   * - ``top-subtree``
     - both levels rebuilt on a new machine; walker subtree in the top's tree step; closure aimed at the hierarchy's mean (three rounds)
     - +0.764 (sign-off, first round)
     - 0
     - +0.091 / +0.039 (sign-off, first round)
     - 0
     - 0 markers, LVS clean
     - own clock script: spread 0.591 to 0.461 ns, walker_acc 0.188 to 0.068 ns from plan, spoke_ram_read 0.201 to 0.057 ns
   * - ``clean-signoff-final``
     - ``make signoff`` from a clean clone at 8b08a84
     - +0.180 partition, +0.533 top
     - 0
     - +0.054; +0.050 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - both levels ``SIGNOFF PASS`` with their record checks; own scripts 7 of 8 (idle power failed to build its netlist simulation; the bench is fixed at ``a2acd88``)
   * - ``clean-signoff-release``
     - ``make signoff`` from a clean clone at 1958150, layouts unchanged
     - +0.180 partition, +0.533 top
     - 0
     - +0.054; +0.050 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - both levels ``SIGNOFF PASS`` with their record checks; own scripts 8 of 8, standby 13.0% of full load
   * - ``release-1.0``
     - ``signoff run --release`` at both levels, and ``make handoff``, at 1958150
     - \-
     - \-
     - \-
     - \-
     - \-
     - partition ``SIGNOFF PASS`` (26 of 30 mutants by its own bench); top ``SIGNOFF PASS``, 30 checks; ``make handoff`` PASS, 36 views; release 1.0 declared
   * - ``fresh-clone``
     - a new clone at 8599d2e with an empty build folder: ``make signoff``, then ``make handoff``
     - +0.180 partition, +0.533 top
     - 0
     - +0.054; +0.050 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - both levels ``SIGNOFF PASS``, own scripts 8 of 8, ``make handoff`` PASS; top DEF and both netlists byte for byte those of ``clean-signoff-release``
   * - ``standby-decay-10``
     - idle power script on the release 1.0 layouts with decay on
     - \-
     - \-
     - \-
     - \-
     - \-
     - standby 63.9% of full load at DECAY.interval 16, 87.8% at 1, 13.0% with decay off
   * - ``top-decay-eco``
     - the release 1.1 decay ECO on the closure layout, first attempt, and the own scripts on it
     - +0.533 top
     - 0
     - +0.238; +0.081 (top, sign-off extraction)
     - 0
     - 0 router violations, 0 antennas
     - 87 cells added and 18 removed by the sign-off's count, 250 nets rerouted; own scripts 7 of 8, standby 16.2% of full load at interval 16 (missed)
   * - ``top-decay-gates``
     - the release 1.1 decay ECO on the closure layout, second attempt: the timer behind three gates, the
       dead clock buffers removed; its sign-off and the own scripts on it
     - +0.524 top
     - 0
     - +0.238; +0.047 (top, sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - ``SIGNOFF PASS`` (31 checks, ``frozen`` included), 183 cells added and 38 removed, 414 nets rerouted; own scripts 8 of 8, standby 14.9% of full load at interval 16
   * - ``release-1.1``
     - ``signoff run`` of the partition and of the ECO configuration, release runs, own scripts, ``make handoff``
     - +0.180 partition, +0.524 top
     - 0
     - +0.054; +0.047 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - partition and ECO configuration ``SIGNOFF PASS`` (30 and 31 checks, ``frozen`` included) and in their release runs; own scripts 8 of 8, standby 14.9% at interval 16; ``make handoff`` PASS, 36 views; see ``clean-signoff-1.1`` for the clean-clone run
   * - ``strict-antenna``
     - strict antenna deck on the top's GDS, 1.0 closure and 1.1 decay ECO layouts
     - \-
     - \-
     - \-
     - \-
     - one net over 200: 212.9, within 220
     - the same 10 items in both layouts, a net into spoke RAM 1; the ECO added none
   * - ``clean-signoff-1.1``
     - ``make signoff`` in a clean clone of ``75ae098``, every level from RTL, then ``make handoff``
     - +0.180 partition, +0.524 top
     - 0
     - +0.054; +0.047 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - every layout byte for byte the release 1.1 one; ``SIGNOFF PASS`` at both levels (29 and 31 checks, ``record`` equal), own scripts 8 of 8, ``make handoff`` PASS; 4 h 41 min
   * - ``spare-cells``
     - spare ECO of both levels on the released layouts, sign-off, own scripts
     - +0.173 partition, +0.490 top
     - 0
     - +0.053; +0.047 (sign-off, worst of each)
     - 0
     - one M2.b marker on the first top layout, fixed by ``ppi_top-spare_fix``; then DRC and LVS clean
     - 52 and 33 clusters, 1,144 and 957 cells added, none moved; ``SIGNOFF PASS`` at both levels; own scripts 9 of 9
   * - ``release-1.2``
     - release runs and the clean clone of release 1.2
     - as ``spare-cells``
     - 0
     - as ``spare-cells``
     - 0
     - as ``spare-cells``
     - top ``--release`` ``SIGNOFF PASS``; partition ``--release`` FAIL twice (24 and 25 of 30), then PASS on two time-outs, open with a ``tool:`` row; ``make handoff`` PASS, 38 views; see ``clean-signoff-1.2``
   * - ``clean-signoff-1.2``
     - ``make signoff`` in a clean clone of ``bf3e6dc``, every level from RTL, with ``lock``
     - +0.173 partition, +0.490 top
     - 0
     - +0.053; +0.047 (sign-off, worst of each)
     - 0
     - 0 markers, LVS clean
     - layouts equal to ``spare-cells``; ``SIGNOFF PASS`` at both levels (31 and 32 checks, ``record`` equal), own scripts 9 of 9; 5 h 21 min
   * - ``top-fix``
     - release 1.3 functional ECO of the top on the release 1.2 layout, built by ``make ppi_top-fix`` in one go in a clean clone at ``c0b4242``: the edit, diodes beside partition and SRAM pins, the route of every signal net with the clock nets' wires kept, fanout split and antennas, three repair rounds from sign-off extractions, fill, GDS
     - +0.027 (sign-off)
     - 0
     - +0.068 (sign-off, fast)
     - 0
     - 0 markers, LVS clean (sign-off)
     - 905 cells added and 719 removed, 22,445 nets rerouted (sign-off's counts); ``SIGNOFF PASS``, 31 checks, ``equiv`` and ``rtl`` proved; own scripts 9 of 9 (strict antenna no item, skew 0.518 ns); the layout of ``12c7558`` before it had failed ``own-clock`` and ``own-antenna``
