# Spare cell plan of the top level (design plan, Spare cells)
#
# Read by the spare ECO (flow/lib/spare_eco.tcl) and by the own floorplan check, so that both hold the layout
# to the same figures. One cluster is sized for one four-bit register field: four registers, a clock gate for
# its write strobe, five gates of address decode, four read-mux inputs (two AOI22, two MUX2), an XOR for a
# parity or compare term, two inverters, and a buf_4 and a buf_8 for a new net along the spine.
set spare_plan {
  prefix spare_
  reach_um 150.0
  box_rows 8
  box_um 48.0
  box_scales {1 1 2 1.5 3 2}
  clusters 33
  tie sg13g2_tielo
  tie_pin L_LO
  tie_fanout 8
  mix {
    sg13g2_sdfrbpq_1 4
    sg13g2_slgcp_1 1
    sg13g2_nand2_1 2
    sg13g2_nand3_1 1
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_a22oi_1 2
    sg13g2_xor2_1 1
    sg13g2_mux2_1 2
    sg13g2_inv_1 2
    sg13g2_buf_4 1
    sg13g2_buf_8 1
  }
}
