# Spare cell plan of the bank partition (design plan, Spare cells)
#
# Read by the spare ECO (flow/lib/spare_eco.tcl) and by the own floorplan check, so that both hold the layout
# to the same figures. One cluster is sized for a two-bit state or pipeline fix with its next-state logic:
# two registers, a clock gate, six gates of next-state or enable logic, one mux, two inverters and a buffer.
set spare_plan {
  prefix spare_
  reach_um 100.0
  box_rows 6
  box_um 40.32
  box_scales {1 1 2 1.5 3 2}
  clusters 52
  tie sg13g2_tielo
  tie_pin L_LO
  tie_fanout 8
  mix {
    sg13g2_sdfrbpq_1 2
    sg13g2_slgcp_1 1
    sg13g2_nand2_1 2
    sg13g2_nand3_1 1
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1
    sg13g2_xnor2_1 1
    sg13g2_mux2_1 1
    sg13g2_inv_1 2
    sg13g2_buf_4 1
  }
}
