# baghlan_bf124 outline, macros, pins and power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc find_macro {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Outline
# The core holds the placed cells and the macros at the planned utilization and aspect ratio. The
# cell area is that of the trial placement after scan and repair, 1.000 mm2 (run record "Derivative
# first synthesis and trial placement"); the macro area is read from the netlist's macros.
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set placed_cell_area 1000428.0
set target_utilization 0.52
set aspect_ratio 1.5

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_area [expr {($placed_cell_area + $macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($aspect_ratio * $core_area)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
puts [format "floorplan: %.0f um2 of cells and %.0f um2 of macros at %.0f%% give a core of %.0f um2" \
    $placed_cell_area $macro_area [expr {100 * $target_utilization}] $core_area]

# The ring takes 16.5 um outside the core; the margin is rounded up to whole sites and rows.
set ring_margin 25.0
set margin_x [expr {ceil($ring_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($ring_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The kit's stock tracks miss the cell grid, so we lay them on the site width and a ninth of a row.
set track_x 0.48
set track_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macro sizes
set grid_buffer0 [find_macro *u_grid_buffer0*u_macro]
set grid_buffer1 [find_macro *u_grid_buffer1*u_macro]
set transpose0 [find_macro *u_transpose0*u_macro]
set transpose1 [find_macro *u_transpose1*u_macro]
set image_bank0 [find_macro *u_image_bank0*u_macro]
set image_bank1 [find_macro *u_image_bank1*u_macro]
set image_bank2 [find_macro *u_image_bank2*u_macro]
set image_bank3 [find_macro *u_image_bank3*u_macro]
set cal_table [find_macro *u_cal_table*u_macro]
set beam_table [find_macro *u_beam_table*u_macro]
set all_macros [list $grid_buffer0 $grid_buffer1 $transpose0 $transpose1 $image_bank0 $image_bank1 \
    $image_bank2 $image_bank3 $cal_table $beam_table]

set row_master [$grid_buffer0 getMaster]
set row_macro_width [microns [$row_master getWidth]]
set row_macro_height [microns [$row_master getHeight]]
set cal_height [microns [[$cal_table getMaster] getHeight]]
set beam_length [microns [[$beam_table getMaster] getWidth]]
set beam_depth [microns [[$beam_table getMaster] getHeight]]

# Macro rows
# Two SRAMs and the gap between them sit flush with the east edge, and the west column takes what is
# left after the halo. The gap carries the column pass from band A to band B, so no row of cells is
# left in it.
set halo 40.0
set gap 70.0
set column_width [expr {$core_width - 2 * $row_macro_width - $gap - $halo}]
set west_x [expr {$core_x1 - 2 * $row_macro_width - $gap}]
set east_x [expr {$core_x1 - $row_macro_width}]

# Rows 2 and 3 meet back to back on a row boundary; the bands above and below share the rest.
set band_height [expr {($core_height - 4 * $row_macro_height) / 2}]
set row1_y [expr {$core_y1 - $row_macro_height}]
set middle_y [expr {$core_y0 + [snap [expr {$row1_y - $band_height - $row_macro_height - $core_y0}] $row_height]}]
set row2_y $middle_y
set row3_y [expr {$middle_y - $row_macro_height}]
set row4_y $core_y0

foreach {macro x y orient} [list \
    $grid_buffer0 $west_x $row1_y R0 $grid_buffer1 $east_x $row1_y R0 \
    $transpose0 $west_x $row2_y MX $transpose1 $east_x $row2_y MX \
    $image_bank0 $west_x $row3_y R0 $image_bank1 $east_x $row3_y R0 \
    $image_bank2 $west_x $row4_y MX $image_bank3 $east_x $row4_y MX] {
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
}

# West column macros
# u_cal_table holds the northwest corner with its pins facing south. u_beam_table lies on its side
# along the west edge below it, one halo on each, with its pins facing east into the column.
set cal_x $core_x0
set cal_y [expr {$core_y1 - $cal_height}]
place_macro -macro_name [$cal_table getName] -location [list $cal_x $cal_y] -orientation R0 -exact

set beam_y [expr {$cal_y - 2 * $halo - $beam_length}]
place_macro -macro_name [$beam_table getName] -location [list $core_x0 $beam_y] -orientation R90 -exact

puts [format "floorplan: core %.2f x %.2f at (%.2f, %.2f), west column %.2f, bands %.2f" \
    $core_width $core_height $core_x0 $core_y0 $column_width $band_height]
foreach macro $all_macros {
    set box [$macro getBBox]
    puts [format "floorplan: %-24s %-5s %8.2f %8.2f %8.2f %8.2f" [$macro getName] [$macro getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Rows around macros
# The kit has no tap or end cap cells, so rows are only cut back by the halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Placed as the hand-written pin_order.txt gives them. place_pin quietly snaps a pin that is off its
# track, so such a pin, or one that lands anywhere but its planned centre, stops the stage.
proc expand_bus {word} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
        return [list $word]
    }
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc pin_center {name} {
    global block dbu
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set pin_order_path [file join $::env(FLOW_DIR) pin_order.txt]
set row_keys {edge corner layer width depth offset pitch}
set pin_rows {}
set order_file [open $pin_order_path]
set line_number 0
foreach line [split [read $order_file] \n] {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[lindex $line 0] eq "row"} {
        set settings [lrange $line 2 end]
        if {[llength $settings] % 2 || [lsort [dict keys $settings]] ne [lsort $row_keys]} {
            error "$pin_order_path:$line_number: a row needs exactly $row_keys"
        }
        lappend pin_rows [dict create name [lindex $line 1] {*}$settings pins {}]
        continue
    }
    if {![llength $pin_rows]} {
        error "$pin_order_path:$line_number: pins before the first row"
    }
    set row [lindex $pin_rows end]
    foreach word $line {
        dict lappend row pins {*}[expand_bus $word]
    }
    lset pin_rows end $row
}
close $order_file

set placed_pins {}
foreach row $pin_rows {
    set row_name [dict get $row name]
    set edge [dict get $row edge]
    set width [dict get $row width]
    set depth [dict get $row depth]
    set index 0
    foreach name [dict get $row pins] {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin row $row_name: no port $name in the design"
        }
        if {[dict exists $placed_pins $name]} {
            error "pin row $row_name: $name is already in row [dict get $placed_pins $name]"
        }
        set along [expr {[dict get $row offset] + $index * [dict get $row pitch]}]
        switch "$edge [dict get $row corner]" {
            "north northwest" { set center [list $along [expr {$die_height - $depth / 2}]] }
            "north northeast" { set center [list [expr {$die_width - $along}] [expr {$die_height - $depth / 2}]] }
            "south southwest" { set center [list $along [expr {$depth / 2}]] }
            "south southeast" { set center [list [expr {$die_width - $along}] [expr {$depth / 2}]] }
            "east southeast" { set center [list [expr {$die_width - $depth / 2}] $along] }
            "east northeast" { set center [list [expr {$die_width - $depth / 2}] [expr {$die_height - $along}]] }
            "west southwest" { set center [list [expr {$depth / 2}] $along] }
            "west northwest" { set center [list [expr {$depth / 2}] [expr {$die_height - $along}]] }
            default { error "pin row $row_name: [dict get $row corner] is not a corner of the $edge edge" }
        }
        if {$edge in {north south}} {
            set size [list $width $depth]
            set track_position [expr {[lindex $center 0] / $track_x}]
        } else {
            set size [list $depth $width]
            set track_position [expr {[lindex $center 1] / $track_y}]
        }
        if {abs($track_position - round($track_position)) > 1e-6} {
            error "pin row $row_name: $name at $center is off the [dict get $row layer] tracks"
        }
        place_pin -pin_name $name -layer [dict get $row layer] -location $center -pin_size $size -force_to_die_boundary
        foreach planned $center placed [pin_center $name] {
            if {abs($planned - $placed) > 0.001} {
                error "pin row $row_name: place_pin put $name at [pin_center $name], planned $center"
            }
        }
        dict set placed_pins $name $row_name
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_pins [$bterm getName]]} {
        error "port [$bterm getName] is in no row of $pin_order_path"
    }
}
puts "floorplan: [dict size $placed_pins] pins in [llength $pin_rows] rows from $pin_order_path"

# Clock roots
# The root muxes and the divider flops are fixed beside their clock ports before placement. Left
# to the placer, the core mux sat about 0.8 mm from clk_core and 0.6 ns of unbuffered wire led to it.
proc place_fixed {name x y} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name to place"
    }
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax] || $x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} continue
        set site_step [$row getSpacing]
        set x_site [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site_step) * $site_step}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x_site [$box yMin]
        $inst setPlacementStatus FIRM
        return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
    error "no row under ($x, $y) for $name"
}

set root_y [lindex [pin_center clk_core] 1]
set root_x [expr {$core_x0 + 2.0}]
foreach name {
    u_clock_reset/u_core_mux/u_cell
    u_clock_reset/half_level$_DFF_P_
    u_clock_reset/u_half_mux/u_cell
    u_clock_reset/quarter_level$_DFF_P_
    u_clock_reset/u_quarter_mux/u_cell
} {
    set root_x [expr {$root_x + [place_fixed $name $root_x $root_y] + 1.0}]
}
lassign [pin_center clk_reg] reg_pin_x reg_pin_y
place_fixed u_clock_reset/u_reg_mux/u_cell $reg_pin_x [expr {$core_y0 + 1.0}]

# SRAM read registers
# Every SRAM read port feeds a register with no logic in front of it, since the read takes about
# 5.6 ns of the 6.9 ns period at the slow corner. Left to the placer, the image banks' registers
# followed the interpolator west, up to 800 um from their pins, and missed setup by 0.12 ns. Each
# one is fixed outside the halo across from its data pin, in the first row with room for it.
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
        }
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $y [[lindex $loads 0] getInst]]
    }
    return $registers
}

