# Divided-clock arcs of a Liberty model against flat timing of the scan netlist
source [file join [file dirname [info script]] session.tcl]

set liberty [setting LIBERTY]
set netlist [setting NETLIST]
set spef [setting SPEF]
set corner [setting CORNER]

# Each divided clock and the ports it times
set interfaces {
    clk_half {ant_valid ant_first ant_data[*] ant_ready}
    clk_quarter {beam_ready beam_valid beam_first beam_sample_start beam_data[*]}
}

# Timing groups of the model's pins: {pin {{related type {table {index values}}} ...}}
proc model_arcs {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set found {}
    set starts [regexp -all -indices -inline {(?:pin|bus)\("[^"]+"\)\s*\{} $text]
    lappend starts [list [string length $text] 0]
    for {set at 0} {$at < [llength $starts] - 1} {incr at} {
        set from [lindex $starts $at 0]
        set body [string range $text $from [expr {[lindex $starts $at+1 0] - 1}]]
        if {![regexp {^pin\("([^"]+)"\)} $body -> pin]} continue
        foreach group [lrange [split [regsub -all {timing\(\)\s*\{} $body "\x01"] "\x01"] 1 end] {
            if {![regexp {related_pin : "([^"]+)";} $group -> related]} continue
            regexp {timing_type : (\w+);} $group -> type
            set tables {}
            foreach {match name index values} [regexp -all -inline \
                    {(\w+)\(\w+\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);} $group] {
                dict set tables $name [list [split [string map {" " ""} $index] ,] [split $values ,]]
            }
            dict lappend found $pin [list $related $type $tables]
        }
    }
    return $found
}

# A table at a load, interpolated as the timer does, or its one value
proc table_value {table load} {
    lassign $table index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $load > [lindex $index $at+1]} {incr at} {}
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The worst of a port's arcs of one type, over rise and fall
proc model_value {arcs pin type names load} {
    set worst ""
    set count 0
    foreach arc [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}] {
        lassign $arc related kind tables
        if {$kind ne $type} continue
        if {$related ne "clk_core"} {
            error "$pin has a $type arc related to $related"
        }
        incr count
        foreach name $names {
            if {[dict exists $tables $name]} {
                set value [table_value [dict get $tables $name] $load]
                set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
            }
        }
    }
    return [list $count $worst]
}

# The setup (max) or hold (min) window of an input at the clk_core pin, in ns, over every register
# that it reaches: data delay from the pin, less the capture clock's latency, plus the check. Each
# path's figures are read before the next, because a search leaves the path objects stale.
proc input_window {port side} {
    set worst ""
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set delay [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
        set latency [$end target_clk_delay]
        set window [expr {($side eq "max" ? $delay - $latency : $latency - $delay) + [$end margin]}]
        set worst [expr {$worst eq "" ? $window : max($worst, $window)}]
    }
    return [expr {$worst eq "" ? "" : $worst * 1e9}]
}

# The latest (max) or earliest (min) arrival at an output from its launching clock edge, in ns
proc output_arrival {port side} {
    set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
    return [expr {$end eq "" ? "" : [$end data_arrival_time] * 1e9}]
}

# Flat figures of every port of the interfaces: {port {kind ns}}
proc flat_figures {interfaces} {
    set found {}
    foreach {clock patterns} $interfaces {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
                dict set found $name setup [input_window $port max]
                dict set found $name hold [input_window $port min]
            } else {
                dict set found $name clock-to-output [output_arrival $port max]
                dict set found $name early [output_arrival $port min]
            }
        }
    }
    return $found
}

run_readback compare_arcs $liberty {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef
    set ::clock_tree_built 1

    # The model's own conditions first: the writer leaves out the driving cells, which the views
    # session strips from its copy of the constraints, and sets the derates aside. The constraints'
    # own drivers and derates then go back in, which makes them the functional constraints in full.
    set input [open constraints/func.sdc]
    set text [read $input]
    close $input
    set drivers {(?:^|\n)\s*set_driving_cell\s[^\n]*}
    set derates {(?:^|\n)\s*set_timing_derate\s[^\n]*}
    set copy [file tempfile copy_name .sdc]
    puts -nonewline $copy [regsub -all $drivers $text {}]
    close $copy
    read_sdc $copy_name
    file delete $copy_name
    read_sdc constraints/func_scan.sdc
    unset_timing_derate
    set bare [flat_figures $interfaces]

    foreach line [concat [regexp -all -inline $drivers $text] [regexp -all -inline $derates $text]] {
        eval [string trim $line]
    }
    set flat [flat_figures $interfaces]

    # Model arcs at the constraints' output load of 20 fF
    set arcs [model_arcs $liberty]
    set rows {}
    set unreached {}
    set miscounted {}
    foreach {clock patterns} $interfaces {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
                set kinds {setup setup_rising hold hold_rising}
                set tables {rise_constraint fall_constraint}
            } else {
                set kinds {clock-to-output rising_edge}
                set tables {cell_rise cell_fall}
            }
            foreach {kind type} $kinds {
                lassign [model_value $arcs $name $type $tables 0.020] count model
                set figure [dict get $flat $name $kind]
                if {$figure eq ""} {
                    lappend unreached "$name $kind"
                }
                if {$count != 1} {
                    lappend miscounted "$name $type $count"
                }
                if {$figure eq "" || $count != 1} continue
                lappend rows [list $clock $name $kind $model $figure [dict get $bare $name $kind]]
                if {$kind eq "clock-to-output"} {
                    lappend rows [list $clock $name "$kind, early" $model [dict get $flat $name early] [dict get $bare $name early]]
                }
            }
        }
    }

    # Each arc, and the worst port of each interface and kind
    # Setup and hold must agree with flat timing under the model's conditions. Clock-to-output, which
    # the writer builds from the output driver's own delay table, may run late but not early.
    set off {}
    set late_by 0
    set worst {}
    foreach row $rows {
        lassign $row clock name kind model figure conditions
        puts [format "arc  %-12s %-18s %-22s model %7.3f  flat %7.3f  model conditions %7.3f" \
            $clock $name $kind $model $figure $conditions]
        set difference [expr {$model - $conditions}]
        if {$kind in {setup hold} && abs($difference) > 0.005} {
            lappend off "$name $kind [format %+.3f $difference]"
        } elseif {$kind eq "clock-to-output"} {
            if {$difference < -0.005} {
                lappend off "$name $kind [format %+.3f $difference]"
            }
            set late_by [expr {max($late_by, $difference)}]
        }
        set key [list $clock $kind]
        set sign [expr {[string match *early $kind] ? -1 : 1}]
        if {![dict exists $worst $key] || $sign * $figure > $sign * [lindex [dict get $worst $key] 2]} {
            dict set worst $key [list $name $model $figure $conditions]
        }
    }
    dict for {key value} $worst {
        lassign $key clock kind
        lassign $value name model figure conditions
        note [format "%s %s, worst port %s: model %.3f, flat %.3f, under the model's conditions %.3f ns" \
            $clock $kind $name $model $figure $conditions]
    }
    check {[llength $unreached] == 0} "every port has flat paths ([llength $unreached] without) [lrange $unreached 0 3]"
    check {[llength $miscounted] == 0} "every port has one arc of each kind from clk_core ([llength $miscounted] otherwise)\
        [lrange $miscounted 0 3]"
    check {[llength $rows] > 0} "[llength $rows] arcs compared at the $corner corner"
    check {[llength $off] == 0} "setup and hold within 0.005 ns of flat timing under the model's conditions,\
        clock-to-output not earlier ([llength $off] otherwise) [lrange $off 0 3]"
    note [format "clock-to-output at most %.3f ns later than flat timing under the model's conditions" $late_by]
}
