# Setup and SRAM pin slew of the release 2.2 ECO, on sign-off's slow-corner parasitics
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
read_corners slow
# The parasitics come first, as in sign-off, because the SDC places each port budget at the
# register nearest the mean clock arrival, and that register is chosen when the SDC is read.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_mode_sdc func
source $::env(FLOW_DIR)/eco.tcl
set_dont_use $dont_use_cells

proc figures {when} {
    puts "sram electrical $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
figures before

# Paths into and out of the SRAMs, whose nets the ECO routed again
set macro_pins [get_pins */u_macro/*]
report_checks -path_delay max -through $macro_pins -format summary -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -through $macro_pins -format summary -group_path_count 5 -endpoint_path_count 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow drivers on setup misses
# The router moves neighbors of the rerouted nets, and on the first trial the gridder's nets under
# u_grid_buffer0 gained 2 to 7 fF each. Paths through u_gridder/_14810_ (a21oi_1, 375 um of wire,
# 1.4 ns of slew) went from +0.069 to -0.064 ns. On a path below the setup margin, a driver whose
# output slew passes setup_slew_bar gets a buffer beside it that drives the wire. The path ends
# are read before the first edit, since a new cell leaves them stale.
set setup_slew_bar 1.0
set setup_nets {}
foreach end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $setup_slew_bar} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $setup_nets $net]} {
            dict set setup_nets $net [format "%s, %.3f ns of slew on a path at %.3f ns" \
                [get_full_name $pin] $slew [get_property $end slack]]
        }
    }
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Pin buffers
# The diodes' wires lengthen the SRAM input nets, and a few weak drivers then pass the pins' slew
# limit. An SRAM input over the margined limit gets a buffer at its pin, and so does an SRAM output
# over its margined capacitance, as in the ECO rounds. No start cell is resized, so none moves.
# The kit's SRAM views allow 0.5952 ns at their inputs.
set eco_macro_slew_limit 0.5952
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
        if {!$buffered} {
            set_routing_layers -signal $signal_layers -clock $clock_layers
            remove_fillers
            global_route -start_incremental
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $eco_macro_buffer -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_pin_buffer_$buffered -net_name sram_pin_net_$buffered
        puts "[get_full_name $pin]: $text, buffered at its pin"
        incr buffered
    }
}
puts "sram electrical: $buffered SRAM nets buffered at their pins"

dict for {name text} $setup_nets {
    if {!$buffered} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        remove_fillers
        global_route -start_incremental
    }
    set driver [[$block findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $eco_macro_buffer -net $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_setup_buffer_$buffered -net_name sram_setup_net_$buffered
    puts "$text, buffered beside its driver"
    incr buffered
}
puts "sram electrical: [dict size $setup_nets] nets on setup misses buffered beside their drivers"

# New cells take free sites, every other start cell locked
# insert_buffer puts a new cell in the hierarchy of the pin it drives, so its name carries that
# instance's path.
if {$buffered} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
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
    global_route -end_incremental
    puts "sram electrical: $buffered cells added, fill removed, route again"
}
write_db $::env(ECO_OUT)
