# Hold on sign-off's parasitics, one mode and one corner a session
# The flow's ECO rounds repair hold on the nominal extraction, but sign-off's fast corner takes
# minimum RC, and the first full pass missed hold there by 0.007 ns on one SRAM address pin. Each
# endpoint below the hold floor gets a delay cell at its pin where its setup slack allows.
source [file join [file dirname [info script]] .. lib open.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(ECO_IN)
read_corners $corner
# The parasitics come before the SDC, as in sign-off, because each port budget counts from the
# register nearest the mean clock arrival, which is chosen when the SDC is read.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_mode_sdc $mode
source $::env(FLOW_DIR)/eco.tcl
set_dont_use $dont_use_cells

set label "timing $mode $corner"
proc figures {when} {
    global label
    puts "$label $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# Hold misses below the floor
# The floor leaves a few picoseconds for the routes that fill and the router move afterwards. The
# paths are read out before any report or change, since a later read of them crashed the timer.
set hold_floor 0.010
set misses {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}

figures before
report_checks -path_delay min -format summary -group_path_count 5 -endpoint_path_count 1

# Hold repair
set block [ord::get_db_block]
set tag [string map {typical typ} $mode$corner]
set mended 0
if {[llength $misses]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    global_route -start_incremental
}
foreach miss $misses {
    lassign $miss name slack
    if {[get_ports -quiet $name] ne ""} {
        puts [format "%s: hold %.3f ns at a port, left" $name $slack]
        continue
    }
    set setup [get_property [get_pins $name] slack_max]
    if {$setup eq "" || $setup < $eco_delay_setup} {
        puts [format "%s: hold %.3f ns, setup %s ns, left" $name $slack $setup]
        continue
    }
    puts [format "%s: hold %.3f ns, delay cell" $name $slack]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $name] \
        -buffer_name signoff_hold_${tag}_$mended -net_name signoff_hold_${tag}_$mended
    incr mended
}

# New cells take free sites, every other cell locked
# insert_buffer puts a new cell in the hierarchy of the pin it drives, so its name carries that
# instance's path.
if {$mended} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match *signoff_hold_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {![string match *signoff_hold_${tag}_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    figures after
}
if {[llength $misses]} {
    global_route -end_incremental
}
puts "$label: $mended delay cells added"
if {[llength $misses]} {
    puts "$label: fill removed, route again"
}
write_db $::env(ECO_OUT)
