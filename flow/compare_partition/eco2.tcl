# -----------------------------------------------------------------------------
# eco2.tcl
# ECO 2: partition hold buffers out, spare groups in
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/eco.tcl
source $repository/flow/common/spares.tcl

# ECO 2's constraints give the registered bus inputs their minimum delay.
set sdc_file [file normalize $::env(ECO_SDC)]

set release_dir [file normalize $build_dir/../../compare_partition]
read_libraries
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
# Release 1.0 as found
# -----------------------------------------------------------------------------

set release_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts $log "release cells without fill  [dict size $release_cells]"
lassign [eco_slacks] setup hold
puts $log [format "release with ECO 2 budgets   setup %.3f ns  hold %.3f ns" $setup $hold]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Hold buffers on the registered bus inputs
# -----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. A buffer is a candidate when every
# path through it starts at a registered bus input, whose minimum delay ECO 2
# raised, and ends at a register.
set hold_pattern {^hold\d+$}
set bus_inputs {}
foreach port [get_ports {base_in[*] return_in[*]}] {
    set name [get_full_name $port]
    if {[regexp {^return_in\[(\d+)\]$} $name -> bit] && $bit >= 72} continue
    dict set bus_inputs $name 1
}
set output_names {}
foreach port [get_ports -filter "direction == output" *] {
    dict set output_names [get_full_name $port] 1
}

# Earliest arrival of a rise and of a fall at a pin, at one corner
proc early_arrivals {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\) r ([-0-9.e]+):[-0-9.e]+ f ([-0-9.e]+):} $text -> rise fall]} {
        error "no arrival at [get_full_name $pin] at $corner: $text"
    }
    list $rise $fall
}

proc min_slack_to {pin corner} {
    set ends [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1]
    if {![llength $ends]} {
        error "no hold path to [get_full_name $pin] at $corner"
    }
    sta::time_sta_ui [[lindex $ends 0] slack]
}

set check_corners [dict keys $corners]
set candidates {}
set endpoint_slack {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp $hold_pattern $name]} continue
    set input  [get_pins $name/A]
    set output [get_pins $name/X]

    # A buffer that a port drives stands between that port and its logic,
    # which sign-off asks of every switching port, so it stays.
    set source [[$inst findITerm A] getNet]
    if {$source ne "NULL" && [llength [$source getBTerms]]} continue

    set starts [lmap pin [get_fanin -to $input -startpoints_only] { get_full_name $pin }]
    set ends {}
    foreach pin [get_fanout -from $output -endpoints_only] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $diode_cell} {
            lappend ends [get_full_name $pin]
        }
    }
    if {![llength $starts] || ![llength $ends]} continue
    if {[llength [lmap start $starts { if {[dict exists $bus_inputs $start]} continue; set start }]]} continue
    if {[llength [lmap end $ends { if {[dict exists $output_names $end]} { set end } else continue }]]} continue

    # The buffer's delay is its later edge, so its removal is never counted
    # as costing less than it does.
    set delays {}
    foreach corner $check_corners {
        lassign [early_arrivals $input $corner] in_rise in_fall
        lassign [early_arrivals $output $corner] out_rise out_fall
        dict set delays $corner [expr {max($out_rise - $in_rise, $out_fall - $in_fall)}]
        foreach end $ends {
            if {![dict exists $endpoint_slack $end $corner]} {
                dict set endpoint_slack $end $corner [min_slack_to [get_pins $end] $corner]
            }
        }
    }
    set area [spare_area [list $inst]]
    lappend candidates [list $name $area [expr {$area / max([dict get $delays ff_n40C_1v95], 1e-12)}] $delays $ends]
}
puts $log "hold buffers on bus inputs  [llength $candidates]"

# Buffers that give most area for their delay go first. One is removed when
# every register that it feeds keeps the margin at both corners, with its
# delay taken off and a guard for the wire that the merged net gains or loses.
# Hold in shift checks the same D pins on the same clock, so func decides.
set removal_margin [expr {$eco_hold_margin + 0.03}]
set removed_buffers {}
set removed_area 0.0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate name area efficiency delays ends
    set fits 1
    foreach end $ends {
        foreach corner $check_corners {
            if {[dict get $endpoint_slack $end $corner] - [dict get $delays $corner] < $removal_margin} {
                set fits 0
            }
        }
    }
    if {!$fits} continue
    foreach end $ends {
        foreach corner $check_corners {
            dict set endpoint_slack $end $corner [expr {[dict get $endpoint_slack $end $corner] - [dict get $delays $corner]}]
        }
    }
    lappend removed_buffers $name
    set removed_area [expr {$removed_area + $area}]
}
puts $log [format "hold buffers removed        %d, %.1f um2" [llength $removed_buffers] $removed_area]

# Nets on the buffers' pins, by name: the one that survives each removal is
# rerouted.
set removal_nets {}
foreach name $removed_buffers {
    foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set removal_nets [$net getName] 1
        }
    }
}

# An empty list would strip every buffer of the design.
if {[llength $removed_buffers]} {
    remove_buffers {*}$removed_buffers
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

set units [[block] getDefUnits]
set core  [[block] getCoreArea]
set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
                   [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
lassign [spare_grid [expr {[lindex $core_box 2] - [lindex $core_box 0]}] \
                    [expr {[lindex $core_box 3] - [lindex $core_box 1]}] $spare_goal] columns rows
puts $log "spare grid                  $columns columns, $rows rows, goal $spare_goal um"

# The floorplan check allows the partition one point over its 60% target.
set utilization_limit 0.610
lassign [instance_areas] cells macros
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set room [expr {$utilization_limit * $core_area - $cells - $macros}]
puts $log [format "room after removal          %.1f um2" $room]

# A full group at every grid point if it fits, else a flip-flop in every
# other group.
set full_area 0.0
foreach {kind master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set full_area [expr {$full_area + $count * double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set tie_master [[ord::get_db] findMaster $spare_tie_master]
set full_area [expr {$full_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $units / $units}]
set flop_every 1
if {$columns * $rows * $full_area > $room} {
    set flop_every 2
}
puts $log [format "full group                  %.1f um2, flip-flop in %s" $full_area \
    [expr {$flop_every == 1 ? "every group" : "every other group"}]]

set spares {}
set group_count 0
foreach point [spare_points $core_box $columns $rows] {
    lassign $point row column x y
    set with_flop [expr {($row + $column) % $flop_every == 0}]
    lappend spares {*}[add_spare_group $row $column $x $y $with_flop]
    incr group_count
}
set spare_cell_area [spare_area $spares]
puts $log [format "spare groups                %d, %d cells, %.1f um2" $group_count [llength $spares] $spare_cell_area]
if {$spare_cell_area > $room} {
    error [format "spares need %.1f um2, the partition has %.1f" $spare_cell_area $room]
}

global_connect

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

# Every release cell is locked while the legalizer runs, so only the spares
# move, each to the free sites nearest its grid point.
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
foreach name [dict keys $removal_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach inst $spares {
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
        if {![regexp $hold_pattern $name]} {
            puts $log "removed, not a hold buffer: $name"
        }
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
puts $log "cells added                 [llength $spares]"
puts $log "release cells moved         $moved"
puts $log "release cells resized       $resized"
puts $log "release cells removed       $removed"
close $log

report_stage eco
set channel [open $eco_dir/eco.rpt a]
puts $channel "router drc violations      $violations"
close $channel

if {$violations > 0 || $moved > 0 || $removed != [llength $removed_buffers] || $hold < 0} {
    error "ECO 2 leaves $violations routing violations, $moved moved and $removed removed release cells, hold $hold ns"
}
