# baghlan_bf power ECO settings

# The clk_core leaves are buf_8, chosen by the tree builder for its fanout limit of eight, and
# drive at most eight clock pins on a short net. A smaller leaf takes one of these sizes.
set eco_power_leaf_cell sg13g2_buf_8
set eco_power_leaf_sizes {sg13g2_buf_4 sg13g2_buf_2}

# Release 1.1 left fast-corner hold at +0.009 ns, which the power ECO must not lower. Its timing
# stage mends an endpoint below this floor with a delay cell.
set eco_power_hold_floor 0.012
