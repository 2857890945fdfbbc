# Hold, setup and electrical ECO on the routed database, one mode a session
# With the slow and the fast corner loaded together a hold buffer never costs setup at the slow
# corner. A session can also repair slew and capacitance, or setup, on the extracted wires. Touched nets lose their wires and get new guides, and the route stage that
# follows routes only those.
source [file join [file dirname [info script]] open.tcl]

set mode $::env(MODE)
set corners $::env(CORNERS)
read_db $::env(ECO_IN)
read_corners $corners
set ::clock_tree_built 1
read_mode_sdc $mode
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/eco.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics of the routed database before this round. Nets that an earlier session of the round
# split or added have none, and count as unloaded wires, so a second round follows on the
# extracted result.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set label "eco $mode [join $corners +]"
set report $::env(ECO_REPORT)
proc figures {when} {
    global label report
    puts "$label $when"
    report_worst_slack -min -digits 3
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set channel [open $report a]
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
    foreach path [lrange $paths 0 19] {
        puts $channel [format "%8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $channel
}
set channel [open $report w]
puts $channel "$label, worst twenty setup endpoints before"
close $channel
figures before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
# With two corners loaded a divided clock's fast view takes the slow latency up to its divider,
# which makes hold between clk_core and the divided clocks look 0.5 ns worse than it is in one
# direction and better in the other. Such a session leaves those paths to the session with one
# corner, by a hold exception that only this repair session reads.
if {!$::env(ECO_CROSSINGS)} {
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_half clk_quarter}]
    set_false_path -hold -from [get_clocks {clk_half clk_quarter}] -to [get_clocks clk_core]
}
repair_timing -hold -hold_margin $eco_hold_margin

# Last misses
# repair_timing can leave a few endpoints within the margin (RSZ-0064). Each still below zero gets
# a delay cell at its pin, where its setup slack allows.
for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set mended 0
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $eco_delay_setup} {
            puts [format "%s: hold %.3f ns, setup %s ns, left" [get_full_name $pin] [get_property $end slack] $setup]
            continue
        }
        insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
            -buffer_name eco_hold_delay_${round}_$mended -net_name eco_hold_delay_${round}_$mended
        incr mended
    }
    puts "$label: last misses round $round, [llength $ends] endpoints, $mended delay cells"
    if {!$mended} break
}

# Slew, capacitance and fanout, after the hold buffers, which can drive long wires to SRAM pins
if {$::env(ELECTRICAL)} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

    # Macro outputs
    # repair_design counts a capacitance miss on a net that an SRAM output drives but adds no
    # buffer there. Such a net gets a buffer at the pin, which the legalizer moves to the nearest
    # row outside the halo, and the buffer then drives the wire.
    set scene [lindex [sta::scenes] 0]
    set tag [file rootname [file tail $::env(ECO_OUT)]]
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set cap [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
            if {$cap <= $eco_macro_cap_limit * (1 - $eco_cap_margin / 100.0)} continue
            lassign [$iterm getAvgXY] found x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $eco_macro_buffer -net [[$iterm getNet] getName] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_macro_out_${tag}_$buffered -net_name eco_macro_out_${tag}_$buffered
            puts [format "%s: %.1f fF, buffered at its pin" [get_full_name $pin] [expr {$cap * 1e3}]]
            incr buffered
        }
    }
    puts "$label: $buffered macro outputs buffered"
}

# Only new and resized cells move: a routed cell that moved would leave its wires open.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Touched nets
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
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
puts "$label: $changed cells new, resized or moved, [dict size $touched] nets to route"
global_route -end_incremental
check_placement -verbose

set channel [open $report a]
puts $channel "\n$label, worst twenty setup endpoints after, new nets without parasitics"
close $channel
figures after
global_connect
write_db $::env(ECO_OUT)
