# -----------------------------------------------------------------------------
# outline.tcl
# Die and partition outlines from measured cell areas
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Plan figures shared by both levels
# -----------------------------------------------------------------------------

set row_height             2.72
set site_width             0.46

set partition_utilization  0.60
set top_utilization        0.54
set die_aspect             2.5
set die_area_limit         7.0e6

# Margins from core to die: bottom, top, left, right
set partition_core_space   {5.44 5.44 5.52 5.52}
set top_core_space         {10.88 10.88 10.12 10.12}

# Top-level strips above and below the partitions, the plain channel between
# two partitions, and the room east of the last one for its tie cells
set north_strip            40.80
set south_strip            40.80
set partition_channel      20.00
set east_margin            30.36

# Growth of the cell area from synthesis, with scan flops, to the routed
# database. In the partition, repair on the extracted routes, the cells at
# its pins, hold buffers and antenna diodes added 13% (run 5), and 15.2% once
# the eco stage repaired on sign-off's parasitics (run 12), which put its
# utilization at 61.04% against the floorplan check's 61%. At 1.14 it came
# to 60.8%, and the outline stays under its 417,000 um2 goal. At the top the
# clock trunk, repair and hold buffers add about 6%. Taps fill 1.65% of
# every row.
set partition_cell_growth  1.14
set top_cell_growth        1.06
set tap_density            0.0165

set partition_count        4
set sram_count             8

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Core area that holds the given cells, and the taps, at the given utilization.
proc core_area_for {cells utilization} {
    global partition_cell_growth tap_density
    expr {$cells * $partition_cell_growth / ($utilization - $tap_density)}
}

# Top core area: its own cells at the top's utilization, with the macros and
# partitions counted in full and no taps under them.
proc top_core_area {top_cells macros} {
    global top_cell_growth tap_density top_utilization
    expr {($top_cells * $top_cell_growth + $macros * (1.0 - $tap_density)) / ($top_utilization - $tap_density)}
}

# Partition core {width height} from the two levels' cell areas and the SRAM
# area. The die keeps its aspect, and the partition spans the top's core less
# the north and south strips.
proc plan_partition_core {partition_cells top_cells sram_area} {
    global partition_core_space top_core_space north_strip south_strip die_aspect
    global partition_utilization partition_count sram_count row_height site_width

    lassign $partition_core_space bottom top left right
    lassign $top_core_space top_bottom top_top top_left top_right
    set margin_x [expr {$top_left + $top_right}]
    set margin_y [expr {$top_bottom + $top_top}]

    set core_area [core_area_for $partition_cells $partition_utilization]
    set die_height 1450.0
    for {set round 0} {$round < 8} {incr round} {
        set core_height [expr {$die_height - $bottom - $top}]
        set die_width   [expr {$core_area / $core_height + $left + $right}]
        set macros      [expr {$sram_count * $sram_area + $partition_count * $die_width * $die_height}]
        set area        [top_core_area $top_cells $macros]

        # (aspect * (h + margin_y) - margin_x) * h = area
        set b [expr {$die_aspect * $margin_y - $margin_x}]
        set height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $area)) / (2.0 * $die_aspect)}]
        set die_height [expr {$height - $north_strip - $south_strip}]
    }

    set core_height [snap_down [expr {$die_height - $bottom - $top}] $row_height]
    set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]
    list $core_width $core_height
}
