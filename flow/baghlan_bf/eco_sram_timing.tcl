# Timing of the release 1.4 SRAM ECO on sign-off's parasitics, one mode and one corner a session
source [file join [file dirname [info script]] .. lib open.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(ECO_IN)
read_corners $corner
# The parasitics come first, as in sign-off, because the SDC places each port budget at the
# register nearest the mean clock arrival, and that register is chosen when the SDC is read.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_mode_sdc $mode
source $::env(FLOW_DIR)/eco.tcl
set_dont_use $dont_use_cells

set label "sram $mode $corner"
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

# Paths into and out of the SRAMs, whose nets the ECO routed again
set macro_pins [get_pins */u_macro/*]
report_checks -path_delay max -through $macro_pins -format summary -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -through $macro_pins -format summary -group_path_count 5 -endpoint_path_count 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag [string map {typical typ} $mode$corner]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set edited 0
proc start_edits {} {
    global edited signal_layers clock_layers
    if {$edited} return
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    global_route -start_incremental
    set edited 1
}

# Slew and capacitance
# The diodes' wires lengthen the SRAM input nets, and a few weak drivers then pass the pins' slew
# limit. In the first round, in the functional mode at the slow corner, an SRAM input over the
# margined limit gets a buffer at its pin, and so does an SRAM output over its margined
# capacitance, as in the ECO rounds. No start cell is resized, so none moves.
# The kit's SRAM views allow 0.5952 ns at their inputs.
set eco_macro_slew_limit 0.5952
if {$::env(ELECTRICAL) && $mode eq "func" && $corner eq "slow"} {
    set scene [lindex [sta::scenes] 0]
    set slew_limit [expr {$eco_macro_slew_limit * (1 - $eco_slew_margin / 100.0)}]
    set cap_limit [expr {$eco_macro_cap_limit * (1 - $eco_cap_margin / 100.0)}]
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isInputSignal]} {
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew <= $slew_limit} continue
                set text [format "%.3f ns of slew" $slew]
            } elseif {[$iterm isOutputSignal]} {
                set cap [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
                if {$cap <= $cap_limit} continue
                set text [format "%.1f fF" [expr {$cap * 1e3}]]
            } else {
                continue
            }
            start_edits
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $eco_macro_buffer -net [$net getName] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name sram_pin_buffer_$buffered -net_name sram_pin_net_$buffered
            puts "[get_full_name $pin]: $text, buffered at its pin"
            incr buffered
        }
    }
    puts "$label: $buffered SRAM nets buffered at their pins"
}

# Hold repair below the floor
# Release 1.3 signed off at +0.023 ns of hold; the floor keeps the rewired nets off zero.
set eco_sram_hold_floor 0.012
# The second round, on the first round's extraction, mends hold. The endpoints are read before
# the first edit, since a new cell leaves the timer's path ends stale.
# A pin's setup slack starts another search, so it is read only once every path end is.
set misses {}
if {$::env(HOLD)} {
    foreach end [find_timing_paths -path_delay min -slack_max $eco_sram_hold_floor -group_path_count 1000 -endpoint_path_count 1] {
        lappend misses [list [get_property $end endpoint] [get_property $end slack]]
    }
}
set mended 0
foreach miss $misses {
    lassign $miss pin slack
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
    start_edits
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
        -buffer_name sram_hold_${tag}_$mended -net_name sram_hold_net_${tag}_$mended
    incr mended
}

# New and resized cells take free sites, every other start cell locked
# insert_buffer puts a new cell in the hierarchy of the pin it drives, so its name carries that
# instance's path.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    figures after
}
if {$edited} {
    global_route -end_incremental
}
set added 0
foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "$label: $added cells added, [expr {[llength $changed] - $added}] resized"
if {$edited} {
    puts "$label: fill removed, route again"
}
write_db $::env(ECO_OUT)
