Combining-buffer sizing
=======================

``COMBINE_ENTRIES`` is set once, from the first synthesis, to bring the partition nearest its estimate of
14,000 cells. The flow's own synthesis step (``make ppi_bank-synth`` settings: slang frontend, hierarchy
kept, the area script of ABC, 10 ns) was run on copies of the RTL that differed only in the parameter's
default. Logic cells are the Yosys total of the design hierarchy less buffers, tie cells and the four RAMs,
since placement removes the ABC buffers and repairs the ties.

.. code-block:: text

   entries  8:  14826 cells, buffers 1888, ties 19
   entries 10:  16310 cells, buffers 1997, ties 19
   entries 12:  18879 cells, buffers 2320, ties 19
   entries 16:  22519 cells, buffers 3072, ties 19   (bank-synthesis run)

=======  ===========  ===========================  ==========================
entries  logic cells  against 14,000               bench ``spoke_cycles``
=======  ===========  ===========================  ==========================
8        12,915       -7.7%                        not run
10       14,290       +2.1%                        2,052, all 12 runs pass
12       16,536       +18.1%                       not run
16       19,424       +38.7%                       2,052, all 12 runs pass
=======  ===========  ===========================  ==========================

Each entry costs about 570 logic cells (tag compare, 64-bit data, merge and write-back selection). The
parameter is now 10. The workload's longest spoke stays at 2,052 cycles because the near-range spokes,
which are the ones that exhaust entries, take 544 cycles and never set the maximum. The placement and
clock-tree runs recorded before this one used 16 entries.
