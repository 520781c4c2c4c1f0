# -----------------------------------------------------------------------------
# eco.tcl
# Top-level timing repair on sign-off's parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/eco.tcl
source $repository/flow/common/clock.tcl

open_stage route
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set eco_dir $build_dir/eco
file mkdir $eco_dir

# -----------------------------------------------------------------------------
# Clock skew and branch match
# -----------------------------------------------------------------------------

# The match buffers at the heads of the top's two branches were sized on the
# placed estimate. On run 13's routed top the top's own tree, built with two
# more levels than in run 11, came out 0.5 ns later than the partitions'
# registers, and skew across the levels reached 1.43 ns. Its west SRAMs'
# clk0 pins were reached through three clkbuf_4 stages that ran north and
# back south, 0.5 ns after the other SRAM pins. On sign-off's parasitics the
# latest sinks' clock buffers are therefore upsized until the spread meets
# its target, and the match buffers are sized again.
lassign [top_clock_sinks $sram_name $partition] register_pins sram_pins partition_pins

# Spread of the clock arrival over the top's sinks and the partitions'
# registers, these from their pin's arrival and their view's clock tree
# path, and the latest top sink, or none if a partition's register is later
proc clock_spread {corner} {
    global register_pins sram_pins partition_pins partition_libs
    set earliest 1e9
    set latest   -1e9
    set late_pin {}
    foreach pin [concat $register_pins $sram_pins] {
        set arrival [middle_arrival $pin $corner]
        set earliest [expr {min($earliest, $arrival)}]
        if {$arrival > $latest} {
            set latest   $arrival
            set late_pin $pin
        }
    }
    foreach pin $partition_pins {
        lassign [block_clock_latency [dict get $partition_libs $corner] clk [clock_slew $pin $corner]] low high
        set arrival [middle_arrival $pin $corner]
        set earliest [expr {min($earliest, $arrival + $low)}]
        if {$arrival + $high > $latest} {
            set latest   [expr {$arrival + $high}]
            set late_pin {}
        }
    }
    list [expr {$latest - $earliest}] $late_pin
}

# Upsizes, one at a time, the clock buffer nearest to the latest sink that
# is not of the largest size, below the hand-built trunk and heads.
proc speed_up_late_sinks {corner target sizes limit} {
    for {set count 0} {$count < $limit} {incr count} {
        lassign [clock_spread $corner] spread pin
        if {$spread <= $target || $pin eq ""} {
            return [list $spread $count]
        }
        set resized 0
        while {!$resized} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq ""} break
            set inst [get_property $driver instance]
            set size [lsearch -exact $sizes [get_property $inst ref_name]]
            if {$size < 0 || [string match clock_* [get_full_name $inst]]} break
            if {$size < [llength $sizes] - 1} {
                replace_cell $inst [lindex $sizes [expr {$size + 1}]]
                set resized 1
            }
            set pin [get_pins [get_full_name $inst]/A]
        }
        if {!$resized} {
            return [list $spread $count]
        }
    }
    list [lindex [clock_spread $corner] 0] $count
}

proc branch_match {action} {
    global eco_branch_gap eco_clock_spread match_cells clock_buffers
    set heads [list [get_cells clock_partition_match*] [get_cells clock_top_match*] [get_cells clock_top_head*]]
    if {[llength [concat {*}$heads]] != 3} {
        error "expected one partition match, one top match and one top head buffer"
    }
    lassign $heads partition_match top_match top_head
    set top_head [get_full_name $top_head]
    if {$action eq "needed"} {
        set top_offset {}
        foreach corner [dict keys $::corners] {
            dict set top_offset $corner [expr {[top_mean $corner] - [middle_arrival [get_pins $top_head/X] $corner]}]
        }
        set gaps [branch_gaps $top_head $top_offset]
        set spread [lindex [clock_spread ss_100C_1v60] 0]
        puts "clock: top sinks less partition registers on the routed parasitics: [gap_text $gaps] ns"
        puts [format "clock: spread of arrival at ss_100C_1v60 %.3f ns" $spread]
        return [expr {[tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]] > $eco_branch_gap
                      || $spread > $eco_clock_spread}]
    }
    # The branches are matched first, so that the late sinks are judged
    # against the partitions' registers where they will stay, and again
    # after the upsizing has moved the top's mean.
    unset_dont_touch [list $partition_match $top_match]
    match_branches $partition_match $top_match $top_head $match_cells
    lassign [speed_up_late_sinks ss_100C_1v60 $eco_clock_spread $clock_buffers 40] spread count
    puts [format "clock: %d clock buffers upsized, spread %.3f ns" $count $spread]
    lassign [match_branches $partition_match $top_match $top_head $match_cells] before after partition_cell top_cell
    set_dont_touch [list $partition_match $top_match]
    puts "clock: partition match $partition_cell, top match $top_cell, after the match: [gap_text $after] ns"
    puts [format "clock: spread of arrival at ss_100C_1v60 after the match %.3f ns" [lindex [clock_spread ss_100C_1v60] 0]]
    return 1
}

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
lassign [repair_on_extraction $build_dir/route/route $eco_dir $eco_rounds \
    $eco_setup_margin $eco_hold_margin $eco_clock_slew $route_options branch_match] setup hold violations

write_stage eco
report_stage eco
set channel [open $eco_dir/eco.rpt a]
puts $channel "router drc violations      $violations"
close $channel

if {$violations > 0} {
    error "the repair rounds leave $violations routing violations, see $eco_dir/drc_eco.rpt"
}
