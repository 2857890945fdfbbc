# Liberty model of the block in the functional mode at one corner
source [file join [file dirname [info script]] open.tcl]

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# One corner a session. With several loaded, every model takes the slow corner's clock-to-output,
# and the fast model would hide hold misses at the chip level.
read_corners $corner
set ::clock_tree_built 1

# The constraints are read from copies without set_driving_cell, which would count the port's
# driver into every arc of the model.
file mkdir $views_dir/work
foreach file {constraints/func.sdc constraints/func_scan.sdc} {
    set input [open $file]
    set text [read $input]
    close $input
    set text [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
    if {[string match *set_driving_cell* $text]} {
        error "$file sets a driving cell that this script can't take out"
    }
    set copy $views_dir/work/$corner.[file tail $file]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    read_sdc $copy
}
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A pin's group in a model's text, as the first and last index
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in a model"
    }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        switch -- [string index $text $end] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $end] } }
        }
    }
    error "pin $pin is not closed"
}

proc read_text {file} {
    set input [open $file]
    set text [read $input]
    close $input
    return $text
}

# write_timing_model relates arcs only to clocks defined on ports. clk_half and clk_quarter start
# at their root muxes inside the block, so the antenna and beam ports get no arcs and must be
# timed on the scan netlist with the SPEF and the SDC, unless DIVIDED_SDC is given.
set model $views_dir/${design}_$corner.lib
if {![info exists ::env(DIVIDED_SDC)]} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
} else {
    # Divided-clock arcs
    # DIVIDED_SDC defines the divided clocks again on the clk_core port as well, which gives the
    # antenna and beam ports their arcs. A port with more than one clock gets no clock tree path,
    # so clk_core's pin comes from a model written first with the functional clocks alone. Every
    # other pin of that model must come out of the second one unchanged.
    set clocks_model $views_dir/work/${design}_$corner.clocks.lib
    set divided_model $views_dir/work/${design}_$corner.divided.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $clocks_model
    read_sdc $::env(DIVIDED_SDC)
    report_clock_properties
    write_timing_model -library_name ${design}_$corner -cell_name $design $divided_model

    set clocks_text [read_text $clocks_model]
    set divided_text [read_text $divided_model]
    set changed {}
    foreach pin [lsort -unique [regexp -all -inline {pin\("[^"]+"\)} $clocks_text]] {
        regexp {"([^"]+)"} $pin -> pin
        if {$pin eq "clk_core" || [string match ant_* $pin] || [string match beam_* $pin]} continue
        if {[string range $clocks_text {*}[pin_group $clocks_text $pin]]
                ne [string range $divided_text {*}[pin_group $divided_text $pin]]} {
            lappend changed $pin
        }
    }
    if {[llength $changed]} {
        error "the divided clocks changed the arcs of [join $changed {, }]"
    }
    lassign [pin_group $divided_text clk_core] start end
    set clock_pin [string range $clocks_text {*}[pin_group $clocks_text clk_core]]
    set output [open $model w]
    puts -nonewline $output [string replace $divided_text $start $end $clock_pin]
    close $output
    puts "views: [file tail $model] has the divided-clock arcs and clk_core from [file tail $clocks_model]"
}
