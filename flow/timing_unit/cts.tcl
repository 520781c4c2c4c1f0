# -----------------------------------------------------------------------------
# cts.tcl
# Top-level clock trunk, branches and tree, then repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../common/clock.tcl

open_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2
set_placement_padding -masters $tie_cell -left 1 -right 1

set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::units}
}

proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {pin} {
    box_centre [[sta::sta_to_db_pin $pin] getBBox]
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------

lassign [top_clock_sinks $sram_name $partition] register_pins sram_pins partition_pins

# West to east
set partition_pins [lmap entry [lsort -real -index 0 [lmap pin $partition_pins {
    list [lindex [pin_location $pin] 0] $pin
}]] { lindex $entry 1 }]
if {[llength $partition_pins] != 4} {
    error "expected four partition clock pins, found [llength $partition_pins]"
}

lassign [box_centre [[[block] findBTerm clk] getBBox]] port_x port_y
puts [format "clock: port at (%.2f, %.2f), %d registers, %d SRAM clock pins, %d partition clock pins" \
    $port_x $port_y [llength $register_pins] [llength $sram_pins] [llength $partition_pins]]

# -----------------------------------------------------------------------------
# Rows of the south strip
# -----------------------------------------------------------------------------

set core        [[block] getCoreArea]
set core_x0     [microns [$core xMin]]
set core_y0     [microns [$core yMin]]
set partition_y [lindex [pin_location [lindex $partition_pins 0]] 1]

proc strip_row {share} {
    global core_y0 partition_y row_height
    set y [expr {$core_y0 + $share * ($partition_y - $core_y0)}]
    expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}
}

set trunk_y      [strip_row $trunk_row_share]
set branch_y     [strip_row $branch_row_share]
set pin_driver_y [strip_row $pin_row_share]
set trunk_cell_width [microns [[[ord::get_db] findMaster $trunk_cell] getWidth]]

# A hand-placed clock buffer goes to a site of its row. Legalization then
# clears it of taps and neighbours, and it is fixed before the tree is built.
proc place_clock_buffer {inst x y} {
    global core_x0 site_width units
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set orientation R0
    foreach row [[block] getRows] {
        if {[lindex [$row getOrigin] 1] == round($y * $units)} {
            set orientation [$row getOrient]
            break
        }
    }
    place_inst -name [get_full_name $inst] -location [list $x $y] -orientation $orientation -status PLACED
}

# One buffer after a net's driver (-net) or before given loads (-load_pins)
proc add_clock_buffer {name cell x y args} {
    set inst [insert_buffer {*}$args -buffer_cell $cell -location [list $x $y] \
                  -buffer_name $name -net_name $name]
    place_clock_buffer $inst $x $y
    get_full_name $inst
}

proc output_net {inst} {
    get_full_name [get_nets -of_objects [get_pins $inst/X]]
}

# -----------------------------------------------------------------------------
# Root position
# -----------------------------------------------------------------------------

# The partitions' own latency at the slow corner, from their view
set slow_corner [lindex [dict keys $corners] 0]
lassign [block_clock_latency [dict get $partition_libs $slow_corner] clk $partition_slew] inner_min inner_max
set inner_latency [expr {($inner_min + $inner_max) / 2.0}]

# The branch splits at the centre of the four partition pins and again at the
# centre of each pair, and a driver below each pin takes its load.
set pin_x    [lmap pin $partition_pins { lindex [pin_location $pin] 0 }]
set centre_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0}]
set pair_x   [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}] \
                   [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]]

# The farthest SRAM clock pin from a root in the strip east of the SRAMs
set far_reach -1e9
foreach pin $sram_pins {
    lassign [pin_location $pin] x y
    set reach [expr {abs($y - $trunk_y) - $x}]
    if {$reach > $far_reach} {
        set far_reach $reach
        set far_pin   $pin
    }
}

proc branch_stages {root_x} {
    global centre_x trunk_step
    expr {max(1, int(ceil(($centre_x - $root_x) / $trunk_step))) + 1}
}

# Modelled latency from the root's output to the farthest SRAM pin, and to
# the partitions' registers
proc top_latency {root_x} {
    global stage_delay tree_fixed_delay tree_wire_delay far_reach
    expr {$stage_delay + $tree_fixed_delay + $tree_wire_delay * ($root_x + $far_reach)}
}

proc partition_latency {root_x} {
    global stage_delay split_delay inner_latency
    expr {[branch_stages $root_x] * $stage_delay + $split_delay + $inner_latency}
}

