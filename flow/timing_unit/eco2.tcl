# -----------------------------------------------------------------------------
# eco2.tcl
# ECO 2: P0 input delay and spare groups at the top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/eco.tcl
source $repository/flow/common/spares.tcl

# Release 1.1's routed top, with the views of ECO 2's partition
set release_dir [file normalize $build_dir/../../timing_unit_eco1]
read_libraries [list $partition_lef] $partition_libs
read_db $release_dir/final/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $release_dir/final/final_$corner.spef
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set eco_dir $build_dir/eco
file mkdir $eco_dir
set log [open $eco_dir/eco2.txt w]

# -----------------------------------------------------------------------------
# Release 1.1 as found
# -----------------------------------------------------------------------------

set release_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts $log "release cells without fill  [dict size $release_cells]"
lassign [eco_slacks] setup hold
puts $log [format "with ECO 2 partition views  setup %.3f ns  hold %.3f ns" $setup $hold]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Delay at P0's registered bus inputs
# -----------------------------------------------------------------------------

# The partition's views now ask every registered bus input for the minimum
# delay that P1 to P3 get from the copy to the west. P0's inputs come from
# top registers beside its west edge, so a delay cell goes in front of each
# P0 pin that misses hold, and steps up the list until the pin meets the
# margin at both corners.
set delay_cells {
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__dlymetal6s6s_1
}
set delay_margin [expr {$eco_hold_margin + 0.03}]
set first_partition [lindex [instances_of $partition] 0]

proc pin_hold_slack {pin} {
    set worst 1e9
    foreach corner [dict keys $::corners] {
        set ends [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1]
        if {![llength $ends]} {
            error "no hold path to [get_full_name $pin] at $corner"
        }
        set worst [expr {min($worst, [sta::time_sta_ui [[lindex $ends 0] slack]])}]
    }
    return $worst
}

# The partition is held against repair. Its pins are moved to new nets here,
# which leaves the partition itself as it was.
set partition_held [$first_partition isDoNotTouch]
$first_partition setDoNotTouch 0

set units [[block] getDefUnits]
set delayed {}
foreach iterm [$first_partition getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![regexp {^(base_in|return_in)\[(\d+)\]$} $port -> bus bit]} continue
    if {$bus eq "return_in" && $bit >= 72} continue
    set pin [get_pins [$first_partition getName]/$port]
    if {[pin_hold_slack $pin] >= $delay_margin} continue

    # A few microns west of the pin, on the top's side of the net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] - 5 * $units) / double($units)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    # The release net keeps its driver, and the cell drives the pin on a new
    # net.
    set name   eco2_p0_delay_${bus}_$bit
    set source [$iterm getNet]
    set inst   [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $delay_cells 0]] $name]
    set net    [odb::dbNet_create [block] ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend delayed [list $name $pin]
}
$first_partition setDoNotTouch $partition_held
puts $log "P0 inputs given a delay cell [llength $delayed]"

# Larger delay cells until every delayed pin meets the margin
foreach entry $delayed {
    lassign $entry cell pin
    foreach master_name [lrange $delay_cells 1 end] {
        if {[pin_hold_slack $pin] >= $delay_margin} break
        replace_cell [get_cells $cell] $master_name
    }
}
set short 0
foreach entry $delayed {
    lassign $entry cell pin
    set slack [pin_hold_slack $pin]
    if {$slack < $delay_margin} {
        incr short
        puts $log [format "short of the margin: %s %.3f ns" [get_full_name $pin] $slack]
    }
}
set delay_insts [lmap entry $delayed { [block] findInst [lindex $entry 0] }]
foreach master_name $delay_cells {
    set count [llength [lsearch -all [lmap inst $delay_insts { [$inst getMaster] getName }] $master_name]]
    puts $log "  $master_name  $count"
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# The grid covers the core. A point that falls on an SRAM or a partition,
# with a channel's width around it, moves to the nearest place beside it that
# is still in its own grid cell, so that the strips along the SRAMs' edges
# keep their groups. A point with no such place holds no group.
set core [[block] getCoreArea]
set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
                   [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
lassign [spare_grid [expr {[lindex $core_box 2] - [lindex $core_box 0]}] \
                    [expr {[lindex $core_box 3] - [lindex $core_box 1]}] $spare_goal] columns rows
puts $log "spare grid                  $columns columns, $rows rows, goal $spare_goal um"

set macro_halo 10.0
set macro_boxes {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($units) - $macro_halo}] \
                              [expr {[$box yMin] / double($units) - $macro_halo}] \
                              [expr {[$box xMax] / double($units) + $macro_halo}] \
                              [expr {[$box yMax] / double($units) + $macro_halo}]]
}

