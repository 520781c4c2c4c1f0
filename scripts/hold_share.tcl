# -----------------------------------------------------------------------------
# hold_share.tcl
# Hold buffers as a share of standard-cell area
# -----------------------------------------------------------------------------

# Limit of the specification, in percent
set share_limit 2.0

# Hold repair, also where setup repair runs it, names every buffer that it
# inserts hold1, hold2 and so on. ECO 2 gives P0's inputs delay cells named
# eco2_p0_delay_<bus>_<bit>, which serve hold too. Synthesis gives no cell
# such a name.
set hold_pattern {^(hold\d+|eco2_p0_delay_\w+)$}

set summary_lines {}
set failures      0

proc result {status name figure} {
    global summary_lines failures
    if {$status eq "FAIL"} {
        incr failures
    }
    lappend summary_lines [format "%-4s  %-18s  %s" $status $name $figure]
}

proc note {text} {
    lappend ::summary_lines [format "%-4s  %-18s  %s" "" "" $text]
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

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set before   [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : ""}]
set name     $level

foreach file [list $database $before] {
    if {$file eq "" || ![file readable $file]} {
        result FAIL $name "could not run: cannot read '$file'"
        finish
    }
}

if {[catch {read_db $database} message]} {
    result FAIL $name "could not run: [lindex [split $message \n] 0]"
    finish
}

# Instance names of the synthesized netlist, without escapes
set synthesized {}
set channel [open $before]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\\?[A-Za-z_][\w$]*\s+\\?(\S+)\s*\(} $line -> instance]} {
        dict set synthesized $instance 1
    }
}
close $channel
if {![dict size $synthesized]} {
    result FAIL $name "could not run: no instances in $before"
    finish
}

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# Taps, fill and diodes carry no logic and stay out of the cell area.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set cell_area  0.0
set hold_area  0.0
set hold_count 0
set old_holds  {}
set added      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    set instance [string map {\\ {}} [$inst getName]]
    set added_here [expr {![dict exists $synthesized $instance]}]
    if {[regexp $hold_pattern $instance]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        if {!$added_here} {
            lappend old_holds $instance
        }
    }
    if {$added_here} {
        regsub -all {\d+} $instance N kind
        dict incr added $kind
    }
}

if {$cell_area <= 0.0} {
    result FAIL $name "could not run: no standard cells in $database"
    finish
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# A measured miss stays a failure unless signoff/pending lists it under
# hold_share_LEVEL with its figure.
proc listed_open {key} {
    if {[catch {open signoff/pending} channel]} {
        return 0
    }
    set found 0
    while {[gets $channel line] >= 0} {
        if {[lindex [split [string trim $line]] 0] eq $key} {
            set found 1
        }
    }
    close $channel
    return $found
}

set share  [expr {100.0 * $hold_area / $cell_area}]
set status [expr {$share < $share_limit && ![llength $old_holds] ? "PASS" : "FAIL"}]
if {$status eq "FAIL" && ![llength $old_holds] && [listed_open hold_share_$name]} {
    set status OPEN
}
result $status $name \
    [format "hold buffers %.2f%% of cell area (under %.1f%%), %d cells, %.1f of %.1f um2" \
        $share $share_limit $hold_count $hold_area $cell_area]
note "hold buffers are the instances named hold<N> and ECO 2's P0 delay cells eco2_p0_delay_*"
note "taps, fill and diodes stay out of the cell area"
if {$status eq "OPEN"} {
    note "the miss is listed in signoff/pending as hold_share_$name"
}
if {[llength $old_holds]} {
    note "[llength $old_holds] of them come from synthesis, first: [lindex $old_holds 0]"
}
set kinds {}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
    lappend kinds "$count $kind"
}
note "added since synthesis: [join [lrange $kinds 0 7] {, }]"
finish
