# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat slack or clock arrival across both levels
# -----------------------------------------------------------------------------

# Limits of the specification
set latency_limit 7.5
set skew_limit    0.7

set path_count    10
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

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {[catch {
    set measure        [setting MEASURE]
    set corner         [setting CORNER]
    set mode           [setting MODE]
    set top            [setting TOP_NETLIST]
    set partition      [setting PARTITION_NETLIST]
    set top_spef       [setting TOP_SPEF]
    set partition_spef [setting PARTITION_SPEF]
    set parasitics     [setting PARASITICS]
    set sdc            [setting SDC]
    set sram_lib       [setting SRAM_LIB]
    set report_dir     [setting REPORT_DIR]
    set cell_lib       [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    if {$measure ni {timing clock}} {
        error "MEASURE must be timing or clock, not '$measure'"
    }
    foreach file [list $cell_lib $sram_lib $top $partition $top_spef $partition_spef $sdc] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
} message]} {
    result FAIL inputs "could not run: $message"
    finish
}

set title [expr {$measure eq "timing" ? "flat timing" : "clock arrival"}]
result "" $title "$corner $mode, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# One corner a session, so that no view mixes two corners' delays. The
# design is linked from Liberty alone, with the partition as a module.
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

    # The SDC then counts port budgets from the clock tree's mean arrival.
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    file mkdir $report_dir
    set report [file join $report_dir ${measure}_${corner}_$mode.rpt]
    tee -quiet -file $report {report_parasitic_annotation}

    if {$measure eq "timing"} {
        set clock [lindex [all_clocks] 0]
        note [format "port delays count from the mean clock arrival over both levels, %.3f ns" \
            [mean_clock_arrival [get_name $clock]]]
    }
} message]} {
    result FAIL design "could not run: [lindex [split $message \n] 0]"
    finish
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set driver_kinds {
    spare   "spare cells (spare_*)"
    tie     "tie cells (conb_1)"
    antload "antenna load buffers (*antload*)"
    open    "other outputs with no load"
    other   "other drivers"
}

# First match in the order of driver_kinds
proc driver_kind {object loads} {
    set name [get_full_name $object]
    set cell [get_cells -quiet -of_objects $object]
    if {[string match spare_* [file tail [file dirname $name]]]} {
        return spare
    }
    if {$cell ne "" && [string match *__conb_* [get_property $cell ref_name]]} {
        return tie
    }
    if {[string match *antload* [file dirname $name]]} {
        return antload
    }
    if {$loads == 0} {
        return open
    }
    return other
}

proc load_count {object} {
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return 0
    }
    llength [sta::net_load_pins $net]
}

# A pin with a finite setup or hold slack lies on a timed path. Clock tree
# pins count too, since they carry the slack of the registers they clock.
proc is_timed {object} {
    foreach side {max min} {
        set slack [get_property $object slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            return 1
        }
    }
    return 0
}

# No data path runs through a clock tree pin, so the first sink that the tree
# reaches from it is named instead.
proc clock_sink {pin} {
    set front [list $pin]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                continue
            }
            foreach load [sta::net_load_pins $net] {
                set clocked {}
                foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter {direction == output}] {
                    if {[sta::is_clock $output]} {
                        lappend clocked $output
                    }
                }
                if {![llength $clocked]} {
                    return [get_full_name $load]
                }
                lappend next {*}$clocked
            }
        }
        set front $next
    }
    return "no sink"
}

proc timed_endpoint {object} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -through $object -path_delay $side] 0]
        if {$path ne ""} {
            return [get_full_name [$path endpoint]]
        }
    }
    clock_sink $object
}

