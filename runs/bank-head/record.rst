Partition on the current RTL, routed and judged
===============================================

The partition was rebuilt from the RTL at commit ``b747bbe`` (10 entries, eight update credits,
``bank_idle`` without readout reads) with the flow's settings of that commit, through synthesis,
placement, the scheduled clock tree, routing, fill and GDS, in a work folder of its own with 6 threads. It
took about 15 minutes, 8 of them in detailed routing. The sign-off command then judged it whole, with a
copy of ``signoff/ppi_bank.toml`` pointing at that folder.

.. code-block:: text

   Total          1236198        193147           15.62%             0 /  0 /  0
   PASS skew slow bank_ram: 4 sinks, offset -1.005 ns, planned -1.000, worst sink 0.006 ns from plan
   FAIL skew slow combine_entries: 800 sinks, offset -0.057 ns, planned 0.000, worst sink 0.187 ns from plan
   PASS skew slow: registers from 2.804 to 3.179 ns, mean 2.983, spread 0.376 ns (limit 0.6 at slow)
   Design area 1370026 um^2 50% utilization.

The command passed lock, design, size, structure, equiv, rtl, crossings, placement, antenna, grid,
parasitics, corners, bench, gatesim (24 runs on the synthesized and final netlists), coverage, routing,
constrained, exceptions, sdc, power, ir, macros and lvs. It failed these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.18466 ns, u_combine/request_valid to gen_port[2].u_port/macro_write_data[7]; 3 of 4445 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.027937 ns, gen_port[3].u_port/macro_enable to u_combine/zero_address[36]/SCD; 7 of 4445 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_ram0/u_macro/A_DOUT[29] 84.94 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ram0/u_macro/A_DIN[38] 0.5999 ns (at most 0.5952)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0]
   fail slew/func/typ_1p20V_25C: 225.41 ps (at most 150), u_update_fifo/storage[2][2]/CLK; 352 of 2067 pins over
   fail all: 80 % (at least 85), 24 of 30 caught

Causes, as read from the reports:

* The setup miss is the write-back select of the combining buffer: the round-robin pick, the 10-entry data
  mux and a select net with 256 loads that reaches the write-data registers of all four RAM ports, two of
  them on the far pin row. It was -0.175 ns at 16 entries (``bank-signoff-trial``), so the smaller buffer
  did not close it. The flow's own timing read +0.20 ns, so sign-off extraction takes about 0.4 ns more.
* The hold misses are scan paths between neighbouring port registers at the fast corner, 28 ps short of the
  flow's 50 ps margin once sign-off parasitics are read.
* The RAM output nets run from the pin rows to capture registers that the placer spread along the band, so
  nine of them load their pins with more wire than the RAM's 64 fF limit.
* Scan stitching joined ``scan_in[0]`` and ``scan_out[0]`` straight to flops, with no buffer at the port.
* The free-running leaf nets (input FIFOs, boundary registers) are driven by small buffers after the clock
  step's delay trimming, so their clock pins see slow edges at the typical corner.
* The mutants are the partition's own draw, which the bench is being sharpened against.

The decks' DRC had not finished when this record was written. An ECO stage on this layout is the next
step for the first five items, and the utilization of 50.0% is answered by the redrawn outline
(``bank-outline``).
