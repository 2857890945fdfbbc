# baghlan_bf power ECO settings

# The clk_core leaves are buf_8, chosen by the tree builder for its fanout limit of eight, and
# drive at most eight clock pins on a short net. A smaller leaf takes one of these sizes.
set eco_power_leaf_cell sg13g2_buf_8
set eco_power_leaf_sizes {sg13g2_buf_4 sg13g2_buf_2}

# Release 1.1 left fast-corner hold at +0.009 ns, which the power ECO must not lower. Its timing
# stage mends an endpoint below this floor with a delay cell.
set eco_power_hold_floor 0.012

# The port budgets of scan_in and div_sync count from clk_core's mean arrival at its registers,
# which the smaller leaves move about 0.05 ns later at the slow corner. scan_in[7] feeds
# u_register_port's first flop of chain 7, a clk_reg flop bounded by one core period in the
# functional mode, and that path fell from +0.317 to +0.212 ns with the leaves alone. Its hold
# buffer at the port goes, which gives back +0.35 ns. In shift mode the same path then misses hold
# by 0.005 ns at the slow corner, where its budget counts from the half tree and the register
# sits on the reg tree, the latest of the four trees by 0.13 ns. The last stage of the reg tree's
# test_clk delay chain goes too, which brings that tree to the others' mean arrival and gives the
# path +0.13 ns. At the fast corner that leaves the reg tree's request level 0.012 ns short of hold
# at u_request_sync, which the timing stage mends with a delay cell.
set eco_power_removed_buffers {hold24687 u_clock_reset/u_reg_mux/reg_test_delay_1123865}
