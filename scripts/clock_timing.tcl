# -----------------------------------------------------------------------------
# clock_timing.tcl
# Clock latency, slack and station hold of one level
# -----------------------------------------------------------------------------
#
# LEVEL=compare_partition|timing_unit BUILD_DIR=build/LEVEL VIEWS_DIR=... and
# SIGNOFF_MODE=func|shift, run by make clock-timing with the router's Tcl shell.

set level      $::env(LEVEL)
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/$level/setup.tcl
source $repository/flow/common/clock.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]

set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set slow_corner [lindex [dict keys $corners] 0]
set fast_corner [lindex [dict keys $corners] end]

set report [open $build_dir/$stage/clock_timing_$SIGNOFF_MODE.rpt w]

proc line {text} {
    puts $::report $text
    puts $text
}

line "$level, $stage stage, mode $SIGNOFF_MODE, placement parasitics"
line ""

# -----------------------------------------------------------------------------
# Register clock latency
# -----------------------------------------------------------------------------

# Standard-cell registers only; macro clock pins are left to clock_estimate.tcl.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}

line "Register clock latency, midway between early and late arrival (ns)"
line [format "%-14s %6s %8s %8s %8s %8s" corner count min mean max spread]
foreach corner [dict keys $corners] {
    set times [lmap pin $register_pins {
        lassign [clock_arrival $pin $corner] early late
        expr {($early + $late) / 2.0}
    }]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    line [format "%-14s %6d %8.3f %8.3f %8.3f %8.3f" $corner [llength $times] $low $mean $high [expr {$high - $low}]]
}
line ""

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

line "Worst slack (ns)"
line [format "%-14s %-6s %8s %10s" corner check wns tns]
line [format "%-14s %-6s %8.3f %10.3f" $slow_corner setup \
    [worst_slack -max -corner $slow_corner] [total_negative_slack -max -corner $slow_corner]]
line [format "%-14s %-6s %8.3f %10.3f" $fast_corner hold \
    [worst_slack -min -corner $fast_corner] [total_negative_slack -min -corner $fast_corner]]
line ""

# -----------------------------------------------------------------------------
# Station paths
# -----------------------------------------------------------------------------

proc worst_path {corner side arguments} {
    set paths [find_timing_paths -path_delay $side -corner $corner {*}$arguments]
    if {![llength $paths]} {
        return [list "" "no path"]
    }
    set path [lindex $paths 0]
    list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return "-"
    }
    format %.3f $slack
}

if {$level eq "timing_unit"} {
    set stations {}
    for {set p 0} {$p < 3} {incr p} {
        set next [expr {$p + 1}]
        lappend stations "base P$p to P$next" \
            [list -through [get_pins u_partition_$p/base_out*] -to [get_pins u_partition_$next/base_in*]]
    }
    lappend stations \
        "base top to P0"     [list -to [get_pins u_partition_0/base_in*]] \
        "return top to P0"   [list -to [get_pins u_partition_0/return_in*]] \
        "request P0 to top"  [list -through [get_pins u_partition_0/request_out*]] \
        "event P0 to top"    [list -through [get_pins u_partition_0/event_out*]]

    line "Station paths: hold at $fast_corner, setup at $slow_corner (ns)"
    line [format "%-18s %8s %8s  %s" path hold setup "worst hold path"]
    foreach {name arguments} $stations {
        lassign [worst_path $fast_corner min $arguments] hold where
        lassign [worst_path $slow_corner max $arguments] setup
        line [format "%-18s %8s %8s  %s" $name [slack_text $hold] [slack_text $setup] $where]
    }
}

close $report
