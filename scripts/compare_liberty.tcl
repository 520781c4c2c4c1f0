# -----------------------------------------------------------------------------
# compare_liberty.tcl
# Top-level Liberty view against flat timing, port by port
# -----------------------------------------------------------------------------

# Largest difference of port slack, view against flat, in ns, as derived in
# the Timing Unit Integration Notes, section 1.1
set tolerances {
    ss_100C_1v60  0.040
    tt_025C_1v80  0.040
    ff_n40C_1v95  0.015
}

# Ports that are not compared, with the reason given in the summary
set left_out {
    clk         "the clock"
    scan_en     "held by case analysis"
    rst_n       "asynchronous, bounded without the clock latency that the view folds in"
    crank_in    "asynchronous, bounded without the clock latency that the view folds in"
    cam_in[0]   "asynchronous, bounded without the clock latency that the view folds in"
    cam_in[1]   "asynchronous, bounded without the clock latency that the view folds in"
}

set worst_listed 10
set script       [file normalize [info script]]

set summary_lines {}
set failures      0

proc result {status name figure} {
    global summary_lines failures
    if {$status eq "FAIL"} {
        incr failures
    }
    lappend summary_lines [format "%-4s  %-16s  %s" $status $name $figure]
}

proc note {text} {
    lappend ::summary_lines [format "%-4s  %-16s  %s" "" "" $text]
}

