# Fill and routing of the nets that the power ECO touched
# Antenna repair legalizes its diodes, and in the first full attempt that moved five start cells
# beside one rerouted clock net. Every placed cell is therefore locked while the diodes go in.
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ROUTE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $::env(ROUTE_REPORT).drc.rpt -verbose 1
for {set round 0} {$round < 2} {incr round} {
    if {[check_antennas -report_file $::env(ROUTE_REPORT).antenna.rpt] == 0} break
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    repair_antennas -iterations 3 -ratio_margin 20
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::env(ROUTE_REPORT).drc.rpt -verbose 1
}
check_antennas -report_file $::env(ROUTE_REPORT).antenna.rpt
check_placement -verbose

global_connect
write_db $::env(ROUTE_OUT)
