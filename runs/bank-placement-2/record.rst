Bank partition placement
========================

The partition on its recomputed outline (die 1,770.72 x 1,564.92 um), through global and detailed
placement with scan stitched into two chains. Timing is the slow and fast corners with placement
parasitics and ideal clocks, from the flow constraints with scan enable free. ``layout.png`` shows the
cells coloured by unit: the RAMs on the north and south edges, the port registers along the two pin rows,
the combining buffer in the middle of the band and the FIFOs and readout port at its east end, next to the
pins.

.. code-block:: text

   check_floorplan: 26981 cells, 4 macros
   PASS utilization 52.3% against 53% +- 3
   scan: chain 0 has 1240 flops, from gen_port\[2\].u_port/macro_write_data\[2\]$_DFF_P_ to bank_idle$_DFF_PN0_
   scan: chain 1 has 1241 flops, from u_sweep_fifo/storage\[0\]\[27\]$_DFFE_PP_ to gen_port\[0\].u_port/capture_data\[3\]$_DFF_P_
   summary slow setup_wns 0.041 setup_tns 0.00 hold_wns -0.688 hold_tns -136.69
   summary fast setup_wns 2.339 setup_tns 0.00 hold_wns -0.286 hold_tns -57.59
   check_floorplan: 38 checks, 0 failed
   SIGNOFF PARTIAL ppi_bank (not signed off): 4 passed; not applicable: placement

=====================  ===============
figure                 value
=====================  ===============
stage reached          detailed placement
setup WNS / TNS, slow  +0.041 ns / 0
hold WNS, slow / fast  -0.688 / -0.286 ns, ideal clocks
design area            1,435,470 um2 (379,598 um2 of cells)
utilization            52.3%
=====================  ===============

The worst setup path starts at ``u_combine/request_valid``, passes 15 levels of write-back selection and
then a select net that drives all four ports' write data, buffered by three ``sg13g2_buf_1`` stages of 0.8
ns each, and ends at ``gen_port[1].u_port/macro_write_data[33]``. Its cause is in the RTL, a late select
with 256 loads, made worse by the floorplan, since the ports sit on both pin rows 800 um apart. Timing
repair after the tree can size those buffers up.

The hold misses are at the RAMs' data and address pins (``A_DIN``, hold 0.41 ns at the fast corner)
before any clock tree exists. The planned -1.0 ns offset of the RAM clocks works in their favour, and the
rest is left to hold repair after the tree. Routing, the clock tree and the skew schedule were not run.
