# -----------------------------------------------------------------------------
# endpoint_report.tcl
# Failing setup endpoints across both levels, path by path
# -----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set corner         [setting CORNER]
set mode           [setting MODE]
set top            [setting TOP_NETLIST]
set partition      [setting PARTITION_NETLIST]
set sdc            [setting SDC]
set sram_lib       [setting SRAM_LIB]
set report_dir     [setting REPORT_DIR]
set clock_tree     [setting CLOCK_TREE 1]
set path_count     [setting PATH_COUNT 20]
set near_slack     [setting NEAR_SLACK none]
set top_spef       [setting TOP_SPEF none]
set partition_spef [setting PARTITION_SPEF none]
set cell_lib       [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach file [list $cell_lib $sram_lib $top $partition $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $partition
read_verilog $top
link_design timing_unit

set instances [get_cells -filter {ref_name == compare_partition} *]
if {[llength $instances] != 4} {
    error "[llength $instances] instances of compare_partition, 4 planned"
}

# Synthesis netlists have no parasitics yet, so their wires count as ideal.
if {$top_spef ne "none"} {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $partition_spef
    }
}

# Before the clock tree is built the clock stays ideal, and the port budgets
# count from the clock edge itself.
set ::clock_tree_built $clock_tree
set ::SIGNOFF_MODE $mode
read_sdc $sdc
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

set clock     [lindex [all_clocks] 0]
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

file mkdir $report_dir
set stem [file join $report_dir endpoints_${corner}_$mode]

# -----------------------------------------------------------------------------
# Path figures
# -----------------------------------------------------------------------------

proc level_of {name} {
    if {[regexp {^u_partition_(\d+)/} $name -> index]} {
        return P$index
    }
    return top
}

# Late arrival of one clock edge at a pin. The pin's arrival property would
# also take data arrivals, which an ideal clock pin can carry.
proc clock_arrival {pin edge} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set clock [get_name $::clock]
    if {$edge eq "fall"} {
        set pattern "\\($clock v\\) r \\S+ f \\S+:(\\S+)"
    } else {
        set pattern "\\($clock \\^\\) r \\S+:(\\S+)"
    }
    if {![regexp $pattern $text -> late] || ![string is double -strict $late]} {
        error "no $edge arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

# Latency of the clock edge that launched the path, its arrival at the
# register's clock pin, and the edge. The SRAMs launch their read data on
# the falling edge.
proc launch_clock {path_end} {
    set pins  [[$path_end path] pins]
    set first [[lindex [$path_end points] 0] pin]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $first] + 1}]]
    if {$clock_pin eq "" || ![sta::is_clock $clock_pin]} {
        return {}
    }
    set edges [get_timing_edges -from $clock_pin -to $first]
    if {![llength $edges]} {
        return {}
    }
    set edge [[lindex [[lindex $edges 0] timing_arcs] 0] from_edge_name]
    set arrival [clock_arrival $clock_pin $edge]
    set latency [expr {$edge eq "fall" ? $arrival - $::fall_edge : $arrival}]
    return [list $latency $arrival $edge]
}

set repeater_cells {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)}

# Each step of the data path is a cell arc when it stays in one instance and
# a wire when it crosses to the next. Buffers and inverters count apart as
# well, since repair adds them for distance rather than function.
proc path_row {path_end} {
    set points [$path_end points]
    set levels {}
    set logic 0.0
    set buffering 0.0
    set wire 0.0
    set stages 0
    set previous ""
    foreach point $points {
        set pin  [$point pin]
        set name [get_full_name $pin]
        set level [level_of $name]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
        set arrival [$point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - [lindex $previous 1]}]
            if {[file dirname $name] eq [file dirname [lindex $previous 0]] && [file dirname $name] ne "."} {
                set logic [expr {$logic + $step}]
                incr stages
                if {[regexp $::repeater_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
                    set buffering [expr {$buffering + $step}]
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $name $arrival]
    }

    set first_arrival [sta::time_sta_ui [[lindex $points 0] arrival]]
    set launch [launch_clock $path_end]
    if {![llength $launch]} {
        set launch_text "-"
        set edge "-"
        set to_q [format %.3f $first_arrival]
    } else {
        set launch_text [format %.3f [lindex $launch 0]]
        set edge [lindex $launch 2]
        set to_q [format %.3f [expr {$first_arrival - [lindex $launch 1]}]]
    }
    set capture "-"
    if {![$path_end is_path_delay]} {
        set capture [ns [$path_end target_clk_delay]]
    }

    list [ns [$path_end slack]] \
        [get_full_name [$path_end endpoint]] \
        [get_full_name [$path_end startpoint]] \
        [join $levels ">"] \
        [$path_end check_role] \
        $edge $launch_text $capture $to_q [ns $logic] [ns $buffering] [ns $wire] $stages \
        [ns [$path_end margin]] [ns [$path_end check_crpr]] \
        [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]]
}

set columns {slack endpoint startpoint levels check launch_edge launch_clock capture_clock
    clock_to_q logic buffering wire stages margin crpr arrival required}

proc write_table {file path_ends} {
    set channel [open $file w]
    puts $channel [join $::columns \t]
    foreach path_end $path_ends {
        puts $channel [join [path_row $path_end] \t]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Failing endpoints
# -----------------------------------------------------------------------------

set violations [sta::endpoint_violation_count max]
set failing [find_timing_paths -path_delay max -group_path_count [expr {$violations + 100}] \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
write_table $stem.tsv $failing

# Endpoints that pass by less than NEAR_SLACK, for choosing fixes by margin
if {$near_slack ne "none"} {
    set near [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $near_slack -sort_by_slack]
    write_table ${stem}_near.tsv $near
}

# The worst path into each output port, failing or not, so that every output
# shows how its arrival splits.
set ports {}
foreach port [all_outputs] {
    lappend ports [get_full_name $port]
}
set outputs {}
foreach port [lsort -dictionary $ports] {
    set found [find_timing_paths -path_delay max -to [get_ports $port]]
    if {[llength $found]} {
        lappend outputs [lindex $found 0]
    }
}
write_table ${stem}_outputs.tsv $outputs

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $stem.rpt

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set parasitics [expr {$top_spef eq "none" ? "none" : "[file tail $top_spef], [file tail $partition_spef]"}]
set clocks     [expr {$clock_tree ? "propagated" : "ideal"}]
set lines [list \
    [format "%-10s %s %s, period %.3f ns, clocks %s, parasitics %s" timing $corner $mode \
        [sta::time_sta_ui [$clock period]] $clocks $parasitics] \
    [format "%-10s wns %.3f ns, tns %.3f ns, %d endpoints below 0, %d listed" setup \
        [worst_slack -max] [total_negative_slack -max] $violations [llength $failing]] \
    [format "%-10s %s.tsv, %s_outputs.tsv, %s.rpt" reports $stem $stem $stem]]
if {[llength $failing] != $violations} {
    lappend lines "listed endpoints differ from the violation count"
}

set channel [open $stem.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failing] != $violations}]
