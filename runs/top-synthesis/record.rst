Top level synthesis
===================

Same settings as the partition, with the partition kept as a black box. The partition's parameters are
stripped from its four instances before the netlist is written, because the later stages read no
parameters on a cell. The RTL is a snapshot taken when the whole tree elaborated.

.. code-block:: text

       24486 6.73E+05 cells
           2 3.01E+05   RM_IHPSG13_2P_512x32_c2_bm_bist
           4        -   ppi_bank
   Chip area for top module '\ppi_top': 672622.375400

=========================================  ==========
figure                                     value
=========================================  ==========
all cells                                  24,486
spoke RAMs and partitions                  2 and 4
ABC buffers (15,180 um2)                   1,550
tie cells                                  23
logic cells, without buffers and ties      22,907
flops                                      3,828
standard-cell area, with buffers           371,304 um2
plan                                       15,000 cells
=========================================  ==========

The top is 53% over its planned 15,000 logic cells. The largest units are the readout fetch (about 4,100
cells), the spoke setup with its CORDIC and multiplier (3,000), the walker (2,900) and the sweep control
with its four engines (3,900).

The first attempt stopped in the netlist reader on the black box's parameters
(``STA-0171 ... syntax error`` at ``ppi_bank #(.COMBINE_ENTRIES(...))``), which the canonicalize step now
removes.
