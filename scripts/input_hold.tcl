# -----------------------------------------------------------------------------
# input_hold.tcl
# Hold slack at every partition input, flat or alone
# -----------------------------------------------------------------------------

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

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# SCOPE is partition for the partition alone against its own budgets, or
# flat for both levels with the four copies in place.
if {[catch {
    set scope          [setting SCOPE]
    set corner         [setting CORNER]
    set mode           [setting MODE]
    set partition      [setting PARTITION_NETLIST]
    set partition_spef [setting PARTITION_SPEF]
    set sdc            [setting SDC]
    set sram_lib       [setting SRAM_LIB]
    set table          [setting TABLE]
    set cell_lib       [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    set files          [list $cell_lib $sram_lib $partition $partition_spef $sdc]
    if {$scope eq "flat"} {
        set top      [setting TOP_NETLIST]
        set top_spef [setting TOP_SPEF]
        lappend files $top $top_spef
    } elseif {$scope ne "partition"} {
        error "SCOPE must be flat or partition, not '$scope'"
    }
    foreach file $files {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
} message]} {
    result FAIL inputs "could not run: $message"
    finish
}

result "" "input hold" "$scope, $corner $mode"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_verilog $partition
    if {$scope eq "flat"} {
        read_verilog $top
        link_design timing_unit
        set instances [lmap cell [get_cells -filter {ref_name == compare_partition} *] { get_full_name $cell }]
        if {[llength $instances] != 4} {
            error "[llength $instances] instances of compare_partition, 4 planned"
        }
        read_spef $top_spef
        foreach instance $instances {
            read_spef -path $instance $partition_spef
        }
    } else {
        link_design compare_partition
        set instances {}
        read_spef $partition_spef
    }
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    result FAIL design "could not run: [lindex [split $message \n] 0]"
    finish
}

# -----------------------------------------------------------------------------
# Slack at each input
# -----------------------------------------------------------------------------

# Every partition input but the clock drives a pin buffer, so the hold slack
# at that buffer's input is the worst of every path that enters there. Alone,
# those paths start at the port's budget, and flat, at the registers that
# launch into it.
proc input_loads {port_name prefix} {
    if {$prefix eq ""} {
        set inside [get_nets -quiet -of_objects [get_ports $port_name]]
    } else {
        set inside [get_nets -quiet ${prefix}$port_name]
    }
    get_pins -quiet -of_objects $inside -filter "direction == input"
}

if {[catch {
    set ports {}
    foreach port [get_ports -filter "direction == input" *] {
        lappend ports [get_full_name $port]
    }
    if {$scope eq "flat"} {
        # Ports of the partition, read from its module
        set ports {}
        foreach pin [get_pins -of_objects [get_cells [lindex $instances 0]] -filter "direction == input"] {
            lappend ports [get_name $pin]
        }
    }
    set ports [lsort -dictionary [lsearch -all -inline -not -exact $ports clk]]
    if {![llength $ports]} {
        error "no input ports found"
    }

    set rows {}
    set copies [expr {$scope eq "flat" ? $instances : [list ""]}]
    foreach copy $copies {
        set prefix [expr {$copy eq "" ? "" : "$copy/"}]
        foreach port $ports {
            set loads [input_loads $port $prefix]
            if {![llength $loads]} {
                error "no load on ${prefix}$port"
            }
            set worst ""
            foreach load $loads {
                set slack [get_property $load slack_min]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend rows [list [expr {$copy eq "" ? "alone" : $copy}] $port $worst]
        }
    }
} message]} {
    result FAIL slack "could not run: [lindex [split $message \n] 0]"
    finish
}

set channel [open $table w]
puts $channel "copy,port,hold_slack_ns"
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

# -----------------------------------------------------------------------------
# Summary by copy and bus
# -----------------------------------------------------------------------------

# A port whose paths are all untimed has no slack, and is counted apart.
proc bus_of {port} {
    regsub {\[\d+\]$} $port {} bus
    return $bus
}

set groups {}
foreach row $rows {
    lassign $row copy port slack
    dict lappend groups "$copy [bus_of $port]" $slack
}
foreach key [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $key]
    set timed [lsearch -all -inline -not -exact $values ""]
    if {![llength $timed]} {
        note [format "%-28s %4d inputs, none timed" $key [llength $values]]
        continue
    }
    set worst [tcl::mathfunc::min {*}$timed]
    set below [llength [lmap value $timed { if {$value < 0} { set value } else continue }]]
    set status [expr {$below ? "FAIL" : "PASS"}]
    result $status $key [format "worst %.3f ns over %d timed of %d inputs, %d below 0" \
        $worst [llength $timed] [llength $values] $below]
}
note "table: $table"
finish