# Every line of the annotation report must be read, or the check fails.
proc read_annotation {text} {
    set drivers [dict create unannotated {} partial {}]
    set expected {}
    set section ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend drivers $section $name
            continue
        } else {
            error "unparsed line of the annotation report: '$line'"
        }
        if {[dict exists $expected $section]} {
            error "two counts of $section drivers in the annotation report"
        }
        dict set expected $section $count
    }
    foreach section {unannotated partial} {
        if {![dict exists $expected $section]} {
            error "no count of $section drivers in the annotation report"
        }
        if {[llength [dict get $drivers $section]] != [dict get $expected $section]} {
            error "[llength [dict get $drivers $section]] $section drivers listed, [dict get $expected $section] counted"
        }
    }
    return $drivers
}

if {[catch {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set drivers [read_annotation $annotation]

    set counts {}
    foreach {kind label} $driver_kinds {
        dict set counts $kind 0
    }
    set loaded  0
    set failing {}
    set channel [open [file join $report_dir unannotated_${measure}_${corner}_$mode.csv] w]
    puts $channel "driver,annotation,kind,loads,timed"
    foreach annotation {unannotated partial} {
        foreach name [dict get $drivers $annotation] {
            set object [get_pins -quiet $name]
            if {$object eq ""} {
                set object [get_ports -quiet $name]
            }
            if {[llength $object] != 1} {
                error "[llength $object] pins or ports named $name"
            }
            set loads [load_count $object]
            set kind  [driver_kind $object $loads]
            set timed [expr {$loads > 0 && [is_timed $object]}]
            if {$annotation eq "unannotated"} {
                dict incr counts $kind
                if {$loads > 0} {
                    incr loaded
                }
            }
            if {$timed} {
                lappend failing $object
            }
            puts $channel "[get_full_name $object],$annotation,$kind,$loads,$timed"
        }
    }
    close $channel

    set total   [llength [dict get $drivers unannotated]]
    set partial [llength [dict get $drivers partial]]
    set counted 0
    foreach {kind label} $driver_kinds {
        incr counted [dict get $counts $kind]
    }
    if {$counted != $total} {
        error "driver kinds add up to $counted, not $total"
    }

    set figure "$total drivers without parasitics, $partial with parasitics in part"
    if {[llength $failing]} {
        result FAIL parasitics "$figure, [llength $failing] of them on timed paths"
        note "first drivers on timed paths, each with an endpoint or clock pin that it reaches:"
        foreach object [lrange $failing 0 4] {
            note "  [get_full_name $object] -> [timed_endpoint $object]"
        }
    } else {
        result PASS parasitics "$figure, none on a timed path"
    }
    foreach {kind label} $driver_kinds {
        note [format "%6d  %s" [dict get $counts $kind] $label]
    }
    note [format "%6d  %s" $loaded "with loads, of all kinds"]
} message]} {
    result FAIL parasitics "could not run: [lindex [split $message \n] 0]"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Levels that a path's data passes through, in order: top, or P0 to P3.
# The path's pins run from its end back to its clock source.
proc path_levels {path} {
    set start [file dirname [get_full_name [$path startpoint]]]
    set pins {}
    foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        lappend pins $name
        if {[string equal -length [string length $start] $start $name] && $start ne "."} break
    }
    set levels {}
    foreach name [lreverse $pins] {
        set level top
        if {[regexp {^u_partition_(\d+)/} $name -> index]} {
            set level P$index
        }
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    join $levels " > "
}

proc path_line {path} {
    format "%8s  %s -> %s  (%s)" [ns [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [path_levels $path]
}

if {$measure eq "timing"} {
    if {[catch {
        set boundary [get_pins -of_objects $instances]
        foreach {check side} {setup max hold min} {
            set worst [worst_slack -$side]
            set total [total_negative_slack -$side]
            set count [sta::endpoint_violation_count $side]
            result [expr {$worst < 0 ? "FAIL" : "PASS"}] $check \
                [format "wns %.3f ns, tns %.3f ns, %d endpoints below 0" $worst $total $count]

            note "worst $check paths:"
            set paths [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
            foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
                note "  [path_line $path]"
            }
            note "worst $check paths across a partition edge:"
            set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count -sort_by_slack]
            foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
                note "  [path_line $path]"
            }

            tee -quiet -append -file $report \
                [list report_checks -path_delay $side -group_path_count $path_count -format end]
            tee -quiet -append -file $report \
                [list report_checks -path_delay $side -fields {slew cap fanout}]
            tee -quiet -append -file $report \
                [list report_checks -through $boundary -path_delay $side -fields {slew cap fanout}]
        }
    } message]} {
        result FAIL slack "could not run: [lindex [split $message \n] 0]"
    }
    note "report: $report"
    finish
}

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------

# Every register of both levels and every SRAM clock pin is a sink. Latency is
# the late arrival of the rising edge, and skew is taken between arrivals
# midway from early to late, so that the derates do not count as skew.
if {[catch {
    set sram_name [file rootname [file tail $sram_lib]]
    set srams [get_cells -hierarchical -filter "ref_name == $sram_name" *]
    # The spare flip-flops of release 1.2 have their clock pins tied low by
    # design, so they are no sinks of the tree. One that a fix has joined to
    # the clock is a sink like any other register.
    set sinks {}
    set spares 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[regexp {(^|/)spare_r\d+_c\d+_dff_\d+/} [get_full_name $pin]] && ![sta::is_clock $pin]} {
            incr spares
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_name} {
            lappend sinks $pin
        }
    }
    if {$spares} {
        note "$spares spare flip-flops left out, their clock pins tied low"
    }
    set register_count [llength $sinks]
    set sram_count 0
    foreach sram $srams {
        foreach pin [get_pins -of_objects $sram -filter {direction == input}] {
            if {[sta::is_clock $pin]} {
                lappend sinks $pin
                incr sram_count
            }
        }
    }
    if {$sram_count == 0 || $sram_count != 2 * [llength $srams]} {
        error "$sram_count SRAM clock pins on [llength $srams] SRAMs"
    }

    set arrivals {}
    set unclocked {}
    set channel [open [file join $report_dir clock_${corner}_$mode.csv] w]
    puts $channel "pin,early_ns,late_ns"
    foreach pin $sinks {
        set name  [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            lappend unclocked $name
            continue
        }
        puts $channel "$name,$early,$late"
        set group top
        if {[regexp {^(u_partition_\d+)/} $name -> instance]} {
            set group $instance
        } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_name} {
            set group srams
        }
        dict lappend arrivals $group [list [expr {($early + $late) / 2.0}] $late $name]
    }
    close $channel
} message]} {
    result FAIL clock "could not run: [lindex [split $message \n] 0]"
    finish
}

