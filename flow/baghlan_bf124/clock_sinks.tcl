# Clock pin slew at sign-off's typical corner, derivative
# A register clock pin over the margined limit on sign-off's typical extraction gets a buffer of its
# own beside it. On release 2.1's first final database u_beam_output take_toggle sat 1049 um from
# the quarter tree's buffer that drove it, alone at the end of that net, and read 187 ps against
# sign-off's 150 ps. No start cell moves, and the new buffer takes free sites beside its sink.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
read_corners typical
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_mode_sdc func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Sign-off allows 150 ps at the typical corner; 10% of it is left for the new routes.
set clock_slew_limit 0.135
set clock_sink_buffer sg13g2_buf_8

set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    lappend sinks [list [get_full_name $pin] $slew]
}
puts "clock sinks over [format %.3f $clock_slew_limit] ns: [llength $sinks]"
if {![llength $sinks]} {
    write_db $::env(ECO_OUT)
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

set added {}
set count 0
foreach sink $sinks {
    lassign $sink name slew
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set sink_inst [$pin getInst]
    set clock_net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sink_buffer] clock_sink_buffer_$count]
    set sink_net [odb::dbNet_create $block clock_sink_net_$count]
    $sink_net setSigType CLOCK
    $pin disconnect
    $pin connect $sink_net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $sink_net
    lassign [$sink_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inst $buffer
    lappend added $inst
    puts [format "%s: slew %.3f ns, buffer %s" $name $slew [$inst getName]]
    incr count
}

# New cells take free sites, every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        puts "moved: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved"
}

# The touched clock nets are routed again
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "%s at %.2f %.2f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