# The root goes where the two meet, searched micron by micron between the
# SRAM pins and the partition pins.
set west_x [tcl::mathfunc::min {*}[lmap pin $sram_pins { lindex [pin_location $pin] 0 }]]
set root_x $west_x
set best   1e9
for {set x [expr {ceil($west_x)}]} {$x < [lindex $pin_x 0]} {set x [expr {$x + 1.0}]} {
    set gap [expr {abs([top_latency $x] - [partition_latency $x])}]
    if {$gap < $best} {
        set best   $gap
        set root_x $x
    }
}
puts [format "clock: partition latency %.3f ns, farthest SRAM pin %s, root at x %.2f um, modelled %.3f ns to both" \
    $inner_latency [get_full_name $far_pin] $root_x [top_latency $root_x]]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# Buffers evenly spaced from the port west to the root; the last is the root.
set trunk_length [expr {$port_x - $root_x}]
set trunk_count  [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set net clk
for {set i 0} {$i <= $trunk_count} {incr i} {
    set x    [expr {$port_x - $i * $trunk_length / $trunk_count}]
    set name [expr {$i == $trunk_count ? "clock_root" : "clock_trunk"}]
    set inst [add_clock_buffer $name $trunk_cell $x $trunk_y -net $net]
    set net  [output_net $inst]
}

# -----------------------------------------------------------------------------
# Partition branch
# -----------------------------------------------------------------------------

# Built from the pins back to the root, so each buffer takes the one before
# as its load. Both halves of each split see the same wire and load.
set pin_drivers {}
foreach pin $partition_pins x $pin_x {
    lappend pin_drivers [add_clock_buffer clock_partition_pin $trunk_cell $x $pin_driver_y -load_pins $pin]
}

set pairs {}
foreach x $pair_x drivers [list [lrange $pin_drivers 0 1] [lrange $pin_drivers 2 3]] {
    lappend pairs [add_clock_buffer clock_partition_pair $trunk_cell $x $branch_y \
                       -load_pins [lmap name $drivers { get_pins $name/A }]]
}

set load_pins     [lmap name $pairs { get_pins $name/A }]
set branch_length [expr {$centre_x - $root_x}]
set branch_count  [expr {[branch_stages $root_x] - 1}]
for {set i 0} {$i <= $branch_count} {incr i} {
    set x         [expr {$centre_x - $i * $branch_length / $branch_count}]
    set inst      [add_clock_buffer clock_partition_branch $trunk_cell $x $branch_y -load_pins $load_pins]
    set load_pins [get_pins $inst/A]
}
set partition_head $inst

# -----------------------------------------------------------------------------
# Top-level tree
# -----------------------------------------------------------------------------

set top_head [add_clock_buffer clock_top_head $trunk_cell [expr {$root_x - 3.0 * $trunk_cell_width}] $trunk_y \
                  -load_pins [concat $register_pins $sram_pins]]
set top_net  [output_net $top_head]

# Each branch starts with a match buffer beside the root, whose size is
# chosen once the top's tree is built.
set match_x [expr {$root_x - 1.5 * $trunk_cell_width}]
set partition_match [add_clock_buffer clock_partition_match $trunk_cell $match_x $branch_y \
                         -load_pins [get_pins $partition_head/A]]
set top_match       [add_clock_buffer clock_top_match $trunk_cell $match_x $trunk_y \
                         -load_pins [get_pins $top_head/A]]

set hand_buffers [get_cells {clock_trunk* clock_root* clock_partition_* clock_top_*}]
detailed_placement
foreach inst $hand_buffers {
    [[block] findInst [get_full_name $inst]] setPlacementStatus FIRM
}

set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -clk_nets $top_net -root_buf $clock_root -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Branch match
# -----------------------------------------------------------------------------

estimate_parasitics -placement
lassign [match_branches $partition_match $top_match $top_head $match_cells] before after partition_cell top_cell
puts "clock: top sinks less partition registers before the match: [gap_text $before] ns"
puts "clock: partition match $partition_cell, top match $top_cell, after the match: [gap_text $after] ns"

# -----------------------------------------------------------------------------
# Routing rule and protection
# -----------------------------------------------------------------------------

# Every net of the hand-built part, from the port to the partition pins and
# the head of the top's tree, gets the rule. Below the head the builder's own
# rules hold.
set hand_nets [lsort -unique [concat [get_full_name [get_nets -of_objects [get_ports clk]]] \
                   [lmap inst $hand_buffers { output_net [get_full_name $inst] }]]]
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net $hand_nets {
    assign_ndr -ndr $trunk_rule -net $net
}
set_dont_touch $hand_nets
set_dont_touch $hand_buffers

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_stage cts
foreach corner [dict keys $corners] {
    tee -quiet -append -file $build_dir/cts/cts.rpt [list report_clock_latency -include_internal_latency -corner $corner]
}
report_clock_skew