# Arrivals by group, then over all sinks
set everything {}
foreach group [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $group]]
    set latest [lindex [lsort -real -index 1 $sorted] end]
    note [format "%-14s %6d sinks, arrival %.3f to %.3f ns, late %.3f ns" $group [llength $sorted] \
        [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $latest 1]]
    lappend everything [lindex $sorted 0] [lindex $sorted end] $latest
}
if {![llength $everything]} {
    result FAIL clock "no sink has a clock arrival"
    finish
}
set earliest [lindex [lsort -real -index 0 $everything] 0]
set furthest [lindex [lsort -real -index 0 $everything] end]
set latest   [lindex [lsort -real -index 1 $everything] end]

if {[llength $unclocked]} {
    result FAIL "clocked sinks" "[llength $unclocked] sinks without a clock arrival, first: [lindex $unclocked 0]"
}

set skew [expr {[lindex $furthest 0] - [lindex $earliest 0]}]
result [expr {[lindex $latest 1] <= $latency_limit ? "PASS" : "FAIL"}] "insertion delay" \
    [format "%.3f ns (at most %.1f) at %s" [lindex $latest 1] $latency_limit [lindex $latest 2]]
result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] skew \
    [format "%.3f ns (at most %.1f) over %d registers and %d SRAM clock pins" \
        $skew $skew_limit $register_count $sram_count]
note [format "earliest %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 2]]
note [format "latest   %.3f ns at %s" [lindex $furthest 0] [lindex $furthest 2]]
finish