proc finish {} {
    global summary_lines failures
    set text [join $summary_lines \n]
    puts $text
    if {[info exists ::env(SUMMARY)] && $::env(SUMMARY) ne ""} {
        set channel [open $::env(SUMMARY) w]
        puts $channel $text
        close $channel
    }
    exit [expr {$failures > 0}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Setup and hold slack at every input and output port, one line a port. A
# port without a path or check gets "none".
proc write_figures {file} {
    set channel [open $file w]
    puts $channel ok
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set figures {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) >= 1e29} {
                set slack none
            }
            lappend figures $slack
        }
        puts $channel [list [get_full_name $port] $direction {*}$figures]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# View session
# -----------------------------------------------------------------------------

# The flat session starts this script again in a session of its own, for the
# block's view as a chip sees it. Both designs cannot share one session,
# because the view's cell and the top's netlist module have the same name.
if {[info exists ::env(COMPARE_SIDE)] && $::env(COMPARE_SIDE) eq "view"} {
    set figures [setting VIEW_FIGURES]
    if {[catch {
        set corner [setting CORNER]
        set mode   [setting MODE]

        read_lef [setting TECH_LEF]
        read_lef [setting VIEW_LEF]
        read_liberty [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        set known [lmap library [get_libs *] { get_name $library }]
        read_liberty [setting VIEW_LIB]

        set libraries {}
        foreach library [get_libs *] {
            if {[get_name $library] ni $known} {
                lappend libraries [get_name $library]
            }
        }
        if {[llength $libraries] != 1} {
            error "the view holds [llength $libraries] libraries, 1 expected"
        }
        set cells [get_lib_cells -quiet [lindex $libraries 0]/*]
        if {[llength $cells] != 1} {
            error "the view holds [llength $cells] cells, 1 expected"
        }
        set block [get_property [lindex $cells 0] name]

        # Wrapper with a port for every pin of the block
        set widths {}
        set directions {}
        foreach pin [get_lib_pins -of_objects $cells] {
            set name [get_property $pin name]
            set base $name
            set bits {}
            regexp {^(.*)\[(\d+)\]$} $name -> base bits
            dict lappend widths $base {*}$bits
            dict set directions $base [get_property $pin direction]
        }
        set wrapper [file rootname $figures].v
        set channel [open $wrapper w]
        puts $channel "module ${block}_wrapper ([join [dict keys $widths] {, }]);"
        dict for {base bits} $widths {
            set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
            puts $channel "  [dict get $directions $base] $range$base;"
        }
        set connections [lmap base [dict keys $widths] { string cat . $base ( $base ) }]
        puts $channel "  $block u_$block ([join $connections {, }]);"
        puts $channel endmodule
        close $channel

        # The view's bus bits are separate pins. Only the LEF groups them
        # into buses, which the wrapper's connections name.
        read_verilog $wrapper
        link_design ${block}_wrapper
        foreach pin [get_lib_pins -of_objects $cells] {
            set name [get_property $pin name]
            set net [get_nets -quiet -of_objects [get_pins -quiet u_$block/$name]]
            if {![llength $net] || [get_full_name $net] ne $name} {
                error "pin $name of the view is not on its port"
            }
        }

        # The view's clock-to-output arcs carry no derate, while its setup and
        # hold arcs hold the block's. The SDC's cell delay derate is therefore
        # left on the block, as on any cell, and touches only the former.
        set ::SIGNOFF_MODE $mode
        read_sdc [setting SDC]
        set_propagated_clock [all_clocks]

        write_figures $figures
    } message]} {
        set channel [open $figures w]
        puts $channel [list error [lindex [split $message \n] 0]]
        close $channel
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {[catch {
    set corner         [setting CORNER]
    set mode           [setting MODE]
    set summary        [setting SUMMARY]
    set view_lib       [setting VIEW_LIB]
    set view_lef       [setting VIEW_LEF]
    set tech_lef       [setting TECH_LEF]
    set top            [setting TOP_NETLIST]
    set partition      [setting PARTITION_NETLIST]
    set top_spef       [setting TOP_SPEF]
    set partition_spef [setting PARTITION_SPEF]
    set sdc            [setting SDC]
    set sram_lib       [setting SRAM_LIB]
    set cell_lib       [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach file [list $cell_lib $sram_lib $view_lib $view_lef $tech_lef $top $partition $top_spef $partition_spef $sdc] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    if {![dict exists $tolerances $corner]} {
        error "no tolerance for corner $corner"
    }
    set tolerance [dict get $tolerances $corner]
} message]} {
    result FAIL "liberty view" "could not run: $message"
    finish
}

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "as given"}]
result "" "liberty view" "$corner $mode, [file tail $view_lib] against flat timing, parasitics $parasitics"

set stem    [file rootname $summary]
set figures ${stem}_view.txt
set report  $stem.csv

# -----------------------------------------------------------------------------
# Slack of the view
# -----------------------------------------------------------------------------

file delete -force $figures
set ::env(COMPARE_SIDE) view
set ::env(VIEW_FIGURES) $figures
set started [clock milliseconds]
catch {exec [info nameofexecutable] -no_splash -exit $script > ${stem}_view.log 2>@1}
unset ::env(COMPARE_SIDE)
set view_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set view {}
if {[catch {
    if {![file exists $figures]} {
        error "the view session wrote no figures, see ${stem}_view.log"
    }
    set channel [open $figures]
    set status [gets $channel]
    if {$status ne "ok"} {
        close $channel
        error "view session: [lindex $status 1], see ${stem}_view.log"
    }
    while {[gets $channel line] >= 0} {
        dict set view [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
} message]} {
    result FAIL "liberty view" "could not run: $message"
    finish
}

# -----------------------------------------------------------------------------
# Flat slack
# -----------------------------------------------------------------------------

# As in flat timing: one corner, both levels' netlists linked from Liberty,
# and the extracted parasitics of each partition instance under its path.
# The SDC is read before any clock tree is known to it, so that its budgets
# count from the edge at clk, as the view's do.
set started [clock milliseconds]
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_verilog $partition
    read_verilog $top
    link_design timing_unit

    set instances [get_cells -filter {ref_name == compare_partition} *]
    if {[llength $instances] != 4} {
        error "[llength $instances] instances of compare_partition, 4 planned"
    }

    read_spef $top_spef
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $partition_spef
    }

    set ::SIGNOFF_MODE $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    write_figures ${stem}_flat.txt
    set flat_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # For the note alone. The mean arrival is measured once the tree counts as built.
    set ::clock_tree_built 1
    set latency [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]
} message]} {
    result FAIL "liberty view" "could not run: [lindex [split $message \n] 0]"
    finish
}

set flat {}
set channel [open ${stem}_flat.txt]
gets $channel
while {[gets $channel line] >= 0} {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

proc checked {value} {
    if {$value ne "none" && ![string is double -strict $value]} {
        error "unparsed figure '$value'"
    }
    return $value
}

proc shown {value} {
    expr {$value eq "none" ? "none" : [format "%.3f ns" $value]}
}

set compared   0
set untimed    {}
set mismatches {}
set worst      {setup {0 {}} hold {0 {}}}
set rows       {}

foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $view]]]] {
    if {[dict exists $left_out $port]} continue
    if {![dict exists $flat $port] || ![dict exists $view $port]} {
        set side [expr {[dict exists $flat $port] ? "view" : "flat netlist"}]
        lappend mismatches [list 1e9 "$port: no such port in the $side"]
        continue
    }
    lassign [dict get $flat $port] direction      flat_setup flat_hold
    lassign [dict get $view $port] view_direction view_setup view_hold
    if {$direction ne $view_direction} {
        lappend mismatches [list 1e9 "$port: $direction in the flat netlist, $view_direction in the view"]
        continue
    }
    set row [list $port $direction]
    set timed 0
    foreach check {setup hold} flat_value [list $flat_setup $flat_hold] view_value [list $view_setup $view_hold] {
        if {[catch {
            set flat_value [checked $flat_value]
            set view_value [checked $view_value]
        } message]} {
            lappend mismatches [list 1e9 "$port $check: $message"]
            lappend row $flat_value $view_value {}
            continue
        }
        if {$flat_value eq "none" && $view_value eq "none"} {
            lappend row none none {}
            continue
        }
        set timed 1
        if {$flat_value eq "none" || $view_value eq "none"} {
            lappend mismatches [list 1e9 "$port $check: flat [shown $flat_value], view [shown $view_value]"]
            lappend row $flat_value $view_value {}
            continue
        }
        set difference [expr {$view_value - $flat_value}]
        lappend row $flat_value $view_value [format %.4f $difference]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $port]
        }
        if {abs($difference) > $tolerance} {
            lappend mismatches [list [expr {abs($difference)}] [format "%s %s: flat %.3f ns, view %.3f ns, difference %+.3f ns" \
                $port $check $flat_value $view_value $difference]]
        }
    }
    if {$timed} {
        incr compared
        lappend rows $row
    } else {
        lappend untimed $port
    }
}

set channel [open $report w]
puts $channel "port,direction,flat_setup_ns,view_setup_ns,setup_difference_ns,flat_hold_ns,view_hold_ns,hold_difference_ns"
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

lassign [dict get $worst setup] setup_difference setup_port
lassign [dict get $worst hold]  hold_difference  hold_port
set figure [format "%d ports, worst setup %+.3f ns (%s), hold %+.3f ns (%s), tolerance %.3f ns" \
    $compared $setup_difference $setup_port $hold_difference $hold_port $tolerance]
if {$compared == 0} {
    result FAIL "liberty view" "no port compared"
} elseif {[llength $mismatches]} {
    result FAIL "liberty view" "$figure, [llength $mismatches] over it or unmatched"
    foreach mismatch [lrange [lsort -real -decreasing -index 0 $mismatches] 0 [expr {$worst_listed - 1}]] {
        note "  [lindex $mismatch 1]"
    }
} else {
    result PASS "liberty view" $figure
}

set reasons {}
dict for {port reason} $left_out {
    dict lappend reasons $reason $port
}
dict for {reason ports} $reasons {
    note "left out: [join $ports {, }] ($reason)"
}
if {[llength $untimed]} {
    note "untimed on both sides: [join $untimed {, }]"
}
note [format "budgets count from the clock edge at clk, not from the mean clock arrival of %.3f ns" $latency]
note "differences are view minus flat"
note [format "view session %.1f s, flat session %.1f s" $view_seconds $flat_seconds]
note "report: $report"
finish
