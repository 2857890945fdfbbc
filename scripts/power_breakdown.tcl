# Power and slack of every instance of a final database, for the power breakdown
# SESSION=power reads the typical corner with the workload activity of a sign-off run and writes
# each instance's power with its group; SESSION=slack reads the slow corner in one mode and writes
# the setup slack at each instance's output.
source [file join [file dirname [info script]] .. flow lib open.tcl]

set session $::env(SESSION)
read_db $::env(ODB)
set ::clock_tree_built 1

proc output_pin {inst} {
    return [lindex [get_pins -quiet -of_objects $inst -filter "direction==output"] 0]
}

if {$session eq "power"} {
    read_corners typical
    read_spef $::env(SPEF)
    read_mode_sdc func
    namespace eval ::so {}
    source $::env(ACTIVITY)
    report_power

    set out [open $::env(OUT) w]
    puts $out [join {instance cell group internal_w switching_w leakage_w} \t]
    foreach inst [get_cells -hierarchical *] {
        set cell [get_property $inst ref_name]
        if {[get_property $inst is_hierarchical]} continue
        set group combinational
        if {[string match RM_* $cell]} {
            set group macro
        } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $cell]} {
            set group register
        } else {
            set pin [output_pin $inst]
            if {$pin ne ""} {
                set clocks [get_property $pin clocks]
                if {[llength $clocks]} {
                    set group clock:[join [lsort -unique [get_property $clocks full_name]] ,]
                }
            }
        }
        puts $out [join [list [get_full_name $inst] $cell $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $out
} else {
    read_corners slow
    read_spef $::env(SPEF)
    read_mode_sdc $::env(MODE)
    report_worst_slack -max -digits 3

    set out [open $::env(OUT) w]
    puts $out [join {instance cell setup_ns} \t]
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        set pin [output_pin $inst]
        if {$pin eq ""} continue
        puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] [get_property $pin slack_max]] \t]
    }
    close $out
}
