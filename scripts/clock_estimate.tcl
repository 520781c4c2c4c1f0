# -----------------------------------------------------------------------------
# clock_estimate.tcl
# Clock arrival across both levels after the tree
# -----------------------------------------------------------------------------
#
# BUILD_DIR=build/timing_unit VIEWS_DIR=build/timing_unit/views, run by
# make clock-estimate with the router's Tcl shell.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/timing_unit/setup.tcl
source $repository/flow/common/clock.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]

set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]

# The partition's latency comes from its view without derates, so the top's
# arrivals are read without them too.
unset_timing_derate
estimate_parasitics -placement

set limit_insertion 7.5
set limit_spread    0.7
set limit_neighbour 0.1

# -----------------------------------------------------------------------------
# Sinks by kind
# -----------------------------------------------------------------------------

set register_pins {}
set sram_pins     {}
set partition_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq $sram_name} {
        lappend sram_pins $pin
    } elseif {$master eq $partition} {
        lappend partition_pins $pin
    } else {
        lappend register_pins $pin
    }
}
set partition_pins [lmap entry [lsort -dictionary -index 0 [lmap pin $partition_pins {
    list [get_full_name $pin] $pin
}]] { lindex $entry 1 }]

proc late_arrivals {pins corner} {
    lmap pin $pins { lindex [clock_arrival $pin $corner] 1 }
}

proc summary {values} {
    set total [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report_file $build_dir/$stage/clock_estimate.rpt
set report [open $report_file w]

proc line {text} {
    puts $::report $text
    puts $text
}

proc row {corner name count figures} {
    lassign $figures low mean high
    line [format "%-14s %-26s %6d %8.3f %8.3f %8.3f" $corner $name $count $low $mean $high]
}

line "Design-time estimate of the clock arrival across both levels, at the $stage stage."
line "Placement parasitics, no derates, rising edge. The partitions' registers are their"
line "clock pin's arrival plus the clock tree path of the partition's view. Flat timing"
line "with extracted parasitics gives the final figures."
line ""
line [format "%-14s %-26s %6s %8s %8s %8s" corner sinks count min mean max]

foreach corner [dict keys $corners] {
    set liberty [dict get $partition_libs $corner]

    set registers [late_arrivals $register_pins $corner]
    set srams     [late_arrivals $sram_pins $corner]
    row $corner "top registers" [llength $registers] [summary $registers]
    row $corner "SRAM clock pins" [llength $srams] [summary $srams]

    set everything [concat $registers $srams]
    set pin_times {}
    foreach pin $partition_pins {
        set name   [get_full_name [get_property $pin instance]]
        set at     [lindex [clock_arrival $pin $corner] 1]
        set slew   [clock_slew $pin $corner]
        lassign [block_clock_latency $liberty clk $slew] inner_min inner_max
        set first  [expr {$at + $inner_min}]
        set last   [expr {$at + $inner_max}]
        row $corner "$name/clk" 1 [list $at $at $at]
        row $corner "$name registers" 0 [list $first [expr {($first + $last) / 2.0}] $last]
        lappend everything $first $last
        lappend pin_times $at
    }

    lassign [summary $everything] low mean high
    set spread [expr {$high - $low}]
    set neighbour 0.0
    foreach a [lrange $pin_times 0 end-1] b [lrange $pin_times 1 end] {
        set neighbour [expr {max($neighbour, abs($b - $a))}]
    }
    line [format "%-14s %-26s %6s %8.3f %8.3f %8.3f" $corner "all sinks" "" $low $mean $high]
    line [format "%-14s insertion %.3f ns (limit %.1f), spread %.3f ns (limit %.1f), neighbouring partition pins %.3f ns (limit %.1f)" \
        $corner $high $limit_insertion $spread $limit_spread $neighbour $limit_neighbour]
    line ""
}

close $report
