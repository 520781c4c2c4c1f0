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
