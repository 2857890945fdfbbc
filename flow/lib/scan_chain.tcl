# Scan chains by location
# Sourced by the repair stage on the globally placed design, ahead of port buffering, so that
# repair_design buffers the chain nets like any other.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock tree of a flop
# Walks back from a clock pin through buffers and clock gates to a root mux named in scan_roots.
proc scan_tree {inst} {
    global scan_roots
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        foreach {root tree} $scan_roots {
            if {[$cell getName] eq $root} {
                return $tree
            }
        }
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order
# Flops are taken in horizontal bands from south to north, west to east in even bands and back in
# odd ones, so that neighbours in a chain are neighbours on the die.
proc scan_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc scan_q_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Flops by tree
set trees {}
set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set tree [scan_tree $inst]
    if {$tree eq ""} {
        lappend unplaced [$inst getName]
        continue
    }
    dict lappend trees $tree $inst
}
if {[llength $unplaced] > 0} {
    error "scan flops on no known clock tree: [lrange $unplaced 0 9]"
}
set band [expr {round($scan_band_um * $dbu)}]
set total 0
foreach tree [dict keys $trees] {
    dict set trees $tree [scan_order [dict get $trees $tree] $band]
    set count [llength [dict get $trees $tree]]
    incr total $count
    puts "scan: $tree tree $count flops"
}

# Chains
# Every chain but the last takes an equal share of the core tree. The last takes the small trees
# and the rest of the core tree, one segment a tree.
set length [expr {int(ceil(double($total) / $scan_chain_count))}]
set core [dict get $trees $scan_main_tree]
set chains {}
for {set index 0} {$index < $scan_chain_count - 1} {incr index} {
    set first [expr {$index * $length}]
    lappend chains [list [list $scan_main_tree [lrange $core $first [expr {$first + $length - 1}]]]]
}
set last_chain {}
foreach tree $scan_small_trees {
    if {[dict exists $trees $tree]} {
        lappend last_chain [list $tree [dict get $trees $tree]]
    }
}
lappend last_chain [list $scan_main_tree [lrange $core [expr {($scan_chain_count - 1) * $length}] end]]
lappend chains $last_chain
foreach tree [dict keys $trees] {
    if {$tree ne $scan_main_tree && $tree ni $scan_small_trees} {
        error "scan: tree $tree has no chain"
    }
}

# A synchronizer's first stage must not end a segment, because the lockup latch or scan_out that
# follows would then be a second load on it, so the last two flops swap.
proc scan_last_fixed {segment} {
    global scan_sync_first
    set flops [lindex $segment 1]
    foreach pattern $scan_sync_first {
        if {[string match $pattern [[lindex $flops end] getName]]} {
            set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
            break
        }
    }
    return [list [lindex $segment 0] $flops]
}

# Stitching
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set lockups 0
set report {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set segments [lindex $chains $index]
    set segments [lmap segment $segments {scan_last_fixed $segment}]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }

    set previous ""
    set count 0
    set names {}
    foreach segment $segments {
        lassign $segment tree flops
        # The lockup latch holds the last bit of one tree for half a cycle, against the skew
        # between the trees in shift mode.
        if {$previous ne ""} {
            set name "scan_lockup_${index}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [scan_center $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "${name}_reset_b"]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lappend names $name
            incr lockups
        }
        foreach flop $flops {
            set scan_input [$flop findITerm SCD]
            $scan_input disconnect
            $scan_input connect $net
            set net [scan_q_net $flop]
            set previous $flop
            incr count
        }
        lappend names "$tree:[llength $flops]"
    }

    # scan_out takes the last flop's output in place of its tie
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {[llength [$old getITerms]] == 1 && [string match sg13g2_tie* [[$cell getMaster] getName]]} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $out_port connect $net
    puts "scan: chain $index $count flops, [join $names { }], ends at [$previous getName]"
}
puts "scan: $scan_chain_count chains, $total flops, $lockups lockup latches"
