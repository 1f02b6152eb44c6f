Partition clock arrivals: estimate against extraction
=====================================================

The partition's own registers spread 0.258 ns at the slow corner on the tree step's placement estimates,
but 0.416 ns on the sign-off extraction of the signed-off layout (``bank-signoff``, commit ``73f0e41``).
Register clock arrivals of the final database were read in OpenSTA at the slow corner four times: with
the sign-off SPEF, and with placement estimates under the platform's clock wire figures and three others
(script outside the repository).

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 14 14

   * - clock wires estimated at
     - spread on the estimate (ns)
     - estimate less extraction, mean (ns)
     - standard deviation (ns)
     - worst (ns)
     - macro clocks (ns)
   * - platform figures
     - 0.258
     - +0.052
     - 0.089
     - +0.264
     - +0.193 to +0.205
   * - 0.6 ohm, 0.169 fF a micron
     - 0.268
     - +0.054
     - 0.092
     - +0.243
     - +0.256 to +0.270
   * - 1.2 ohm, 0.16 fF a micron
     - 0.262
     - +0.048
     - 0.087
     - +0.236
     - +0.230 to +0.243
   * - 0.3 ohm, 0.175 fF a micron
     - 0.275
     - +0.062
     - 0.098
     - +0.264
     - +0.277 to +0.292

The error is not in the wire figures: each setting leaves it almost unchanged. It sits in one branch. The
564 registers of the four macro ports arrive 0.095 to 0.264 ns earlier on the extraction than estimated,
the readout port's 78 registers 0.055 to 0.078 ns earlier, and the combining buffer, input FIFOs and
boundary registers within 0.06 ns of the estimate. The four macro clocks arrive 0.19 to 0.21 ns earlier
(extraction 1.606 to 1.621 ns against a register mean of 2.787 ns, an offset of -1.17 ns against the
planned -1.0 ns).

The tree step therefore keeps padding on estimates, and the partition's routed ECO now pads again on the
sign-off extraction that it already reads: each register earlier than the mean by 50 ps or more gets delay
cells ahead of the highest tree cell that leads only to such registers, and each macro clock driver is
delayed to its group's offset. Its result comes with the next partition build.
