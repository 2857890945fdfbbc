# Clock tree synthesis
source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/3_3_place_detail.odb
# One corner only: with several in a session, a divided clock's latency up to its divider mixes
# the corners, and the divider branch below would be cut against the wrong arrivals.
read_corners slow
read_mode_sdc func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/clock.tcl
estimate_parasitics -placement

# Clock trees
# The tree is built without its own rules, since repair_timing stops with ODB-0445 on nets that
# carry one. The trunk rule is assigned once repair is done. Dummy loads are left out because the
# builder stops with CTS-0118 on the kit's inverter, which it can't find as a physical master.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -dont_use_dummy_load -repair_clock_nets

set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root drivers
set root_nets {}
# The builder starts each tree at the centre of its sinks and leaves the wire from the root mux to
# there, about a millimetre, to the mux itself. A root buffer beside each mux drives it instead.
foreach {root name} $cts_root_muxes {
    set inst [$block findInst $root]
    set net [[$inst findITerm X] getNet]
    set box [$inst getBBox]
    insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] \
        -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name ${name}_root_drive -net_name ${name}_root_clock
    # insert_buffer numbers the names it is given, so the new net is found from the mux
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[string match *${name}_root_drive* [[$iterm getInst] getName]]} {
            dict set root_nets $name [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
estimate_parasitics -placement

# Divider branch
set chain {}
set net [[[$block findInst [lindex $cts_divider_flops 0]] findITerm CLK] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    if {[string match delaybuf_* [$inst getName]]} {
        lappend chain [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
}
# The shared chain is cut for the later of the two divided clocks, and the earlier one then gets
# buffers at its root mux until it meets clk_core too.
set core_arrival [mean_clock_arrival clk_core]
set late {}
foreach clock {clk_half clk_quarter} {
    lappend late [expr {[mean_clock_arrival $clock] - $core_arrival}]
}
set cut [expr {min([llength $chain], max(0, round([tcl::mathfunc::max {*}$late] / $cts_delay_step)))}]
puts "divider chain: [llength $chain] buffers, divided clocks [format {%.3f %.3f} {*}$late] ns after clk_core, cutting $cut"
if {$cut > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$cut - 1}]]
    estimate_parasitics -placement
}
foreach {clock root} $cts_divided_roots {
    set added 0
    while {[mean_clock_arrival $clock] - [mean_clock_arrival clk_core] < -$cts_delay_step / 2 && $added < 40} {
        set pin [$block findInst $root]
        set net [[$pin findITerm X] getNet]
        set location [[$pin findITerm X] getAvgXY]
        insert_buffer -buffer_cell $cts_delay_buffer -net [$net getName] \
            -buffer_name ${clock}_root_delay_$added -net_name ${clock}_root_delay_$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "root delay %s: %d buffers, %.3f ns after clk_core" $clock $added \
        [expr {[mean_clock_arrival $clock] - [mean_clock_arrival clk_core]}]]
}
# Outlying sinks
# A register far from the rest of its tree is served by a long leaf wire and comes out late. It
# moves to the root driver's net and gets delay cells of its own up to the tree's mean arrival.
foreach {sink name clock} $cts_own_delay_sinks {
    set clock_pin [[$block findInst $sink] findITerm CLK]
    set pin [get_pins "[[$clock_pin getInst] getName]/CLK"]
    $clock_pin disconnect
    $clock_pin connect [dict get $root_nets $name]
    estimate_parasitics -placement
    set added 0
    while {[get_property $pin arrival_max_rise] < [mean_clock_arrival $clock] - $cts_delay_step && $added < 20} {
        insert_buffer -buffer_cell $cts_sink_delay_cell -load_pins $pin \
            -buffer_name ${name}_sink_delay_$added -net_name ${name}_sink_delay_$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "own delay %s: %d cells, %.3f ns against a mean of %.3f ns" $sink $added \
        [get_property $pin arrival_max_rise] [mean_clock_arrival $clock]]
}

# Tree repair helpers
# tree_root walks back to the root mux, or with through_gates 0 to the nearest clock gate, since a
# gated branch stops when its unit idles and nothing may move across one.
proc tree_root {net {through_gates 1}} {
    global cts_root_muxes
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[dict exists $cts_root_muxes [$inst getName]]} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] && !$through_gates} {
            return [$inst getName]
        }
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    return [$output getNet]
}