# Places inst in row at x_dbu, snapped to the site grid, if the sites there are free
proc try_fixed {inst row x_dbu} {
    global row_cells
    set box [$row getBBox]
    set step [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set last [expr {[$box xMax] - $width}]
    set x_dbu [expr {max([$box xMin], min($x_dbu, $last))}]
    set x0 [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $step) * $step}]
    set x1 [expr {$x0 + $width}]
    if {$x1 > [$box xMax]} {
        return 0
    }
    set name [$row getName]
    if {[dict exists $row_cells $name]} {
        foreach taken [dict get $row_cells $name] {
            if {$x0 < [lindex $taken 1] && $x1 > [lindex $taken 0]} {
                return 0
            }
        }
    }
    dict lappend row_cells $name [list $x0 $x1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 [$box yMin]
    $inst setPlacementStatus FIRM
    return 1
}

set row_cells {}
set fixed_registers 0
foreach macro $all_macros {
    set box [$macro getBBox]
    set side [dict get {R0 south MX north R90 east} [$macro getOrient]]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        switch $side {
            south { if {[$row_box yMax] <= [$box yMin] - $halo * $dbu} { lappend rows [list [expr {-[$row_box yMax]}] $row] } }
            north { if {[$row_box yMin] >= [$box yMax] + $halo * $dbu} { lappend rows [list [$row_box yMin] $row] } }
            east { if {[$row_box xMax] > [$box xMax] + $halo * $dbu} { lappend rows [list 0 $row] } }
        }
    }
    set rows [lsort -integer -index 0 $rows]
    foreach register [read_registers $macro] {
        lassign $register x y inst
        set width [[$inst getMaster] getWidth]
        set placed 0
        if {$side eq "east"} {
            set nearest {}
            foreach item $rows {
                set row_box [[lindex $item 1] getBBox]
                lappend nearest [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}] [lindex $item 1]]
            }
            foreach item [lrange [lsort -integer -index 0 $nearest] 0 7] {
                for {set slot 0} {$slot < 4 && !$placed} {incr slot} {
                    set placed [try_fixed $inst [lindex $item 1] [expr {[$box xMax] + round($halo * $dbu) + $slot * $width}]]
                }
                if {$placed} break
            }
        } else {
            foreach item $rows {
                if {[set placed [try_fixed $inst [lindex $item 1] [expr {$x - $width / 2}]]]} break
            }
        }
        if {!$placed} {
            error "no free row for [$inst getName] across from [$macro getName]"
        }
        incr fixed_registers
    }
}
puts "floorplan: $fixed_registers SRAM read registers fixed across from their pins"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells take their supply from the Metal1 rails through stacked vias at every TopMetal1 strap.
# On u_beam_table only TopMetal1 crosses the short VDD! stripes beside its pins, so the straps are
# set to put a VDD strap down the middle of them. R90 puts master y at x = left + depth - y.
set beam_master [$beam_table getMaster]
set periphery {}
foreach mpin [[$beam_master findMTerm VDD!] getMPins] {
    foreach shape [$mpin getGeometry] {
        if {[$shape yMax] - [$shape yMin] < [$beam_master getHeight]} {
            lappend periphery [$shape yMin] [$shape yMax]
        }
    }
}
set periphery_middle [microns [expr {([tcl::mathfunc::min {*}$periphery] + [tcl::mathfunc::max {*}$periphery]) / 2}]]
set periphery_x [expr {$core_x0 + $beam_depth - $periphery_middle}]
set strap_pitch 75.6
set strap_offset [snap [expr {fmod($periphery_x - $core_x0, $strap_pitch)}] 0.01]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset \
    -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

set upright_macros {}
set turned_macros {}
foreach macro $all_macros {
    if {[$macro getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend turned_macros [$macro getName]
    } else {
        lappend upright_macros [$macro getName]
    }
}

# Over an upright SRAM, horizontal Metal5 straps cross its Metal4 supply stripes and carry them to
# TopMetal1. A pitch of 20 um puts both nets over every stripe segment, the shortest being 39 um.
define_pdn_grid -macro -name upright_macros -instances $upright_macros -grid_over_boundary
add_pdn_stripe -grid upright_macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid upright_macros -layers {Metal4 Metal5}
add_pdn_connect -grid upright_macros -layers {Metal5 TopMetal1}

# A macro on its side has its Metal4 stripes parallel to Metal5, so the TopMetal1 straps drop
# through Metal5 to them at every crossing.
define_pdn_grid -macro -name turned_macros -instances $turned_macros -grid_over_boundary
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}

pdngen
