# -----------------------------------------------------------------------------
# picture.tcl
# Picture of one stage's layout, from its DEF
# -----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set platform  $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build_dir/$stage/$stage.def

# About 2,400 pixels along the longer side of the die, unless PIXELS says
set pixels  [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 2400}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/$stage/$stage.png"}]
set die     [[ord::get_db_block] getDieArea]
set units   [[ord::get_db_tech] getDbUnitsPerMicron]
set size    [expr {max([$die dx], [$die dy]) / double($units)}]

# A close-up: AREA gives the window in microns, and HIGHLIGHT patterns of
# instance names to mark in it, with the signal wires left out. Marking needs
# the viewer's GUI mode.
set window {}
if {[info exists ::env(AREA)]} {
    lassign $::env(AREA) x0 y0 x1 y1
    set window [list -area $::env(AREA)]
    set size [expr {max($x1 - $x0, $y1 - $y0)}]
}
set wires {}
if {[info exists ::env(HIGHLIGHT)]} {
    foreach pattern $::env(HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
    set wires [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
}

# Supply wiring is left out, or it would cover the cells.
save_image -resolution [expr {$size / double($pixels)}] {*}$window {*}$wires \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture
