Partition sign-off trial on the first routed layout
===================================================

The first routed partition (``bank-final``, 16 entries, RTL from before ``ca1c394``) was judged whole by
the sign-off command, to learn what the flow's own timing hides. The RTL had moved on by then, so the
``rtl`` and ``gatesim`` checks compared an older layout with newer RTL and failed for that reason alone.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   11 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_ram2/u_macro/A_DOUT[37] 90.4 fF (at most 64)
   FAIL  slack        37 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.17523 ns, u_combine/request_valid to gen_port[2].u_port/macro_write_data[18]
           fail hold/func/fast_1p32V_m40C: -0.043134 ns, rd_word[7] to rd_word_q[7]
   FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 188.23 ps (at most 150), u_sweep_fifo/storage[3][3]/CLK; 309 of 2465 pins over
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed

It showed four things that the flow's report had not: sign-off extraction takes about 0.35 ns of setup
from the write-back select and up to 50 ps of hold at the fast corner; the RAM output pins are overloaded
by the wire to their capture registers; leaf clock slew is over the limit at the typical corner; and the
partition's own mutant draw is weaker than the top's. ``test_mode`` was then listed as an unread input
with its reason. The other items were taken up on the current RTL in ``bank-head`` and ``bank-eco``. The
DRC deck had not finished after more than two hours on the loaded machine and its result is not recorded.
