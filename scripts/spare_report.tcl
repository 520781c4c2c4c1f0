# -----------------------------------------------------------------------------
# spare_report.tcl
# Spare-cell groups, their wiring and register distance
# -----------------------------------------------------------------------------

# Goal of the Timing Unit Specification, section 13 (Manhattan, um)
set spare_goal 150.0

set name_pattern {^spare_r(\d+)_c(\d+)_((tie|dff|mux|nand|nor|ao|xor)_0|inv_[01])$}
set kinds        {tie dff mux inv nand nor ao xor}

# Flip-flops and latches of the library, plain, scan and enabled. The
# databases hold dfrtp, sdfxtp, sdfrtp, sdfstp and sedfxtp. Clock gates
# (dlclkp, sdlclkp) and delay cells (dlygate, dlymetal) are left out.
set register_pattern {^sky130_fd_sc_hd__(s?e?df|dl[rx])[a-z]+_\d+$}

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

proc setting {variable} {
    expr {[info exists ::env($variable)] ? $::env($variable) : ""}
}

# A check that finds problems gives their count and the first of them.
proc check {name count problem first passed} {
    if {$count} {
        result FAIL $name "$count $problem, first: $first"
    } else {
        result PASS $name $passed
    }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set level    [setting LEVEL]
set database [setting DB]
set pending  [setting PENDING]
set list     [setting LIST]

if {$level ni {compare_partition timing_unit}} {
    result FAIL "spare cells" "could not run: LEVEL '$level' is not compare_partition or timing_unit"
    finish
}
foreach {variable file} [list DB $database PENDING $pending LIST $list] {
    if {$file eq ""} {
        result FAIL "spare cells" "could not run: $variable is not set"
        finish
    }
    if {$variable ne "LIST" && ![file readable $file]} {
        result FAIL "spare cells" "could not run: cannot read $variable '$file'"
        finish
    }
}

if {[catch {read_db $database} message]} {
    result FAIL "spare cells" "could not run: read_db $database: [lindex [split $message \n] 0]"
    finish
}

result "" "spare cells" "$level, $database"

# -----------------------------------------------------------------------------
# Spares and registers
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set unparsed  {}
set spares    {}
set groups    [dict create]
set by_kind   [dict create]
set area      0.0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [string map {\\ {}} [$inst getName]]
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # Anything named spare_ is a spare, parsed or not, so never a register.
    if {[string match spare_* $name]} {
        if {![regexp $name_pattern $name -> row column]} {
            lappend unparsed $name
            continue
        }
        set kind [lindex [split $name _] 3]
        lappend spares [list $row $column $name $inst]
        dict lappend groups "$row $column" [list $x $y $kind]
        dict incr by_kind $kind
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
        continue
    }

    if {![$master isBlock] && [regexp $register_pattern [$master getName]]} {
        lappend registers [list $name $x $y]
    }
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Centres and flip-flops
set centres  {}
set flopless 0
dict for {key cells} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach cell $cells {
        lassign $cell x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    lappend centres [list $key [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}]]
    if {"dff" ni [lmap cell $cells {lindex $cell 2}]} {
        incr flopless
    }
}

set group_count [dict size $groups]
if {$group_count} {
    result PASS "spare groups" [format "%d groups, %d with a flip-flop and %d without" \
        $group_count [expr {$group_count - $flopless}] $flopless]
} else {
    result FAIL "spare groups" "no spare group found"
}

set counts {}
foreach kind $kinds {
    if {[dict exists $by_kind $kind]} {
        lappend counts "[dict get $by_kind $kind] $kind"
    }
}
if {$group_count} {
    note "cells by kind: [join $counts {, }]"
    note [format "spare area %.1f um2 in %d cells" $area [llength $spares]]
}

# -----------------------------------------------------------------------------
# Names and wiring
# -----------------------------------------------------------------------------

if {[llength $spares] || [llength $unparsed]} {
    check "spare names" [llength $unparsed] "spare_ names that do not parse" [lindex $unparsed 0] \
        "[llength $spares] names parse as spare_r<row>_c<column>_<kind>_<index>"
}

# A pin on a signal net marks its spare as used, and the fix owns its pins.
# A pin left floating or moved to another group's tie net is no use, so the
# input and output checks still fail on it.
set tie_net_pattern {^spare_r\d+_c\d+_tie_low$}
set used       [dict create]
set used_names [dict create]
set unused     {}
foreach spare $spares {
    lassign $spare row column name inst
    set in_use 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![regexp $tie_net_pattern [$net getName]]} {
            set in_use 1
        }
    }
    if {$in_use} {
        dict lappend used "$row $column" [join [lrange [split $name _] 3 end] _]
        dict set used_names $name 1
    } else {
        lappend unused $spare
    }
}

set used_count 0
dict for {key cells} $used {
    incr used_count [llength $cells]
}
set complete [lmap centre $centres {
    if {[dict exists $used [lindex $centre 0]]} continue
    set centre
}]

