# Timing repair after the tree, derivative
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $build_dir/4_1_cts_tree.odb
# Setup only, at the slow corner. Hold waits for global route, where each mode and corner has a
# session of its own. Both corners used to be loaded here, and a divided clock's latency up to its
# divider then mixed them: the removal checks of half_release_n and quarter_release_n read -0.49
# and -0.34 ns where each corner alone gives +0.52 ns or more, and hold repair put three delay
# cells on datapath_reset_n ahead of its distribution.
read_corners slow
set ::clock_tree_built 1
read_mode_sdc func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/clock.tcl
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $setup_margin

# The SRAM read registers sit FIRM at the row ends beside their macros, and repair_timing sizes
# them up in place. One that now reaches past the end of its row is left to the legalizer, since
# detailed_placement moves no FIRM cell and check_placement then fails.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box yMin] != [$row_box yMin] || [$box xMin] < [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        if {[$box xMax] > [$row_box xMax]} {
            $inst setPlacementStatus PLACED
            puts "past the end of [$row getName] after sizing, legalized: [$inst getName]"
        }
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Trunk rule
create_ndr -name clock_trunk -width [list $cts_trunk_layers $cts_rule_width] \
    -spacing [list $cts_trunk_layers $cts_rule_spacing]
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
puts "trunk nets with clock_trunk: $trunks"

global_connect
write_db $build_dir/4_1_cts.odb
