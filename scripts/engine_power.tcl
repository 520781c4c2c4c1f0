# -----------------------------------------------------------------------------
# engine_power.tcl
# Power of one level from a simulated run's activity
# -----------------------------------------------------------------------------

set summary_lines {}
set failures      0

proc result {status name figure} {
    global summary_lines failures
    if {$status eq "FAIL"} {
        incr failures
    }
    lappend summary_lines [format "%-4s  %-20s  %s" $status $name $figure]
}

proc figure {name value} {
    lappend ::summary_lines [format "%-4s  %-20s  %.3f" "" $name $value]
}

proc note {text} {
    lappend ::summary_lines [format "%-4s  %-20s  %s" "" "" $text]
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

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {[catch {
    set level    [setting LEVEL]
    set netlist  [setting NETLIST]
    set spef     [setting SPEF]
    set sdc      [setting SDC]
    set libs     [setting LIBS]
    set activity [setting ACTIVITY]
    set scope    [setting SCOPE]
    set report   [setting REPORT]
    foreach file [concat $libs [list $netlist $spef $sdc $activity]] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    # Top only: each partition's figure, and the SRAM estimate at 100 MHz
    set partition_summaries {}
    set sram_mw_100mhz 0.0
    if {$level eq "timing_unit"} {
        set partition_summaries [setting PARTITION_SUMMARIES]
        set sram_mw_100mhz [setting SRAM_MW_100MHZ]
    }
} message]} {
    result FAIL inputs "could not run: $message"
    finish
}

result "" power "$level, activity of $scope"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# One corner, the typical, as in sign-off's power check. The partitions and
# SRAMs of the top are cells of their Liberty views.
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set clock [lindex [all_clocks] 0]
    set period [get_property $clock period]
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
} message]} {
    result FAIL design "could not run: [lindex [split $message \n] 0]"
    finish
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The SAIF names nets, not pins, so each net's toggle count and time high go
# to every pin on it, and to the port that drives it. Names are compared
# without their escapes.
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

if {[catch {
    set channel [open $activity r]
    set path {}
    set in_nets 0
    set timescale_ps 1.0
    set duration 0
    array set toggles {}
    array set high {}
    array set low {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(\w+)\)} $line -> count unit]} {
            set timescale_ps [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1.0e6} $unit]}]
        } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend path [plain $name]
        } elseif {$line eq "(NET"} {
            set in_nets 1
        } elseif {$line eq ")"} {
            if {$in_nets} {
                set in_nets 0
            } else {
                set path [lrange $path 0 end-1]
            }
        } elseif {$in_nets && [join $path /] eq $scope} {
            if {[regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)} $line -> name t0 t1 tc]} {
                set name [plain $name]
                set toggles($name) $tc
                set high($name) $t1
                set low($name) $t0
            }
        }
    }
    close $channel
    set window_ns [expr {$duration * $timescale_ps / 1000.0}]
    if {[array size toggles] == 0 || $window_ns <= 0} {
        error "no nets under $scope, or no duration, in $activity"
    }
} message]} {
    result FAIL activity "could not read: $message"
    finish
}

# The run's clock must be the release's: two toggles a period of the SDC.
if {![info exists toggles($clock_port)] || $toggles($clock_port) == 0} {
    result FAIL clock "no toggles of $clock_port in the activity"
    finish
}
set run_period [expr {2.0 * $window_ns / $toggles($clock_port)}]
result [expr {abs($run_period - $period) < 0.0005 * $period ? "PASS" : "FAIL"}] clock \
    [format "%.3f ns in the run, %.3f ns in the SDC, window %.3f us" $run_period $period [expr {$window_ns / 1000.0}]]

set matched 0
set stuck 0
foreach net [get_nets *] {
    set name [plain [get_full_name $net]]
    if {![info exists toggles($name)]} continue
    incr matched
    set known [expr {$high($name) + $low($name)}]
    if {$known == 0} {
        incr stuck
        set duty 0.5
    } else {
        set duty [expr {double($high($name)) / $known}]
    }
    set per_period [expr {$toggles($name) * $period / $window_ns}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $per_period -duty $duty
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -activity $per_period -duty $duty
    }
}

# Share of the leaf pins on a net that took the run's activity. The pins of
# the free clock tree keep the clock's own, which the run's toggles equal.
set pins 0
set annotated 0
set clocked 0
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        switch [lindex [get_property $pin activity] 2] {
            user  { incr annotated }
            clock { incr clocked }
        }
    }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
result [expr {$share >= 95.0 ? "PASS" : "FAIL"}] annotated \
    [format "%d of %d pins from the run (%.1f%%), %d from the clock, %d nets matched, %d unknown throughout" \
        $annotated $pins $share $clocked $matched $stuck]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# design_power lists internal, switching, leakage and total for the design,
# then for its sequential, combinational, clock, macro and pad cells.
file mkdir [file dirname $report]
tee -quiet -file $report {report_power -digits 4}
set power [sta::design_power [sta::cmd_scene]]
proc milliwatts {power group kind} {
    set index [expr {4 * [lsearch {total sequential combinational clock macro pad} $group] \
        + [lsearch {internal switching leakage total} $kind]}]
    expr {1000.0 * [lindex $power $index]}
}

# The partitions' instances in the top carry only the switching of the nets
# that they drive, which sign-off leaves out with them.
set blocks [get_cells -quiet -filter {ref_name == compare_partition} *]
foreach kind {internal switching leakage} index {0 1 2} {
    set value [milliwatts $power total $kind]
    foreach block $blocks {
        set value [expr {$value - 1000.0 * [lindex [sta::instance_power $block [sta::cmd_scene]] $index]}]
    }
    figure ${kind}_mw $value
}
foreach group {sequential combinational clock} {
    figure ${group}_mw [milliwatts $power $group total]
}
set own_mw [expr {[milliwatts $power total total] - [milliwatts $power macro total]}]

if {$level ne "timing_unit"} {
    figure power_mw $own_mw
    finish
}

# The top counts each SRAM at its view's power and the estimate, which
# scales with the clock and is rounded to 0.1 mW as in the limits (7.2 mW at
# 8.333 ns), and each partition at its figure from its own activity.
# Sign-off counts every partition at its own run's, copy 0's, figure.
set sram_mw [expr {round($sram_mw_100mhz * 100.0 / $period) / 10.0}]
set srams [get_cells -filter {ref_name == sky130_sram_1kbyte_1rw1r_32x256_8} *]
set view_mw 0.0
foreach sram $srams {
    set view_mw [expr {$view_mw + 1000.0 * [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]}]
}
set partitions_mw 0.0
set copies_mw {}
foreach file $partition_summaries {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s+power_mw\s+([0-9.]+)$} $text -> value]} {
        result FAIL partitions "no power_mw in $file"
        finish
    }
    set partitions_mw [expr {$partitions_mw + $value}]
    lappend copies_mw $value
}
set estimate_mw [expr {[llength $srams] * $sram_mw}]
figure top_cells_mw $own_mw
figure sram_view_mw $view_mw
figure sram_estimate_mw $estimate_mw
figure partitions_mw $partitions_mw
figure power_mw [expr {$own_mw + $view_mw + $estimate_mw + $partitions_mw}]
figure power_copy_0_mw [expr {$own_mw + $view_mw + $estimate_mw + [llength $copies_mw] * [lindex $copies_mw 0]}]
note "[llength $srams] SRAMs at their view and $sram_mw mW each; partitions [join $copies_mw {, }] mW"
finish
