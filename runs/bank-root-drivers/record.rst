Partition clock tree: root drivers and station spacing
======================================================

The partition's registers sat 2.93 to 3.13 ns behind its clock pin in ``bank-gated`` (sign-off extraction,
slow corner), and that insertion carried straight into the hierarchy's 5.595 ns. Register clock paths of
the signed-off layout were traced in OpenSTA on the sign-off SPEF, and the arrival of each register was
split into the delay of the tree step's padding cells and the rest (script outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 18

   * - branch
     - registers
     - arrival less padding (ns)
     - padding (ns)
   * - behind ``u_macro_gate`` (macro ports)
     - 564
     - 2.771 to 2.932
     - 0
   * - behind ``u_buffer_gate`` (combining buffer)
     - 1,014
     - 2.001 to 2.139
     - 0.933
   * - behind ``u_readout_gate``
     - 81
     - 2.149 to 2.154
     - 0.834
   * - no gate
     - 408
     - 1.968 to 2.103
     - 0.993

The macro gate (``sg13g2_slgcp_1``) drove its own 0.104 pF output net at a 0.660 ns slew, 0.61 ns of gate
delay followed by 0.35 ns in the first buffer, and every other register was padded up to that branch. The
tree builder had also put three buf_16 of latency balancing (0.33 ns) ahead of the buffer gate.

The tree step was run again on the ``bank-gated`` placement in a scratch work folder, three ways:

.. list-table::
   :header-rows: 1
   :widths: 44 16 14 14 12

   * - tree step
     - registers brought to (ns)
     - spread (ns)
     - bank_ram offset (ns)
     - setup after the tree (ns)
   * - a buf_16 at each gate output, balancing removed
     - 2.297
     - 0.149
     - -1.076
     - +0.01
   * - the same, stations every 200 um instead of 100 um
     - 1.806
     - 0.136
     - -0.658
     - +0.23
   * - the same, registers no earlier than the RAM group's arrival plus 1.0 ns
     - 2.197
     - 0.120
     - -1.078
     - +0.12

With 200 um stations the RAM clocks could not be brought 1.0 ns ahead of the registers, since their own
path takes 1.15 to 1.20 ns and delay can only be added. The tree step therefore now raises its target to
the RAM group's arrival less its offset where that is later than the latest branch. The last setting is the
one committed (``CLOCK_ROOT_DRIVERS = 1``, ``CTS_BUF_DISTANCE = 200``); its results on the routed and
extracted partition are in ``bank-rooted``.
