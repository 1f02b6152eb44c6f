Strict antenna deck on the top's GDS
====================================

The kit's antenna deck counts any diffusion on a net as a diode, including a driver that only a higher
metal joins, so a net into a partition or an SRAM can break the ratio while the deck and the router's
``check_antennas`` pass. ``scripts/strict_antenna.py`` writes a copy of the kit's deck at run time that gives
no gate that credit, runs it with KLayout and judges its report. An item up to a tenth over its rule's ratio
(220 against 200) is listed and allowed, since the copy also takes away the diodes that do protect; anything
further over fails, as does any item of the absolute rules (Ant.a, Ant.c, Ant.g to Ant.i), an item without
its ratio or an unreadable report. ``tests/antenna/run.sh`` feeds it seven known reports and a changed kit
deck, and each bad one fails.

Both runs were made at commit ``75ae098`` with 4 KLayout threads on the top's GDS, which holds the four
partitions' layouts and the SRAMs.

.. code-block:: text

   strict_antenna: deck finished in 1889 s with status 0
   strict_antenna: Ant.b_Metal3 ratio 200.5 over 200, allowed up to 220, at polygon: (1487.94,231.98;...)
   strict_antenna: Ant.b_Metal4 ratio 212.9 over 200, allowed up to 220, at polygon: (1487.94,231.98;...)
   PASS strict_antenna: 10 items, 10 within a tenth over the ratio, none further

==========================================  ======  ============================================
layout                                      items   worst cumulative ratio
==========================================  ======  ============================================
release 1.0 closure layout                  10      212.9 (Metal4 and above), 200.5 at Metal3
release 1.1 decay ECO layout                10      212.9 (Metal4 and above), 200.5 at Metal3
==========================================  ======  ============================================

The ten items are two gate shapes of one net, reported for each rule from Metal3 up, and they are the same
in both layouts, so the ECO added none. The gates lie 15 um inside spoke RAM 1 (``u_spoke_ram1/u_macro``,
flipped so that its pins face the top edge), below the pins ``A_DIN[22]`` and ``A_BIST_DIN[22]``. The BIST
pin is tied by a tie cell about 20 um away, so the long net is most likely ``A_DIN[22]``, driven by
``u_spoke_ram1/place11339`` (``sg13g2_buf_4``) about 420 um to the left. That was read from the database by
position and was not confirmed by tracing the shapes. A diode beside the pin, or a repeater half way, would
take the net under 200; neither was added, since the figure is within the allowance and the layouts are
released.

The partition's GDS was not run on its own; its layout is inside the top's.
