# -----------------------------------------------------------------------------
# gate_probes.tcl
# Register probes of the gate netlists for the testbench
# -----------------------------------------------------------------------------
#
# tclsh scripts/gate_probes.tcl TOP_NETLIST PARTITION_NETLIST PROBES_SVH

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh gate_probes.tcl TOP_NETLIST PARTITION_NETLIST PROBES_SVH"
    exit 2
}
lassign $argv top_netlist partition_netlist output

# Register bits of a netlist as {base {index instance}}, names without
# escapes or the synthesis suffix. Only cells with a Q output count.
proc registers {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    set count 0
    foreach {match cell name body} [regexp -all -inline {\n\s*(\w+)\s+\\?(\S+)\s*\(([^;]*)\);} $text] {
        incr count
        if {![string match "*.Q(*" $body]} continue
        regsub {\$.*$} $name {} bare
        if {![regexp {^(.*)\[(\d+)\]$} $bare -> base index]} {
            set base  $bare
            set index 0
        }
        dict set found $base $index $name
    }
    if {!$count} {
        error "no instances in $file"
    }
    return $found
}

# Partition instances of the top netlist, in name order
proc partition_instances {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*compare_partition\s+\\?(\S+)\s*\(} $text] {
        lappend names $name
    }
    lsort -dictionary $names
}

# Concatenation of a register's Q outputs, most significant bit first
proc concatenation {registers scope base width} {
    if {![dict exists $registers $base]} {
        error "no register $base in the netlist"
    }
    set bits [dict get $registers $base]
    set terms {}
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $bits $index]} {
            error "no register $base\[$index\] in the netlist"
        }
        lappend terms "$scope.\\[dict get $bits $index] .Q"
    }
    if {[llength $terms] == 1} {
        return [lindex $terms 0]
    }
    return "\{[join $terms {, }]\}"
}

if {[catch {
    set top       [registers $top_netlist]
    set partition [registers $partition_netlist]

    set partitions [partition_instances $top_netlist]
    set index 0
    foreach name $partitions {
        if {$name ne "u_partition_$index"} {
            error "partition instance $name breaks the u_partition_N order"
        }
        incr index
    }

    set cells 0
    while {[dict exists $partition "g_cell\[$cells\].u_cell.compare_value"]} {
        incr cells
    }
    if {[llength $partitions] == 0 || $cells == 0} {
        error "[llength $partitions] partitions and $cells compare cells found"
    }

    set lines {}
    lappend lines "// Generated from $top_netlist and $partition_netlist"
    lappend lines "localparam int PROBE_PARTITIONS = [llength $partitions];"
    lappend lines "localparam int PROBE_CELLS      = $cells;"
    lappend lines ""
    lappend lines "wire \[31:0\] generator_time;"
    lappend lines "wire \[31:0\] compare_value  \[PROBE_PARTITIONS\]\[PROBE_CELLS\];"
    lappend lines "wire \[1:0\]  compare_tag    \[PROBE_PARTITIONS\]\[PROBE_CELLS\];"
    lappend lines "wire        refill_flag    \[PROBE_PARTITIONS\]\[PROBE_CELLS\];"
    lappend lines "wire        prefetch_valid \[PROBE_PARTITIONS\]\[PROBE_CELLS\];"
    lappend lines "wire \[63:0\] prefetch       \[PROBE_PARTITIONS\]\[PROBE_CELLS\];"
    lappend lines ""
    lappend lines "assign generator_time = [concatenation $top dut u_angle_generator.base_bus 32];"

    foreach name $partitions {
        set number [regsub {\D*} $name {}]
        set scope "dut.$name"
        for {set cell 0} {$cell < $cells} {incr cell} {
            set prefix "g_cell\[$cell\].u_cell"
            set at "\[$number\]\[$cell\]"
            lappend lines "assign compare_value$at  = [concatenation $partition $scope $prefix.compare_value 32];"
            lappend lines "assign compare_tag$at    = [concatenation $partition $scope $prefix.compare_tag 2];"
            lappend lines "assign refill_flag$at    = [concatenation $partition $scope $prefix.request 1];"
            lappend lines "assign prefetch_valid$at = [concatenation $partition $scope $prefix.prefetch_valid 1];"
            lappend lines "assign prefetch$at       = [concatenation $partition $scope $prefix.prefetch 64];"
        }
    }

    file mkdir [file dirname $output]
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
} message]} {
    puts stderr "gate_probes.tcl: $message"
    exit 1
}
