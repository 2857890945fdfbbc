# Hold on sign-off's parasitics
# The flow's ECO rounds repair hold on the nominal extraction, but sign-off's fast corner takes
# minimum RC, and the first full pass missed hold there by 0.007 ns on one SRAM address pin. The
# stage reads each mode and corner in a session of its own (ECO_MISSES_OUT), and a last session
# (ECO_MISSES_IN) gives each endpoint below the floor one delay cell for its worst miss over all of
# them. Mending in every session in turn gave three SRAM pins a second cell in shift mode: the
# first cell's nets have no parasitics until the next extraction, and the pins read 0.03 ns worse
# with it than without.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/eco.tcl

# The floor leaves a few picoseconds for the nets that fill and the router move afterwards, and the
# next round's extraction catches a larger move. Each session lists every endpoint up to
# hold_window, so that two rounds show how far the slack of an untouched endpoint moves with the
# route.
set hold_floor 0.010
set hold_window 0.050
set eco_delay_small 0.08
set eco_delay_large sg13g2_dlygate4sd3_1

if {[info exists ::env(ECO_MISSES_OUT)]} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_corners $corner
    # The parasitics come before the SDC, as in sign-off, because each port budget counts from the
    # register nearest the mean clock arrival, which is chosen when the SDC is read.
    read_spef $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_mode_sdc $mode

    # The paths are read out before any report, since a later read of them crashed the timer.
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_window -group_path_count 5000 \
            -endpoint_path_count 1] {
        lappend misses [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    puts "timing $mode $corner"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay min -format summary -group_path_count 5 -endpoint_path_count 1

    set output [open $::env(ECO_MISSES_OUT) w]
    foreach miss $misses {
        lassign $miss name slack
        set setup [expr {[get_ports -quiet $name] ne "" ? "port" : [get_property [get_pins $name] slack_max]}]
        if {$setup eq ""} {
            set setup none
        }
        puts $output [format "%s %.4f %s" $name $slack $setup]
        if {$slack < $hold_floor} {
            puts [format "%s: hold %.3f ns, setup %s ns" $name $slack $setup]
        }
    }
    close $output
    puts "timing $mode $corner: [llength $misses] endpoints below [format %.3f $hold_window] ns"
    exit
}

# Worst miss of each endpoint over every session
# A port is left to the chip's budget, and a pin whose setup slack in any session is short of
# eco_delay_setup keeps its miss, which sign-off then reports.
set worst {}
foreach file $::env(ECO_MISSES_IN) {
    set input [open $file]
    foreach line [split [string trim [read $input]] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "$file: unreadable line '$line'"
        }
        lassign $line name slack setup
        set session [file rootname [file tail $file]]
        if {[dict exists $worst $name]} {
            lassign [dict get $worst $name] worst_slack worst_setup worst_session
            if {$slack < $worst_slack} {
                set worst_slack $slack
                set worst_session $session
            }
            if {$setup in {port none} || ($worst_setup ni {port none} && $setup < $worst_setup)} {
                set worst_setup $setup
            }
            dict set worst $name [list $worst_slack $worst_setup $worst_session]
        } else {
            dict set worst $name [list $slack $setup $session]
        }
    }
    close $input
}

set block [ord::get_db_block]
set tag signoff_hold_r$::env(ECO_ROUND)
set mended 0
set left 0
set cells {}
set below 0
dict for {name figures} $worst {
    lassign $figures slack setup session
    if {$slack >= $hold_floor} continue
    incr below
    if {$setup in {port none} || $setup < $eco_delay_setup} {
        puts [format "%s: hold %.3f ns (%s), setup %s ns, left" $name $slack $session $setup]
        incr left
        continue
    }
    lappend cells $name
    puts [format "%s: hold %.3f ns (%s), setup %.3f ns, one delay cell" $name $slack $session $setup]
}

if {[llength $cells]} {
    read_corners slow
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    global_route -start_incremental
    # The SRAMs' hold time grows as the data slew sharpens: u_cal_table A_ADDR[4] needed 0.217 ns
    # behind its buf_1 and 0.309 ns behind a delay cell at the pin, which left it 0.029 ns worse
    # than without the cell. Where the pin's driver is a buffer that drives nothing else, the cell
    # goes ahead of that buffer, and the pin keeps its net and slew.
    foreach name $cells {
        set pin [get_pins $name]
        set load $pin
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne ""} {
            set driver_cell [get_cells -of_objects $driver]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[string match sg13g2_buf_* [get_property $driver_cell ref_name]] && [llength $loads] == 1} {
                set load [get_pins [get_full_name $driver_cell]/A]
            }
        }
        # A miss of more than eco_delay_small takes the larger cell. The setup mending ahead of
        # these rounds can take out a delay cell that served an SRAM pin, and that pin then
        # misses by up to its 0.8 ns hold time at the slow corner.
        set cell $eco_delay_cell
        lassign [dict get $worst $name] slack setup
        if {$hold_floor - $slack > $eco_delay_small && $setup >= 2 * $eco_delay_setup} {
            set cell $eco_delay_large
        }
        insert_buffer -buffer_cell $cell -load_pins $load \
            -buffer_name ${tag}_$mended -net_name ${tag}_$mended
        puts "$name: $cell ${tag}_$mended at [get_full_name $load]"
        incr mended
    }

    # New cells take free sites, every other cell locked
    # insert_buffer puts a new cell in the hierarchy of the pin it drives, so its name carries that
    # instance's path.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match *${tag}_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {![string match *${tag}_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    puts "timing: fill removed, route again"
}
puts "timing round $::env(ECO_ROUND): $mended delay cells added for $below endpoints below the floor, $left left"
write_db $::env(ECO_OUT)