if {$group_count} {
    result "" "spare use" [format "%d of %d spares used, in %d groups, %d of %d groups complete" \
        $used_count [llength $spares] [dict size $used] [llength $complete] $group_count]
    foreach key [lsort -dictionary [dict keys $used]] {
        note "used in r[join $key _c]: [join [lsort [dict get $used $key]] {, }]"
    }
}

# Tie cells
set untied {}
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key row column
    set tie [$block findInst spare_r${row}_c${column}_tie_0]
    if {[dict exists $used_names spare_r${row}_c${column}_tie_0]} continue
    set low [$block findNet spare_r${row}_c${column}_tie_low]
    if {$tie eq "NULL" || $low eq "NULL" || [[$tie findITerm LO] getNet] ne $low} {
        lappend untied r${row}_c$column
    }
}

# Inputs and outputs
set inputs  0
set loose   {}
set outputs 0
set driving {}
foreach spare $unused {
    lassign $spare row column name inst
    set low spare_r${row}_c${column}_tie_low
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin $name/[$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net eq "NULL" || [$net getName] ne $low} {
                lappend loose $pin
            }
        } elseif {$pin ne "spare_r${row}_c${column}_tie_0/LO"} {
            incr outputs
            if {$net ne "NULL"} {
                lappend driving $pin
            }
        }
    }
}

if {$group_count} {
    check "spare ties" [llength $untied] "groups without a tie cell driving their tie net" \
        [lindex $untied 0] "every group has its tie cell driving spare_rR_cC_tie_low"
    check "spare inputs" [llength $loose] "of $inputs inputs of unused spares not on their group's tie net" \
        [lindex $loose 0] "$inputs inputs of unused spares on their group's tie net"
    set loose_pins {}
    foreach pin $loose {
        regexp {_([a-z]+)_\d+/(\S+)$} $pin -> kind pin_name
        dict incr loose_pins "$kind $pin_name"
    }
    if {[dict size $loose_pins]} {
        note "loose by pin: [join [lmap {pin count} $loose_pins {string cat "$count " $pin}] {, }]"
    }
    check "spare outputs" [llength $driving] "of $outputs outputs of unused spares connected" \
        [lindex $driving 0] "$outputs outputs of unused spares left open besides the tie cells' LO"
}

# -----------------------------------------------------------------------------
# Distance
# -----------------------------------------------------------------------------

# Nearest complete group, since a used group may lack the cell a later fix needs
set distances {}
foreach register $registers {
    lassign $register name x y
    set nearest {}
    foreach centre $complete {
        lassign $centre key group_x group_y
        set distance [expr {(abs($x - $group_x) + abs($y - $group_y)) / $units}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $key]
        }
    }
    if {[llength $nearest]} {
        lappend distances [list $name {*}$nearest]
    }
}
set distances [lsort -real -decreasing -index 1 $distances]

set beyond 0
foreach entry $distances {
    if {[lindex $entry 1] > $spare_goal} {
        incr beyond
    }
}

# A miss of the goal stays a failure unless PENDING lists it under
# spare_distance_LEVEL.
set pending_key spare_distance_$level
set listed      0
set channel     [open $pending]
while {[gets $channel line] >= 0} {
    if {[lindex [split [string trim $line]] 0] eq $pending_key} {
        set listed 1
    }
}
close $channel

if {![llength $registers]} {
    result FAIL "spare distance" "no register found"
} elseif {![llength $complete]} {
    result FAIL "spare distance" "[llength $registers] registers and no complete group to measure them against"
} else {
    lassign [lindex $distances 0] worst_name worst
    set figure [format "%d registers, worst %.1f um at %s, %d beyond the goal of %.0f um" \
        [llength $registers] $worst $worst_name $beyond $spare_goal]
    if {!$beyond} {
        result PASS "spare distance" $figure
    } elseif {$listed} {
        result OPEN "spare distance" "$figure, listed in pending as $pending_key"
    } else {
        result FAIL "spare distance" $figure
    }
    foreach entry [lrange $distances 0 4] {
        lassign $entry name distance group
        note [format "%7.1f um  %s  (group r%s_c%s)" $distance $name {*}$group]
    }
}

# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------

set rows {}
foreach spare $spares {
    lassign $spare row column name inst
    set box [$inst getBBox]
    lappend rows [list $row $column $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [dict exists $used_names $name]]
}
# Sorts are stable, so the last key sorted is the first key of the list.
set rows [lsort -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

if {[catch {
    set channel [open $list w]
    puts $channel "instance,master,x_um,y_um,group,used"
    foreach entry $rows {
        lassign $entry row column name master x y in_use
        puts $channel [format "%s,%s,%.3f,%.3f,r%d_c%d,%d" $name $master $x $y $row $column $in_use]
    }
    close $channel
} message]} {
    result FAIL "spare list" "could not write $list: $message"
} else {
    note "spare list: $list, [llength $rows] cells"
}
finish
