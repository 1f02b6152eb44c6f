Bank partition synthesis
========================

Yosys with the slang frontend, hierarchy kept, the area script of ABC and the functional clock of 10 ns,
on the partition's RTL as it stood when its first placement was run. The counts are Yosys's own
(``synth_stat.txt``), with the ABC buffers and tie cells counted apart, since placement removes the buffers
and repairs the ties.

.. code-block:: text

       22519 1.35E+06 cells
           4 1.06E+06   RM_IHPSG13_1P_1024x64_c2_bm_bist
        2481 1.21E+05   sg13g2_dfrbpq_1
           3   92.534   sg13g2_slgcp_1
   Chip area for top module '\ppi_bank': 1354381.996600

=========================================  ==========
figure                                     value
=========================================  ==========
all cells                                  22,519
bank RAMs                                  4
ABC buffers (33,990 um2)                   3,072
tie cells                                  19
logic cells, without buffers and ties      19,424
flops                                      2,481
standard-cell area, with buffers           298,510 um2
plan                                       14,000 cells
=========================================  ==========

The partition is 39% over the planned 14,000 logic cells. The combining buffer (``u_combine``) holds about
18,000 of them at the default of 16 entries. The area is close to the plan's estimate of 300,000 um2 of
cells, because most of the extra cells are small gates of the tag match and merge.
