# Picture of a placed stage
source [file join [file dirname [info script]] open.tcl]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1800}]
# AREA, in um as "x0 y0 x1 y1", gives a close view of one region
# A close view leaves the signal and clock wires out, so that the cells show.
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA) -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
}
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build_dir/$stage.png"}]
save_image -width $width {*}$area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $image
