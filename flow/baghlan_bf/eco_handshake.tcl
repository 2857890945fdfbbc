# Release 1.3 ECO on the release 1.2 database: the register handshake across a reset of one side
# The gates and registers below are the patched register_port and control_registers:
#   held access       RESET_B of the 45 address, write and write data registers tied high
#   done echo         done_seen, the port's synchronizer output, buffered to the core
#   echo synchronizer two registers on clk_core, reset high
#   echo_held         register on clk_core, reset high, D = echo_seen
#   request_live      request_seen & ~echo_seen & ~echo_held, on the net that request_seen drove
#   request_dropped   register, D = reply_dropped = table_wait & ~(request_live & ~request_dropped)
#   access_done D     old D & ~reply_dropped
# Registers that reset high are stored inverted, as Yosys maps them. The four registers are scan
# flops, stitched into the chain behind the request synchronizer. No start cell moves, and the new
# cells take free sites beside their anchors.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The database keeps a bus bit's brackets escaped. A new net never takes a new cell's name, since
# the SPEF's name map holds nets and instances together and sign-off's reader then loses the net.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "[$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# The incremental global router follows every edit from here on
remove_fillers
global_route -start_incremental

# Anchors
set done_sync [find_inst {u_register_port/u_done_sync/data_out$_DFF_PN1_}]
set request_sync [find_inst {u_control_registers/u_request_sync/data_out$_DFF_PN0_}]
set done_register [find_inst {u_control_registers/access_done$_DFFE_PN0P_}]
set wait_register [find_inst {u_control_registers/table_wait$_DFFE_PN0P_}]
foreach inst [list $done_sync $request_sync $done_register $wait_register] {
    puts "anchor [$inst getName] [[$inst getMaster] getName]"
}

set added {}
set anchor_of {}
proc add_cell {name master anchor pins} {
    global db block added anchor_of
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    dict set anchor_of $name $anchor
    return $inst
}

# Held access
# Each group of registers, in order across the die, takes a tie cell placed at the group's middle.
set held {}
foreach inst [$block getInsts] {
    if {![string match {u_register_port/access_write*} [$inst getName]] &&
        ![string match {u_register_port/access_address*} [$inst getName]]} continue
    if {[$inst findITerm RESET_B] eq "NULL"} continue
    lappend held [list [lindex [$inst getLocation] 0] $inst]
}
if {[llength $held] != 45} {
    error "[llength $held] held access registers with a reset, 45 expected"
}
set held [lsort -integer -index 0 $held]
set reset_nets {}
for {set group 0} {$group < 3} {incr group} {
    set members [lrange $held [expr {$group * 15}] [expr {$group * 15 + 14}]]
    set middle [lindex [lindex $members 7] 1]
    set tie_net [new_net u_register_port/eco_held_reset_high_$group]
    add_cell u_register_port/eco_held_reset_tie_$group sg13g2_tiehi $middle [list L_HI $tie_net]
    foreach member $members {
        set inst [lindex $member 1]
        dict set reset_nets [[pin_net $inst RESET_B] getName] [pin_net $inst RESET_B]
        move_pin $inst RESET_B $tie_net
    }
}

# Scan insertion behind an anchor register: the chain runs from the anchor's output through the
# new registers to the scan input that the anchor fed. The anchors are last stages of
# synchronizers, so no first stage gains a load.
proc stitch_after {anchor registers} {
    set scan_out [pin_net $anchor Q]
    set next {}
    foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "[$anchor getName] feeds [llength $next] scan inputs, 1 expected"
    }
    set scan_in $scan_out
    foreach inst $registers {
        [$inst findITerm SCE] connect [spare_net SCE $anchor]
        [$inst findITerm SCD] connect $scan_in
        set scan_in [pin_net $inst Q]
    }
    move_pin [lindex $next 0] SCD $scan_in
}

# Done echo
# The synchronizer's last stage holds done_seen inverted, as the core's echo synchronizer stores
# its stages, and a buffer beside it drives the 270 um to the core.
set done_seen_n [pin_net $done_sync Q]
set echo_n [new_net u_register_port/access_done_echo_n]
add_cell u_register_port/eco_done_echo_buffer sg13g2_buf_4 $done_sync [list A $done_seen_n X $echo_n]

