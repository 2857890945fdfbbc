# Leaf buffer sizes for their loads
# The tree builder gives every leaf the one buffer it is told to use, sized for the fanout limit
# and not for the load. Each leaf that drives only register clock pins takes the smallest size
# whose sinks keep their slew under cts_leaf_slew and arrive no later than the latest register of
# their tree did, so the tree's insertion delay and the late end of its skew stay as built.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $build_dir/4_1_cts_tree_func.odb
read_corners slow
set ::clock_tree_built 1
read_mode_sdc func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_DIR)/clock.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc tree_root {net} {
    global cts_root_muxes
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[dict exists $cts_root_muxes [$inst getName]]} {
            return [$inst getName]
        }
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Register clock pins of a net, or an empty list if anything else hangs on it
proc register_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
            return {}
        }
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# Rising edges only, since the falling edge's arrival counts half a period
proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Leaves and the latest register of each tree
set leaves {}
set tree_latest {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cts_leaf_buffer} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pins [register_sinks $net]
    set root [tree_root $net]
    if {![llength $pins] || $root eq ""} continue
    lappend leaves [list $inst $root $pins]
    set latest [latest_arrival $pins]
    if {[dict exists $tree_latest $root]} {
        set latest [expr {max($latest, [dict get $tree_latest $root])}]
    }
    dict set tree_latest $root $latest
}
dict for {root latest} $tree_latest {
    puts [format "leaf sizes: tree %s, latest register %.3f ns" $root $latest]
}

# Smallest size that keeps slew and the latest arrival
set sized {}
set refused {}
foreach leaf $leaves {
    lassign $leaf inst root pins
    set chosen $cts_leaf_buffer
    foreach size $cts_leaf_sizes {
        replace_cell [$inst getName] $size
        set slew [worst_slew $pins]
        set late [expr {[latest_arrival $pins] - [dict get $tree_latest $root]}]
        if {$slew <= $cts_leaf_slew && $late <= 0.0} {
            set chosen $size
            break
        }
        dict incr refused "$size [expr {$slew > $cts_leaf_slew ? {slew} : {arrival}}]"
    }
    if {$chosen eq $cts_leaf_buffer} {
        replace_cell [$inst getName] $cts_leaf_buffer
    }
    dict incr sized $chosen
}
dict for {size count} $sized {
    puts "leaf sizes: $count of [llength $leaves] leaves take $size"
}
dict for {reason count} $refused {
    puts "leaf sizes: $count leaves refused [lindex $reason 0] for [lindex $reason 1]"
}

# test_clk port buffer
# Port buffering at placement gave test_clk a buf_1, which drives the root muxes' test inputs at a
# slow slew. In shift mode every tree starts behind it, and the first full pass read 2.926 ns of
# insertion at sign-off against 2.813 ns in the functional mode. It takes the root buffer's size
# before the shift balance, which counts from the core tree and so is not changed by it.
foreach iterm [[[$block findBTerm test_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    puts "test_clk port buffer [$inst getName]: [[$inst getMaster] getName] to $cts_root_buffer"
    replace_cell [$inst getName] $cts_root_buffer
}

foreach clock {clk_core clk_half clk_quarter clk_reg} {
    puts [format "mean arrival %s %.3f ns" $clock [mean_clock_arrival $clock]]
}

global_connect
write_db $build_dir/4_1_cts_tree_func.odb
