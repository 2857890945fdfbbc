# Release 1.2 power ECO on release 1.1's final database: smaller clk_core leaf buffers
# Each leaf in the list takes its new size in place. The cell keeps its origin and orientation, so
# no cell moves, and the nets on its pins lose their wires for the incremental router.
source [file join [file dirname [info script]] .. lib open.tcl]
source $::env(FLOW_DIR)/power.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

remove_fillers
global_route -start_incremental

set resized 0
set touched {}
set sizes [open $::env(ECO_LIST)]
while {[gets $sizes line] >= 0} {
    lassign $line name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "cell $cell not found"
    }
    set location [$inst getLocation]
    $inst swapMaster $master
    if {[$inst getLocation] ne $location} {
        error "$name moved from $location to [$inst getLocation]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    incr resized
}
close $sizes

# Buffers that the later clock leaves make needless
# A removed buffer's loads join its input net, and its output net goes with it.
foreach name $eco_power_removed_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    if {[llength [$output getBTerms]]} {
        error "$name drives a port"
    }
    dict unset touched [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set touched [$input getName] $input
    puts "buffer removed: $name, its loads now on [$input getName]"
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

puts "leaves resized: $resized"
puts "nets to route again: [dict size $touched]"
write_db $::env(ECO_OUT)