proc on_macro {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The place for a group within the cell {x0 y0 x1 y1}, or an empty list
proc free_place {x y cell boxes} {
    if {![on_macro $x $y $boxes]} {
        return [list $x $y]
    }
    lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        foreach place [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $place px py
            if {$px < $cell_x0 || $px > $cell_x1 || $py < $cell_y0 || $py > $cell_y1} continue
            if {[on_macro $px $py $boxes]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    lrange $best 1 2
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
set cell_width  [expr {($core_x1 - $core_x0) / $columns}]
set cell_height [expr {($core_y1 - $core_y0) / $rows}]
set spares {}
set group_count 0
set moved_points 0
foreach point [spare_points $core_box $columns $rows] {
    lassign $point row column x y
    set cell [list [expr {$core_x0 + $column * $cell_width}] [expr {$core_y0 + $row * $cell_height}] \
                   [expr {$core_x0 + ($column + 1) * $cell_width}] [expr {$core_y0 + ($row + 1) * $cell_height}]]
    set place [free_place $x $y $cell $macro_boxes]
    if {![llength $place]} continue
    if {$place ne [list $x $y]} {
        incr moved_points
    }
    lappend spares {*}[add_spare_group $row $column {*}$place 1]
    incr group_count
}
puts $log "grid points moved off macros $moved_points"
puts $log [format "spare groups                %d, %d cells, %.1f um2" $group_count [llength $spares] [spare_area $spares]]

global_connect

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

set added [concat $delay_insts $spares]

foreach inst [[block] getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $release_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
    }
}

set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
detailed_route {*}$route_options -output_drc $eco_dir/drc_eco2.rpt
set violations 0
if {[file exists $eco_dir/drc_eco2.rpt]} {
    set channel [open $eco_dir/drc_eco2.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
puts $log "nets rerouted               [dict size $touched]"
puts $log "router drc violations       $violations"

write_stage eco
extract_routed $eco_dir/eco.def $eco_dir/eco
foreach corner [dict keys $corners] {
    read_spef -corner $corner $eco_dir/eco_$corner.spef
}
lassign [eco_slacks] setup hold
puts $log [format "after routing               setup %.3f ns  hold %.3f ns" $setup $hold]
puts $log [format "utilization                 %.2f %%" [expr {100.0 * [utilization]}]]

# -----------------------------------------------------------------------------
# Frozen placement
# -----------------------------------------------------------------------------

set moved 0
set resized 0
set removed 0
dict for {name before} $release_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $before 0]} {
        incr resized
    }
    if {[$inst getLocation] ne [lindex $before 1]} {
        incr moved
        puts $log "moved: $name from [lindex $before 1] to [$inst getLocation]"
    }
}
puts $log "cells added                 [llength $added]"
puts $log "release cells moved         $moved"
puts $log "release cells resized       $resized"
puts $log "release cells removed       $removed"
close $log

report_stage eco
set channel [open $eco_dir/eco.rpt a]
puts $channel "router drc violations      $violations"
close $channel

if {$violations > 0 || $moved > 0 || $removed > 0 || $short > 0} {
    error "ECO 2 leaves $violations routing violations, $moved moved and $removed removed release cells, $short P0 inputs short"
}