# Sink arrivals by the leaf that drives them
proc leaf_arrivals {} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {CLK GATE_N A_CLK B_CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            dict lappend leaves [[$driver getInst] getName] $arrival
        }
    }
    return $leaves
}

# Latest and 95th percentile arrival of each tree
proc tree_figures {leaves} {
    global block
    set trees {}
    set all {}
    dict for {leaf arrivals} $leaves {
        set root [tree_root [output_net [$block findInst $leaf]]]
        if {$root eq ""} continue
        dict set trees $leaf $root
        dict lappend all $root {*}$arrivals
    }
    set latest {}
    set upper {}
    dict for {root arrivals} $all {
        set sorted [lsort -real $arrivals]
        dict set latest $root [lindex $sorted end]
        dict set upper $root [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    }
    return [list $trees $latest $upper]
}

# Clock buffer outputs with room for more loads, by gate root
proc clock_taps {} {
    global block
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 6} continue
        set root [tree_root $net 0]
        if {$root eq ""} continue
        lassign [[$inst findITerm X] getAvgXY] found x y
        lappend taps [list $net $root [get_property [get_pins "[$inst getName]/X"] arrival_max_rise] $x $y]
    }
    return $taps
}

# Moves clock pins to the nearest tap of their gate root whose arrival lies in [low, high]
proc move_clock_pins {iterms taps low high reach label} {
    global block dbu
    set first [lindex $iterms 0]
    set root [tree_root [$first getNet] 0]
    lassign [$first getAvgXY] found pin_x pin_y
    set best ""
    set best_distance [expr {$reach * $dbu}]
    foreach tap $taps {
        lassign $tap net tap_root arrival x y
        if {$tap_root ne $root || $arrival < $low || $arrival > $high || $net eq [$first getNet]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "%s: no tap from %.3f to %.3f ns within %.0f um" $label $low $high $reach]
        return 0
    }
    set old [$first getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $best
    }
    # A buffer left without a load goes
    if {[llength [$old getITerms]] == 1 && [string match sg13g2_buf_* [[[[$old getFirstOutput] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[$old getFirstOutput] getInst]
        odb::dbNet_destroy $old
    }
    puts [format "%s: moved to %s, %.0f um away" $label [$best getName] [expr {$best_distance / double($dbu)}]]
    return 1
}

# Late leaves
# The builder's tree ignores the macro rows, so a branch point in one band can serve leaves in the
# other, and those come out late. A leaf whose latest sink is well after its tree's 95th
# percentile takes its input from an earlier tap nearby.
set leaves [leaf_arrivals]
lassign [tree_figures $leaves] trees latest upper
set taps [clock_taps]
set advanced 0
dict for {leaf root} $trees {
    set inst [$block findInst $leaf]
    if {[$inst findITerm A] eq "NULL"} continue
    set late [expr {[tcl::mathfunc::max {*}[dict get $leaves $leaf]] - [dict get $upper $root]}]
    if {$late < $cts_late_margin} continue
    set input [get_property [get_pins "$leaf/A"] arrival_max_rise]
    incr advanced [move_clock_pins [list [$inst findITerm A]] $taps [expr {$input - $late - 0.2}] \
        [expr {$input - 0.5 * $late}] $cts_late_reach "late leaf $leaf"]
}
puts "late leaves moved: $advanced"
estimate_parasitics -placement

# Leaf trim
# Each leaf buffer whose earliest sink is more than the skew goal ahead of its tree's latest sink
# gets delay buffers at its input.
for {set pass 0} {$pass < 3} {incr pass} {
    set leaves [leaf_arrivals]
    lassign [tree_figures $leaves] trees latest upper
    set trimmed 0
    dict for {leaf root} $trees {
        set early [expr {[dict get $latest $root] - [tcl::mathfunc::min {*}[dict get $leaves $leaf]]}]
        set inst [$block findInst $leaf]
        if {$early <= $cts_skew_goal || [$inst findITerm A] eq "NULL"} continue
        set count [expr {int(ceil(($early - $cts_skew_goal) / $cts_trim_step))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cts_trim_buffer -load_pins [get_pins "$leaf/A"] \
                -buffer_name leaf_trim_${pass}_$trimmed -net_name leaf_trim_${pass}_$trimmed
            incr trimmed
        }
    }
    puts "leaf trim pass $pass: $trimmed buffers"
    if {$trimmed == 0} break
    estimate_parasitics -placement
}

# Clock fanout
# The kit's fanout limit of 8 holds on clock nets too, and the builder left 16 loads on one root.
# Such a net's loads are taken in order along x, eight at a time, and each group gets a buffer of
# its own, so the driver keeps only the new buffers.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $iterm]
        }
    }
    if {[llength $loads] <= $cts_cluster_size} continue
    set name [$net getName]
    set ordered [lsort -integer -index 0 $loads]
    set groups 0
    for {set first 0} {$first < [llength $ordered]} {incr first $cts_cluster_size} {
        set pins {}
        foreach item [lrange $ordered $first [expr {$first + $cts_cluster_size - 1}]] {
            set iterm [lindex $item 1]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins \
            -buffer_name ${name}_split_$groups -net_name ${name}_split_$groups
        incr groups
    }
    puts "clock fanout: [llength $loads] loads on $name in $groups groups"
}
estimate_parasitics -placement

# Register sinks of each tree, by root mux: the divider flops, which check_clocks leaves out of
# every skew, and the SRAMs are not counted
proc register_arrivals {} {
    global block cts_divider_flops
    set trees {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getName] in $cts_divider_flops} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {CLK GATE_N} || [$iterm getNet] eq "NULL"} continue
            if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_max_rise]
            set root [tree_root [$iterm getNet]]
            if {$arrival eq "" || $root eq ""} continue
            dict lappend trees $root $arrival
        }
    }
    return $trees
}

# SRAM clocks early
# An SRAM's read takes 5.8 ns of the 6.9 ns period at the slow corner, so its clock pins move to a
# tap about cts_sram_advance ahead of their own arrival. No tap earlier than the skew goal before
# the tree's latest register is taken: the closing run's window reached 0.6 ns before the latest
# sink, and with buf_8 leaves a moved SRAM pin came out 0.638 ns ahead of the latest once routed. An
# SRAM that finds no tap within cts_tap_reach looks again within cts_late_reach, since one left on
# its own leaf can be the tree's latest sink.
set registers [register_arrivals]
set latest {}
dict for {root arrivals} $registers {
    dict set latest $root [tcl::mathfunc::max {*}$arrivals]
}
set taps [clock_taps]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend clock_pins $iterm
        }
    }
    if {![llength $clock_pins]} continue
    set first [lindex $clock_pins 0]
    set own [get_property [get_pins "[$inst getName]/[[$first getMTerm] getName]"] arrival_max_rise]
    set root [tree_root [$first getNet]]
    set floor [expr {[dict get $latest $root] - $cts_skew_goal}]
    set low [expr {max($own - $cts_sram_advance - 0.1, $floor)}]
    set high [expr {$own - 0.1}]
    if {$high < $low + 0.05} {
        puts [format "sram clock %s: %.3f ns, left in place" [$inst getName] $own]
        continue
    }
    if {![move_clock_pins $clock_pins $taps $low $high $cts_tap_reach "sram clock [$inst getName]"]} {
        move_clock_pins $clock_pins $taps $low $high $cts_late_reach "sram clock [$inst getName]"
    }
}
estimate_parasitics -placement

# Spread of each tree at the placement estimate: registers, and registers with the SRAMs
set sinks [register_arrivals]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        dict lappend sinks [tree_root [$iterm getNet]] $arrival
        puts [format "sram clock %s/%s at %.3f ns" [$inst getName] [[$iterm getMTerm] getName] $arrival]
    }
}
foreach {label figures} [list registers [register_arrivals] "all sinks" $sinks] {
    dict for {tree arrivals} $figures {
        set sorted [lsort -real $arrivals]
        puts [format "tree %s, %s: %d, %.3f to %.3f ns, spread %.3f ns" $tree $label [llength $sorted] \
            [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}

foreach clock {clk_core clk_half clk_quarter clk_reg} {
    puts [format "mean arrival %s %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Tree at the slow corner
read_mode_sdc func
estimate_parasitics -placement
report_clock_latency -digits 3 > $build_dir/4_1_cts_tree.rpt
report_clock_skew -digits 3 >> $build_dir/4_1_cts_tree.rpt

global_connect
write_db $build_dir/4_1_cts_tree_func.odb