# Clock, reset and scan enable of a new register in u_control_registers
# Each comes from the nearest net of that pin among the unit's registers that has the anchor's
# root and drives fewer than eight pins, the sign-off fanout limit. The anchor's own nets are full:
# the first routed attempt put all four registers on them and its leaf buffer drove 12 clock pins.
# The root matters for the reset: the read data registers have no reset and tie RESET_B high.
set fanout_limit 8
set added_loads {}
# Root of a net through buffers: a port, or the first cell that is no buffer
proc net_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc spare_net {pin anchor} {
    global fanout_limit added_loads
    lassign [$anchor getLocation] ax ay
    set root [net_root [pin_net $anchor $pin]]
    if {$root eq ""} {
        error "[$anchor getName]/$pin has no root"
    }
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {u_control_registers/*} [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads 0
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || [net_root $net] ne $root} continue
        if {[dict exists $added_loads [$net getName]]} {
            incr loads [dict get $added_loads [$net getName]]
        }
        if {$loads >= $fanout_limit} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $ax) + abs($dy - $ay)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no $pin net in u_control_registers drives fewer than $fanout_limit pins"
    }
    dict incr added_loads [$best getName]
    return $best
}
proc core_register {name anchor d_net q_net} {
    set clock [spare_net CLK $anchor]
    set reset [spare_net RESET_B $anchor]
    set inst [add_cell $name sg13g2_sdfrbpq_1 $anchor [list CLK $clock RESET_B $reset D $d_net Q $q_net]]
    puts "$name: clock [$clock getName], reset [$reset getName]"
    return $inst
}

# Echo synchronizer on clk_core
# Its registers sit in u_control_registers itself: the database has no u_echo_sync level, and the
# timer does not find a new cell under a level that does not exist, so its pins took no parasitics.
set stage1_n [new_net u_control_registers/echo_sync_stage1_n]
set echo_seen_n [new_net u_control_registers/echo_sync_data_out_n]
set stage1 [core_register {u_control_registers/echo_sync_stage1$_DFF_PN1_} $request_sync $echo_n $stage1_n]
set stage2 [core_register {u_control_registers/echo_sync_data_out$_DFF_PN1_} $request_sync $stage1_n $echo_seen_n]
set echo_held_n [new_net u_control_registers/echo_held_n]
set echo_held [core_register {u_control_registers/echo_held$_DFF_PN1_} $request_sync $echo_seen_n $echo_held_n]

# Dropped request register, chained with the echo registers behind the request synchronizer
set request_live [pin_net $request_sync Q]
set dropped [new_net u_control_registers/request_dropped]
set reply_dropped [new_net u_control_registers/eco_reply_dropped]
set dropped_register [core_register {u_control_registers/request_dropped$_DFF_PN0_} $done_register $reply_dropped $dropped]
stitch_after $request_sync [list $stage1 $stage2 $echo_held $dropped_register]

# Live request
# The synchronizer's output net keeps its loads and now carries request_live. A scan input on it
# stays on the register's own output, so the chain passes no gate.
set request_seen [new_net u_control_registers/eco_request_seen]
move_pin $request_sync Q $request_seen
foreach iterm [$request_live getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        move_pin [$iterm getInst] SCD $request_seen
    }
}
add_cell u_control_registers/eco_request_live_gate sg13g2_and3_1 $request_sync [list \
    A $request_seen B $echo_seen_n C $echo_held_n X $request_live]

# Dropped request and the done level
set table_wait [pin_net $wait_register Q]
set done_next [pin_net $done_register D]
set reply_n [new_net u_control_registers/eco_table_reply_n]
set done_next_kept [new_net u_control_registers/eco_done_next]
add_cell u_control_registers/eco_table_reply_gate sg13g2_nand2b_1 $done_register [list \
    A_N $dropped B $request_live Y $reply_n]
add_cell u_control_registers/eco_reply_dropped_gate sg13g2_and2_1 $done_register [list \
    A $table_wait B $reply_n X $reply_dropped]
move_pin $done_register D $done_next_kept
add_cell u_control_registers/eco_done_next_gate sg13g2_nor2b_1 $done_register [list \
    A $reply_dropped B_N $done_next Y $done_next_kept]
global_connect

# Placement
# Each new cell starts on its anchor and the legalizer takes it to the nearest free sites, with
# every start cell locked in place.
foreach inst $added {
    lassign [[dict get $anchor_of [$inst getName]] getLocation] x y
    $inst setLocation $x $y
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
    puts [format "%-52s %-18s at %8.2f %8.2f um" [$inst getName] [[$inst getMaster] getName] \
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
set touched $reset_nets
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach inst [list $done_sync $request_sync $done_register] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $added] cells added, 0 removed, [dict size $touched] nets to route"
global_route -end_incremental
check_placement -verbose

global_connect
write_db $::env(ECO_OUT)
