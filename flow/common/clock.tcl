# -----------------------------------------------------------------------------
# clock.tcl
# Clock latency figures from the timer and block views
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Timer figures
# -----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, in one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $corner"
    }
    list $early $late
}

# Greatest rising slew at a pin, in one corner
proc clock_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 4 $pin }
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $slews]} {
        error "no slew at [get_full_name $pin] in $corner"
    }
    tcl::mathfunc::max {*}$slews
}

# Clock pins of the top's registers, SRAMs and partitions
proc top_clock_sinks {sram_name partition} {
    set registers  {}
    set srams      {}
    set partitions {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        switch -- [get_property [get_property $pin instance] ref_name] \
            $sram_name { lappend srams $pin } \
            $partition { lappend partitions $pin } \
            default    { lappend registers $pin }
    }
    list $registers $srams $partitions
}

# -----------------------------------------------------------------------------
# Branch match
# -----------------------------------------------------------------------------

# Arrivals are taken midway between early and late, since the partition's
# view carries no derate.
proc middle_arrival {pin corner} {
    lassign [clock_arrival $pin $corner] early late
    expr {($early + $late) / 2.0}
}

proc top_mean {corner} {
    global register_pins sram_pins
    set pins [concat $register_pins $sram_pins]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [middle_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

proc partition_mean {corner} {
    global partition_pins partition_libs
    set sum 0.0
    foreach pin $partition_pins {
        set slew [clock_slew $pin $corner]
        lassign [block_clock_latency [dict get $partition_libs $corner] clk $slew] low high
        set sum [expr {$sum + [middle_arrival $pin $corner] + ($low + $high) / 2.0}]
    }
    expr {$sum / [llength $partition_pins]}
}

# Mean arrival at the top's sinks less that at the partitions' registers, at
# each corner. The top's mean moves with its head, so only the head is timed
# again for each pair of sizes.
proc branch_gaps {top_head top_offset} {
    lmap corner [dict keys $::corners] {
        expr {[dict get $top_offset $corner] + [middle_arrival [get_pins $top_head/X] $corner]
              - [partition_mean $corner]}
    }
}

proc gap_text {gaps} {
    join [lmap corner [dict keys $::corners] gap $gaps { format "%s %.3f" $corner $gap }] ", "
}

# Sizes the match buffers at the heads of the two branches for the least gap
# at the worse corner, and returns the gaps before and after and the sizes.
proc match_branches {partition_match top_match top_head match_cells} {
    set top_offset {}
    foreach corner [dict keys $::corners] {
        dict set top_offset $corner [expr {[top_mean $corner] - [middle_arrival [get_pins $top_head/X] $corner]}]
    }
    set before [branch_gaps $top_head $top_offset]
    set best {}
    foreach partition_cell $match_cells {
        replace_cell [get_cells $partition_match] $partition_cell
        foreach top_cell $match_cells {
            replace_cell [get_cells $top_match] $top_cell
            set worst [tcl::mathfunc::max {*}[lmap gap [branch_gaps $top_head $top_offset] { expr {abs($gap)} }]]
            if {![llength $best] || $worst < [lindex $best 0]} {
                set best [list $worst $partition_cell $top_cell]
            }
        }
    }
    lassign $best worst partition_cell top_cell
    replace_cell [get_cells $partition_match] $partition_cell
    replace_cell [get_cells $top_match] $top_cell
    list $before [branch_gaps $top_head $top_offset] $partition_cell $top_cell
}

# -----------------------------------------------------------------------------
# Block views
# -----------------------------------------------------------------------------

proc table_value {index values x} {
    set count [llength $index]
    if {$count == 1} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < $count - 1} {incr i} {
        if {$x < [lindex $index $i]} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Earliest and latest register clock arrival inside a hardened block, from
# the clock tree paths of its Liberty view, for a rising edge of the given
# slew at its clock pin.
proc block_clock_latency {liberty_file clock_pin slew} {
    set channel [open $liberty_file]
    set text    [read $channel]
    close $channel

    set templates {scalar 0}
    foreach {-> name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
        if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
            dict set templates $name [split [string map {" " ""} $index] ,]
        }
    }

    if {![regexp -indices "pin\\s*\\(\\s*\"?$clock_pin\"?\\s*\\)" $text found]} {
        error "$liberty_file has no pin $clock_pin"
    }
    set group [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*pin\s*\(} $group next]} {
        set group [string range $group 0 [lindex $next 0]]
    }

    set latency {}
    set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}
    foreach {-> side template values} [regexp -all -inline $pattern $group] {
        set values [split [string map {" " ""} $values] ,]
        dict set latency $side [table_value [dict get $templates $template] $values $slew]
    }
    if {![dict exists $latency min] || ![dict exists $latency max]} {
        error "$liberty_file gives $clock_pin no clock tree path; write the view with propagated clocks"
    }
    list [dict get $latency min] [dict get $latency max]
}
