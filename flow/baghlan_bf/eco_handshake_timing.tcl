# Timing of the release 1.3 handshake ECO on sign-off's parasitics, one mode and one corner a session
# The new registers and gates add loads to a clk_reg and a clk_core leaf and to the scan chains.
# Any endpoint below the hold floor gets a delay cell at its pin where its setup slack allows.
source [file join [file dirname [info script]] .. lib open.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(ECO_IN)
read_corners $corner
# The parasitics come first, as in sign-off, because the SDC places each port budget at the
# register nearest the mean clock arrival, and that register is chosen when the SDC is read.
# Read after the SDC, the first attempts timed scan_in[7] against another register and missed a
# shift-mode hold that sign-off found.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_mode_sdc $mode
source $::env(FLOW_DIR)/eco.tcl
set_dont_use $dont_use_cells

set label "handshake $mode $corner"
proc figures {when} {
    global label
    puts "$label $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
figures before
report_checks -path_delay max -format summary -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -format summary -group_path_count 5 -endpoint_path_count 1

# Paths through the new cells
set new_pins [get_pins -quiet {u_register_port/eco_*/* u_control_registers/echo_*/* u_control_registers/request_dropped*/* u_control_registers/eco_*/*}]
report_checks -path_delay max -through $new_pins -format summary -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -through $new_pins -format summary -group_path_count 5 -endpoint_path_count 1

# Hold repair below the floor
# Release 1.2 signed off at +0.023 ns of hold; the floor keeps the ECO's own cells off zero.
set eco_handshake_hold_floor 0.012
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set tag [string map {typical typ} $mode$corner]
set ends [find_timing_paths -path_delay min -slack_max $eco_handshake_hold_floor -group_path_count 1000 -endpoint_path_count 1]
set mended 0
if {[llength $ends]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    global_route -start_incremental
}
foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {[get_property $pin is_port]} {
        puts [format "%s: hold %.3f ns at a port, left" [get_full_name $pin] $slack]
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $eco_delay_setup} {
        puts [format "%s: hold %.3f ns, setup %s ns, left" [get_full_name $pin] $slack $setup]
        continue
    }
    puts [format "%s: hold %.3f ns, delay cell" [get_full_name $pin] $slack]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
        -buffer_name handshake_hold_${tag}_$mended -net_name handshake_hold_net_${tag}_$mended
    incr mended
}

# New cells take free sites, every start cell locked
# insert_buffer puts a new cell in the hierarchy of the pin it drives, so its name carries that
# instance's path.
if {$mended} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match *handshake_hold_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {![string match *handshake_hold_${tag}_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    figures after
}
if {[llength $ends]} {
    global_route -end_incremental
}
puts "$label: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
if {[llength $ends]} {
    puts "$label: fill removed, route again"
}
write_db $::env(ECO_OUT)
