# Common start of the view read-backs in sta
# The block's setup from FLOW_DIR, which make exports, and release 1.x's when run by hand
set flow_dir [file join [file dirname [info script]] .. .. flow baghlan_bf]
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set flow_dir $::env(FLOW_DIR)
}
source [file join $flow_dir setup.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Findings
set failures 0

proc check {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc note {text} {
    puts "note  $text"
}

# Cell and SRAM views at the slow corner, then the scan netlist
proc read_netlist {netlist} {
    global corner_libs design
    foreach lib [dict get $corner_libs slow] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
}

# The warnings and errors that a command reports, with its output captured
proc warnings_of {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

# Every error, from the tool or from the checks, ends the session as a failure.
proc run_readback {script subject body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "$script: FAIL, $message"
        exit 1
    }
    if {$::failures} {
        puts "$script: FAIL, [expr {$::failures == 1 ? "1 check" : "$::failures checks"}] failed ($subject)"
        exit 1
    }
    puts "$script: PASS ($subject)"
    exit 0
}
