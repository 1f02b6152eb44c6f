# Clock skew schedule

# Each group lists its clock sinks by pattern, the planned arrival against the mean arrival of the ordinary
# registers of its clock at each corner, and the reason. The clock step realizes the offsets after the tree is
# built and the schedule report measures them at both corners. Every group must lie within 0.15 ns of its
# offset, and all other core_clk registers within 0.6 ns of each other, at each corner.
#
# An offset is made of the tree's buffers and delay cells, whose delay at the fast corner is about 0.45 of
# the slow corner's (partition insertion 1.02 against 2.23 ns on the tree step's estimates), so the fast
# corner's offset is the slow one scaled by 0.45. The offsets serve setup at the slow corner, and at the fast
# corner they only set the hold work.
#
# | group           | level    | sinks                               | offset, slow | offset, fast |
# |-----------------|----------|-------------------------------------|--------------|--------------|
# | bank_ram        | ppi_bank | u_ram*/u_macro/A_CLK                | -1.0 ns      | -0.45 ns     |
# | spoke_ram_read  | ppi_top  | u_spoke_ram*/u_macro/B_CLK          | -0.5 ns      | -0.23 ns     |
# | combine_entries | ppi_bank | u_combine/entry_*/CLK               |  0.0 ns      |  0.0 ns      |
# | walker_acc      | ppi_top  | u_walker position and gap registers | -0.3 ns      | -0.14 ns     |

set skew_schedule {
  bank_ram {
    level ppi_bank
    clock core_clk
    sinks {u_ram*/u_macro/A_CLK}
    offset_ns -1.0
    offset_fast_ns -0.45
    reason "A read of up to 7.58 ns plus 5% derate leaves about 1.7 ns for the wire and the capture register at zero skew."
  }
  spoke_ram_read {
    level ppi_top
    clock core_clk
    sinks {u_spoke_ram*/u_macro/B_CLK}
    offset_ns -0.5
    offset_fast_ns -0.23
    reason "The 6.72 ns port B read reaches the walker's sample register late in the cycle."
  }
  combine_entries {
    level ppi_bank
    clock core_clk
    sinks {u_combine/entry_*/CLK}
    offset_ns 0.0
    offset_fast_ns 0.0
    reason "The hit loop launches and captures inside this group, so an offset cannot help it and would only move margin from the write-back paths."
  }
  walker_acc {
    level ppi_top
    clock core_clk
    sinks {u_walker/position_*/CLK u_walker/gap_x*/CLK u_walker/gap_y*/CLK}
    offset_ns -0.3
    offset_fast_ns -0.14
    reason "The accumulators' integer bits feed the window test and the bank decode in the same cycle."
  }
}
