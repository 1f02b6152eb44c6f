Bank partition on the current RTL and outline
=============================================

The partition at 10 combining-buffer entries on its redrawn outline (die 1,669.92 x 1,564.92 um), through
the whole flow with the clock step's current form, a hold margin of 0.1 ns, and a 30% capacitance and 20%
slew margin in placement repair. Each scan port now has its own buffer, and the clock step puts its delay
cells ahead of leaf buffers rather than at register clock pins. Timing is the flow's own extraction, one
SPEF for both corners, against the flow constraints. ``layout.png`` shows the final placement by unit.

.. code-block:: text

   PASS skew slow: registers from 2.656 to 2.914 ns, mean 2.839, spread 0.258 ns (limit 0.6 at slow)
   PASS skew slow bank_ram: 4 sinks, offset -1.026 ns, planned -1.000, worst sink 0.028 ns from plan
   PASS skew slow combine_entries: 800 sinks, offset -0.008 ns, planned 0.000, worst sink 0.140 ns from plan
   Total          1121457        192796           17.19%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.
   summary slow setup_wns 0.173 setup_tns 0.00 hold_wns 0.155 hold_tns 0.00
   summary fast setup_wns 2.202 setup_tns 0.00 hold_wns 0.056 hold_tns 0.00
   PASS utilization 52.8% against 53% +- 3
   check_floorplan: 38 checks, 0 failed

=========================  =================  =================
figure                     ``bank-final``     this run
=========================  =================  =================
entries, outline width     16, 1,770.72 um    10, 1,669.92 um
setup WNS, slow            +0.154 ns          +0.173 ns
hold WNS, slow / fast      +0.035 / +0.008    +0.155 / +0.056
hold cells                 47                 99 at the tree, 70 left
utilization                53.7%              52.8%
wire length                2.60 m             1.78 m
detailed routing           13.7 minutes       8.3 minutes
=========================  =================  =================

The worst setup endpoints in the flow are now the clock gates' test enables and the port registers' scan
enables, which only the flow times at the functional period. The functional write-back select, which
sign-off read 0.4 ns worse than the flow on the earlier layout, was not judged by sign-off on this one.
The views of this layout (``build/ppi_bank/abstract``) feed the top's next run. Not run: the sign-off
command on this layout.
