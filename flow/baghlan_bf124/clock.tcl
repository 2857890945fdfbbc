# baghlan_bf124 clock tree settings

# Buffers and clusters
# The kit's Liberty allows a fanout of 8 on every pin, clock pins included, so no leaf cluster may
# hold more than 8 sinks.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Leaf buffers drive at most 8 sinks within 60 um. The builder took buf_16 for all 901 of them
# (0.041 mm2, 1.2 points of utilization); buf_8 halves that, at 0.06 ns more insertion delay.
set cts_leaf_buffer sg13g2_buf_8
set cts_cluster_size 8
# Once the tree stands, each leaf that drives only register clock pins takes the smallest of these
# sizes that keeps its sinks' slew at the slow corner under cts_leaf_slew and their arrival no later
# than the tree's latest register. Release 1.2 found 789 of the 96-beam design's buf_8 leaves
# could take buf_2 or buf_4, for 5.7 mW. The slew bound leaves room under sign-off's 150 ps at the
# typical corner, which runs about 30% faster than the slow one.
set cts_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4}
set cts_leaf_slew 0.18
set cts_cluster_diameter 60
# Trunk buffers every 400 um. With the trunks on Metal4 and Metal5 a buf_16 stage costs about
# 0.13 ns, and at 200 um the stages alone put the latest register 3.1 ns from the port.
set cts_buffer_distance 400

# Root muxes and the names of their drivers
set cts_root_muxes {
    u_clock_reset/u_core_mux/u_cell core
    u_clock_reset/u_half_mux/u_cell half
    u_clock_reset/u_quarter_mux/u_cell quarter
    u_clock_reset/u_reg_mux/u_cell reg
}

# Divider branch
# The tree builder balances the two divider flops against the whole core tree, with a chain of
# delay buffers of about 0.1 ns each. The divided trees then start a flop and a mux behind that, so
# the chain is cut back until the divided clocks meet the core clock at their registers.
set cts_divider_flops {u_clock_reset/half_level$_DFF_P_ u_clock_reset/quarter_level$_DFF_P_}
set cts_delay_step 0.1
set cts_delay_buffer sg13g2_buf_4
set cts_divided_roots {
    clk_half u_clock_reset/u_half_mux/u_cell
    clk_quarter u_clock_reset/u_quarter_mux/u_cell
}

# Shift mode
# The other trees' test_clk inputs get delay buffers until their mean arrivals meet the core tree's.
set cts_shift_reference core

# Release registers of the divided domains, placed beside the clock roots and far from their trees
set cts_own_delay_sinks {
    u_clock_reset/quarter_release_n$_DFF_PN0_ quarter clk_quarter
    u_clock_reset/half_release_n$_DFF_PN0_ half clk_half
}
set cts_sink_delay_cell sg13g2_dlygate4sd1_1

# Leaf trim
# Leaves more than 0.45 ns ahead of their tree's latest sink get buffers of about 0.1 ns each, which
# leaves 0.15 ns of the 0.6 ns skew budget for routing.
set cts_skew_goal 0.45
set cts_trim_step 0.1
set cts_trim_buffer sg13g2_buf_2

# SRAM clock pins are scheduled this far ahead of the registers, inside the skew budget
set cts_sram_advance 0.3

# SRAM pins and late leaves move to taps of their tree within these reaches. A leaf is late once
# its latest sink is 0.1 ns after the tree's 95th percentile.
set cts_tap_reach 400.0
set cts_late_reach 700.0
set cts_late_margin 0.1

# Trunks on Metal4 and Metal5 at double width and spacing
set cts_trunk_layers Metal4:Metal5
set cts_rule_width 0.40
set cts_rule_spacing 0.42

# Repair after the tree
# Global routing read the worst setup path 0.5 ns worse than placement parasitics did after the tree,
# so setup is repaired with that much margin.
set setup_margin 0.5
# Hold is repaired 0.05 ns past zero, for the detours that detailed routing adds to short paths.
set hold_margin 0.05
