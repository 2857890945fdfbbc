# Setup and slew on sign-off's slow-corner parasitics, ahead of the closing stage's hold rounds
# The ECO rounds met both on the nominal extraction, and sign-off's maximum RC missed them. Two
# edits serve, and repair_timing and repair_design were not used here: on this database the
# first could not close the miss and the second stopped with RSZ-0074 after the first's pin swap.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
read_corners slow
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_mode_sdc func
source $::env(FLOW_DIR)/eco.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc report_text {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

puts "setup before"
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators

# Delay cells on setup misses
# Hold repair at global route, in a session with the fast corner alone, put a delay cell on a
# register output that feeds an SRAM address and a gridder path at once. Such a cell comes out,
# and the hold rounds that follow give each endpoint that then misses a cell of its own.
set delay_cells {}
set text [report_text {report_checks -path_delay max -slack_max $eco_setup_margin -group_path_count 200 \
    -endpoint_path_count 1 -format full}]
foreach line [split $text "\n"] {
    if {[regexp {^\s+\S+\s+\S+\s+[v^]\s+(\S+)/X \((sg13g2_dlygate\S+)\)} $line -> inst cell]} {
        if {$inst ni $delay_cells} {
            lappend delay_cells $inst
            puts "setup miss through $inst ($cell): removed"
        }
    }
}

# Slew misses
# A weak driver on a long net, such as u_column_pass/_197_ (nand4_1) on 380 um, gets a buffer
# beside it that drives the wire.
set slew_nets {}
set text [report_text {report_check_types -max_slew -violators}]
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$net ni $slew_nets} {
            lappend slew_nets $net
        }
    }
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The nets on both sides of each delay cell, one of which remove_buffers keeps
set joined {}
foreach name $delay_cells {
    set inst [$block findInst $name]
    foreach pin {A X} {
        lappend joined [[[$inst findITerm $pin] getNet] getName]
    }
}

remove_fillers
global_route -start_incremental
if {[llength $delay_cells]} {
    remove_buffers {*}$delay_cells
}
set buffered 0
set dbu [$block getDbUnitsPerMicron]
foreach name $slew_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "$name: slew miss, no driver found, left"
        continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $eco_macro_buffer -net $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_setup_slew_$buffered -net_name eco_setup_slew_$buffered
    puts "$name: slew miss, buffered beside its driver [[$driver getInst] getName]"
    incr buffered
}

# Only new cells move, and the touched nets are routed again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
# The net that a removed delay cell leaves has no new cell to list it.
foreach name $joined {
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
global_route -end_incremental
check_placement -verbose
puts "setup: [llength $delay_cells] delay cells removed, $buffered slew nets buffered, $changed cells new or moved, [dict size $touched] nets to route"
write_db $::env(ECO_OUT)
