# baghlan_bf124 paths, views and corners

set design baghlan_bf
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set macro_cells {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set macro_lefs {}
foreach cell $macro_cells {
    lappend macro_lefs $sram_dir/lef/$cell.lef
}

# Corners
# The SRAM views stop at -55 C and the cells at -40 C, so the fast corner pairs the two nearest.
set corner_names {slow typical fast}
set corner_cell_suffix {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set corner_macro_suffix {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

set corner_libs {}
foreach corner $corner_names {
    set libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cell_suffix $corner].lib]
    foreach cell $macro_cells {
        lappend libs $sram_dir/lib/${cell}_[dict get $corner_macro_suffix $corner].lib
    }
    dict set corner_libs $corner $libs
}

# Synthesis
set synth_period_ps 6944
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Scan
# The dividers stay out of the chains because their phase must survive a scan load.
set scan_excluded {u_clock_reset/half_level* u_clock_reset/quarter_level*}

# Eight chains are stitched by location after global placement. Each root mux starts one tree, and
# a chain that runs on into another tree passes through a lockup latch there.
set scan_chain_count 8
set scan_band_um 40.0
set scan_roots {
    u_clock_reset/u_core_mux/u_cell core
    u_clock_reset/u_half_mux/u_cell half
    u_clock_reset/u_quarter_mux/u_cell quarter
    u_clock_reset/u_reg_mux/u_cell reg
}
set scan_main_tree core
set scan_small_trees {reg half quarter}
set scan_lockup_cell sg13g2_dllrq_1
set scan_sync_first {*_sync/stage1*}

# Routing
# Signals stay at or below Metal5, which leaves TopMetal1 to the grid and TopMetal2 to the chip.
# Metal1 carries the rails and the cell pins, so routes start on Metal2.
set signal_layers Metal2-Metal5
# The global router keeps the clock trunks, the nets that drive no register, on Metal4 and Metal5,
# where the resistance is a quarter of Metal2's. Leaf nets follow the signal range.
set clock_layers Metal4-Metal5
set clock_wire_layer Metal4

# Placement
set place_density 0.60
# Electrical repair after placement keeps margins for the routed wires: the SRAM data inputs came
# out 13% over their slew limit and u_beam_table's outputs 28% over their load limit after routing.
set repair_slew_margin 20
set repair_cap_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
