# -----------------------------------------------------------------------------
# spares.tcl
# Spare-cell groups on a grid over the cell rows
# -----------------------------------------------------------------------------

# Every register should lie within this Manhattan distance of a group.
set spare_goal 150.0

# Gates of a full group by kind, with how many of each. The flip-flop has a
# reset, so that a fix can add a state bit that comes out of reset known.
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_mix {
    dff   sky130_fd_sc_hd__dfrtp_1  1
    mux   sky130_fd_sc_hd__mux2_1   1
    inv   sky130_fd_sc_hd__inv_1    2
    nand  sky130_fd_sc_hd__nand2_1  1
    nor   sky130_fd_sc_hd__nor2_1   1
    ao    sky130_fd_sc_hd__a21o_1   1
    xor   sky130_fd_sc_hd__xor2_1   1
}

# Columns and rows of the smallest grid whose cells put every point within
# the goal of their centre: half the cell width plus half its height.
proc spare_grid {width height goal} {
    set best {}
    for {set columns 1} {$columns <= 200} {incr columns} {
        set left [expr {$goal - $width / (2.0 * $columns)}]
        if {$left <= 0} continue
        set rows [expr {int(ceil($height / (2.0 * $left)))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    return $best
}

# Centres of the grid's cells over a box {x0 y0 x1 y1} in microns, as
# {row column x y}, rows counted from the south and columns from the west.
proc spare_points {box columns rows} {
    lassign $box x0 y0 x1 y1
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list $row $column \
                [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $points
}

# One group at {x y} microns, to be legalized on the free sites nearest to
# it. Every input is tied low through the group's own tie cell and every
# output is left open, so the flip-flop sits in reset with its clock held
# low and adds no sink to the clock tree. Returns the new instances.
proc add_spare_group {row column x y with_flop} {
    global spare_mix spare_tie_master
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set units  [$block getDefUnits]
    set prefix spare_r${row}_c$column
    set place  [list [expr {round($x * $units)}] [expr {round($y * $units)}]]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie_0]
    set low [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm LO] connect $low
    set added [list $tie]

    foreach {kind master_name count} $spare_mix {
        if {$kind eq "dff" && !$with_flop} continue
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            lappend added $inst
        }
    }

    foreach inst $added {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    return $added
}

# Area of the instances in square microns
proc spare_area {insts} {
    set units [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    }
    return $area
}
