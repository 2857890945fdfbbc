# Clock leaf probe of the power ECO, one mode and one corner a session
# Every clk_core leaf buffer that drives register or SRAM clock pins only is a candidate for a
# smaller size. The session records, for every sink, its clock arrival with the leaves as they are
# and with every candidate at each smaller size, its setup slack as a launching register and its
# hold slack as a capturing one. eco_power_select.py picks the leaves from these tables.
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
source $::env(FLOW_DIR)/power.tcl

# Candidates
set leaves {}
foreach inst [get_cells -filter "ref_name==$eco_power_leaf_cell" clkbuf_leaf_*] {
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set registers 1
    foreach load $loads {
        if {![get_property $load is_register_clock]} {
            set registers 0
        }
    }
    if {$registers && [llength $loads]} {
        lappend leaves $inst
    }
}
puts "candidate leaves: [llength $leaves]"

proc net_driver {net} {
    set driver ""
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set driver [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return $driver
}

# Sinks, each with its driver and the driver's own driver, setup slack as a launch and hold slack as a capture
set sinks [all_registers -clock_pins]
set rows {}
foreach pin $sinks {
    set inst [get_cells -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    set driver [net_driver $net]
    set parent ""
    if {$driver ne ""} {
        set parent [net_driver [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $driver] -filter "direction==input"]]]
    }
    set hold ""
    foreach data [get_pins -of_objects $inst -filter "direction==input"] {
        if {[get_property $data is_register_clock]} continue
        set slack [get_property $data slack_min]
        if {$slack ne "" && $slack < 1e29 && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    lappend rows [list [get_full_name $pin] $driver $parent [get_property $pin slack_max] $hold]
}

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    return $values
}
set arrival_table [list [arrivals $sinks]]
set slew_table [list [lmap pin $sinks {get_property $pin slew_max}]]

# Every candidate at each smaller size
foreach cell $eco_power_leaf_sizes {
    foreach inst $leaves {
        replace_cell $inst $cell
    }
    lappend arrival_table [arrivals $sinks]
    lappend slew_table [lmap pin $sinks {get_property $pin slew_max}]
}

set out [open $::env(PROBE_OUT) w]
puts $out [join [list sink driver parent setup hold arrival {*}[lmap cell $eco_power_leaf_sizes {list arrival_$cell}] \
    slew {*}[lmap cell $eco_power_leaf_sizes {list slew_$cell}]] \t]
foreach row $rows index [lsearch -all $sinks *] {
    set arrivals [lmap column $arrival_table {lindex $column $index}]
    set slews [lmap column $slew_table {lindex $column $index}]
    puts $out [join [list {*}$row {*}$arrivals {*}$slews] \t]
}
close $out
puts "probe $mode $corner: [llength $sinks] sinks"
