# Release 2.2 ECO on release 2.1's database: SRAM spacing and antenna diodes
source [file join [file dirname [info script]] .. lib open.tcl]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Row 3 southward
# Rows 2 and 3 meet back to back on the start database, where the SRAMs' NWell and Metal2 shapes at
# the facing edges break NW.b (0.62 um) and M2.b (0.21 um). The image banks of row 3 move 0.68 um
# south with the Metal5 straps and vias of their macro grid, which keeps their halo clear of the
# row below, whose top lies 0.69 um under its edge. No other start cell moves.
set moved_macros {u_image_bank0/u_macro u_image_bank1/u_macro}
set shift_um 0.68

# Nets on the moved macros and in their way, found on the start database
set nets_path $build_dir/9_1_sram_nets.txt
exec openroad -python -no_splash [file join [file dirname [info script]] .. baghlan_bf eco_sram_nets.py] $::env(ECO_IN) \
    {*}[concat {*}[lmap name $moved_macros {list --macro $name}]] --down $shift_um --out $nets_path >@ stdout 2>@ stderr

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# The incremental global router follows every edit from here on
remove_fillers
global_route -start_incremental

set shift [expr {round($shift_um * $dbu)}]
set supply_moved 0
foreach name $moved_macros {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || \
                        [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
                set type [$sbox getWireShapeType]
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    lassign [$sbox getViaXY] x y
                    odb::dbSBox_create $swire $via $x [expr {$y - $shift}] $type
                } else {
                    odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] - $shift}] \
                        [$sbox xMax] [expr {[$sbox yMax] - $shift}] $type [$sbox getDirection]
                }
                odb::dbSBox_destroy $sbox
                incr supply_moved
            }
        }
    }
    lassign [$macro getLocation] x y
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setLocation $x [expr {$y - $shift}]
    $macro setPlacementStatus $status
    set box [$macro getBBox]
    puts [format "moved: %s to %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts "supply shapes moved with the macros: $supply_moved"

# Diodes
# check_antennas does not see an SRAM's own wire and gates, so each net that logic drives into an
# SRAM gets an sg13g2_antennanp, one for each SRAM that it enters, in the first row outside the halo
# across from the middle of its pins there. The legalizer gives it the nearest free sites. A pin
# tied off has a tie cell of its own beside it, and a clock pin the tree's leaf buffer, whose
# diffusion joins the net at Metal1. A net that already has the Liberty fanout limit of 8 loads
# takes no diode. The gates that the SRAM outputs drive stand in the first row outside the halo,
# joined to the SRAM's own output diffusion by the pin's wire, and take none.
set diode_master [$db findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set halo [expr {round(40.0 * $dbu)}]
set max_fanout 8
set added {}
set touched {}
set anchors {}

proc add_diode {net anchor x y} {
    global block diode_master diode_width added touched anchors
    set inst [odb::dbInst_create $block $diode_master "eco_diode_[llength $added]"]
    dict set anchors [$inst getName] $anchor
    [$inst findITerm A] connect $net
    $inst setOrient R0
    $inst setLocation [expr {$x - $diode_width / 2}] $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set touched [$net getName] $net
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set tied_pins 0
set clock_pins 0
set full_nets 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set pins_of {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        if {[string match sg13g2_tie* [driver_master $net]]} {
            incr tied_pins
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
            incr clock_pins
        } else {
            dict lappend pins_of [$net getName] $iterm
        }
    }
    dict for {name iterms} $pins_of {
        set net [$block findNet $name]
        if {[load_count $net] >= $max_fanout} {
            incr full_nets
            continue
        }
        set sum 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set sum [expr {$sum + ($orient eq "R90" ? $y : $x)}]
        }
        set middle [expr {round($sum / [llength $iterms])}]
        set anchor [lindex $iterms [expr {[llength $iterms] / 2}]]
        switch $orient {
            R0 { add_diode $net $anchor $middle [expr {[$box yMin] - $halo - $row_height}] }
            MX { add_diode $net $anchor $middle [expr {[$box yMax] + $halo}] }
            R90 { add_diode $net $anchor [expr {[$box xMax] + $halo + $diode_width}] $middle }
            default { error "[$macro getName]: no diode place for orientation $orient" }
        }
    }
}
puts "diodes: [llength $added] on SRAM input nets; left: $tied_pins tied pins, $clock_pins clock pins, $full_nets nets at the fanout limit"
global_connect

# Only the diodes move in legalization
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
set farthest 0
foreach inst $added {
    lassign [[dict get $anchors [$inst getName]] getAvgXY] found x y
    lassign [[$inst findITerm A] getAvgXY] found dx dy
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation] && \
            [lsearch -exact $moved_macros $name] < 0} {
        puts "moved: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved"
}

# Nets on the moved macros and in their way
set nets_file [open $nets_path]
foreach name [split [string trim [read $nets_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of $nets_path is not in the database"
    }
    dict set touched $name $net
}
close $nets_file
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $added] cells added, 0 removed, [llength $moved_macros] macros moved, [dict size $touched] nets to route"
puts [format "ECO: farthest diode %.1f um from its pin, Manhattan" [expr {$farthest / double($dbu)}]]
global_route -end_incremental
check_placement -verbose

global_connect
write_db $::env(ECO_OUT)
