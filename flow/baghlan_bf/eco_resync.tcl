# Release 1.1 ECO on the release 1.0 database: the restart of a running resynchronization
# Twelve gates join u_clock_reset and six register inputs move to them. With early, a pulse while
# the count is 1 to 3, before the divider load, the new logic is
#   restart   = phase_changes | early
#   count D   = restart ? 1 : resync_count_next
#   release D = restart ? reset_quiet_n & datapath_reset_register_n & ~early
#                       : old release D & ~(resync_count == 1 & ~datapath_reset_register_n)
#   ports_open takes no update in a restart, and resync_event D = restart
# which is the patched clock_reset for every state. The clk_core tree also loses the delay buffers
# that drive nothing. No start cell moves, and the new cells take free sites beside their logic.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The database keeps a bus bit's brackets escaped
proc find_net {name} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    return $inst
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# The incremental global router follows every edit from here on
remove_fillers
global_route -start_incremental

# Dead clock delay buffers
# Three buf_16 delay buffers of the clk_core tree lost their loads when the tree stage moved the
# SRAM clock pins they drove to other taps. Each goes, and so does every delay buffer ahead of it
# that then drives nothing.
set dead_buffers {
    delaybuf_11_clk_core
    delaybuf_42_clk_core
    u_image_bank0/delaybuf_22_clk_core
}
set removed {}
set unloaded {}
while {[llength $dead_buffers]} {
    set dead_buffers [lassign $dead_buffers name]
    set inst [find_inst $name]
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        error "$name still drives [expr {[llength [$output getITerms]] - 1}] pins"
    }
    set input [[$inst findITerm A] getNet]
    lappend unloaded [$input getName]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    lappend removed $name
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {[llength [$input getITerms]] == 1 && [string match *delaybuf_*_clk_core $driver]} {
        lappend dead_buffers $driver
    }
}
puts "clock delay buffers removed: [llength $removed]"
puts "  [join $removed "\n  "]"

# Restart logic
set prefix u_clock_reset
set gates {
    eco_early_gate     sg13g2_nand3_1  {A sync_sampled B _015_ C _028_ Y eco_early_n}
    eco_restart_gate   sg13g2_nor2b_1  {A phase_changes B_N eco_early_n Y eco_restart_n}
    eco_count_next0    sg13g2_nand2b_1 {A_N resync_count_next[0] B eco_restart_n Y eco_count_next_0}
    eco_count_next1    sg13g2_and2_1   {A resync_count_next[1] B eco_restart_n X eco_count_next_1}
    eco_count_next2    sg13g2_and2_1   {A resync_count_next[2] B eco_restart_n X eco_count_next_2}
    eco_count_next3    sg13g2_and2_1   {A resync_count_next[3] B eco_restart_n X eco_count_next_3}
    eco_rehold_gate    sg13g2_nand4_1  {A _015_ B _026_ C resync_count[0] D _052_ Y eco_rehold_n}
    eco_run_release    sg13g2_and2_1   {A _000_ B eco_rehold_n X eco_release_run}
    eco_restart_release sg13g2_and3_1  {A reset_quiet_n B datapath_reset_register_n C eco_early_n X eco_release_restart}
    eco_release_mux    sg13g2_mux2_1   {A0 eco_release_restart A1 eco_release_run S eco_restart_n X eco_datapath_release}
    eco_ports_gate     sg13g2_nand2b_1 {A_N _048_ B eco_restart_n Y eco_ports_hold_n}
    eco_restart_event  sg13g2_inv_1    {A eco_restart_n Y eco_restart}
}

# Register inputs and the port register's update gate that take the new nets
set rewired {
    resync_count[0]$_DFF_PN0_     D eco_count_next_0
    resync_count[1]$_DFF_PN0_     D eco_count_next_1
    resync_count[2]$_DFF_PN0_     D eco_count_next_2
    resync_count[3]$_DFF_PN0_     D eco_count_next_3
    datapath_reset_register_n$_DFF_P_ D eco_datapath_release
    resync_event$_DFF_PN0_          D eco_restart
    _104_                           A eco_ports_hold_n
}

set db [ord::get_db]
set added {}
foreach {name master pins} $gates {
    foreach {pin net} $pins {
        if {[string match eco_* $net] && [$block findNet $prefix/$net] eq "NULL"} {
            odb::dbNet_create $block $prefix/$net
        }
    }
}
foreach {name master pins} $gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix/$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $prefix/$net]
    }
    lappend added $inst
}
foreach {name pin net} $rewired {
    set iterm [[find_inst $prefix/$name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $prefix/$net]
    puts "$prefix/$name/$pin: [$old getName] -> $prefix/$net"
}
global_connect

# Placement
# Each new gate starts at the mean of the pins it joins and the legalizer takes it to the nearest
# free sites, with every start cell locked in place.
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[lsearch -exact $added [$other getInst]] >= 0} continue
            lassign [[$other getInst] getLocation] ox oy
            incr x $ox
            incr y $oy
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "%-36s %-16s at %8.2f %8.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# No start cell may have moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        puts "moved: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved"
}

# Touched nets
# Every net that gained or lost a pin loses its wires and is routed again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $unloaded {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route"
global_route -end_incremental
check_placement -verbose

global_connect
write_db $::env(ECO_OUT)
