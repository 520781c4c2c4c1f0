# -----------------------------------------------------------------------------
# check_budgets.tcl
# Partition pins, stations and budgets against the bus plan
# -----------------------------------------------------------------------------

# Pin centres agree with the plan to half a grid unit of its two decimals.
set tolerance   0.006
set modes       {func shift}
set examples    3

set summary_lines {}
set failures      0

proc result {status name figure} {
    global summary_lines failures
    if {$status eq "FAIL"} {
        incr failures
    }
    lappend summary_lines [format "%-4s  %-15s  %s" $status $name $figure]
}

proc note {text} {
    lappend ::summary_lines [format "%-4s  %-15s  %s" "" "" $text]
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

# A check that stops on an error fails, with the error as its figure.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        set ::found {}
        result FAIL $name "could not run: [lindex [split $message \n] 0]"
    }
}

# Mismatches of one check, by kind, with a few examples of each
proc mismatch {kind text} {
    global found
    dict lappend found $kind $text
}

proc report_found {name count what} {
    global found examples
    set total 0
    foreach kind [dict keys $found] {
        incr total [llength [dict get $found $kind]]
    }
    if {!$total} {
        result PASS $name "$count $what, no mismatch"
    } else {
        result FAIL $name "$count $what, $total mismatches"
        dict for {kind list} $found {
            note "[llength $list] $kind, first: [join [lrange $list 0 [expr {$examples - 1}]] {; }]"
        }
    }
    set found {}
}

set found {}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable {DB DOC SDC PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        result FAIL inputs "could not run: $variable is not set"
        finish
    }
}
set database $::env(DB)
set document $::env(DOC)
set sdc      $::env(SDC)

# The releases give every input and output a minimum delay of 0 ns. A build
# whose constraints give some inputs another names the budget table's column
# that holds it.
set min_column [expr {[info exists ::env(MIN_COLUMN)] ? $::env(MIN_COLUMN) : ""}]

# A speed grade's func budgets stand in a column of their own.
set func_column "Func -max (ns)"
if {[info exists ::env(FUNC_COLUMN)] && $::env(FUNC_COLUMN) ne ""} {
    set func_column $::env(FUNC_COLUMN)
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

foreach file [list $database $document $sdc $cell_lib] {
    if {![file readable $file]} {
        result FAIL inputs "could not run: cannot read $file"
        finish
    }
}

if {[catch {
    read_liberty $cell_lib
    read_db $database
} message]} {
    result FAIL inputs "could not run: [lindex [split $message \n] 0]"
    finish
}

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]

proc um {value} {
    expr {$value / $::units}
}

# -----------------------------------------------------------------------------
# Plan tables
# -----------------------------------------------------------------------------

# Fields of one line of a csv-table, quotes removed
proc csv_fields {line} {
    set fields {}
    set field  ""
    set quoted 0
    foreach character [split [string trim $line] ""] {
        if {$character eq "\""} {
            set quoted [expr {!$quoted}]
        } elseif {$character eq "," && !$quoted} {
            lappend fields [string trim $field]
            set field ""
        } else {
            append field $character
        }
    }
    lappend fields [string trim $field]
}

# Every csv-table of the document as {header rows}
proc csv_tables {text} {
    set tables {}
    set lines [split $text \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![string match ".. csv-table::*" [string trim [lindex $lines $index]]]} continue
        set header {}
        set rows {}
        set started 0
        for {incr index} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {[string trim $line] eq ""} {
                if {$started} break
                continue
            }
            if {![string match " *" $line]} break
            if {[regexp {^\s+:header:\s*(.*)$} $line -> fields]} {
                set header [csv_fields $fields]
            } elseif {![regexp {^\s+:} $line]} {
                set started 1
                lappend rows [csv_fields $line]
            }
        }
        lappend tables [list $header $rows]
    }
    return $tables
}

# Table whose header holds the given column, as a list of dicts by column
proc table_with {tables column} {
    foreach table $tables {
        lassign $table header rows
        if {$column in $header} {
            set records {}
            foreach row $rows {
                if {[llength $row] != [llength $header]} {
                    error "a row of the table with '$column' has [llength $row] fields: $row"
                }
                set record {}
                foreach key $header value $row {
                    dict set record $key $value
                }
                lappend records $record
            }
            return $records
        }
    }
    error "no csv-table with a column '$column' in the plan"
}

# Port name and bit range of an entry such as return_in[71:0]
proc port_range {text} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $text -> port high low]} {
        error "port range '$text' not understood"
    }
    list $port $low $high
}

# Bit of a port as the design names it
proc port_bit {port index width} {
    if {$width == 1 && [[ord::get_db_block] findBTerm $port] ne "NULL"} {
        return $port
    }
    format {%s[%d]} $port $index
}

if {[catch {
    set channel [open $document]
    set text [read $channel]
    close $channel
    set tables  [csv_tables $text]
    set budgets [table_with $tables "Func -max (ns)"]
    set plan    [table_with $tables first_y_um]
    set controls [table_with $tables "x (um)"]
    set prose   [regsub -all {\s+} $text " "]
} message]} {
    result FAIL plan "could not run: $message"
    finish
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# {layer edge x y} of a port's single pin shape, in um
proc pin_of {name} {
    global die
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "$name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
    list [[$box getTechLayer] getName] $edge \
        [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

check outline {
    if {![regexp {present outline \(([\d.]+) x ([\d.]+) um\)} $prose -> width height]} {
        error "the plan states no outline"
    }
    set actual_width  [um [$die dx]]
    set actual_height [um [$die dy]]
    set ok [expr {abs($actual_width - $width) <= $tolerance && abs($actual_height - $height) <= $tolerance}]
    result [expr {$ok ? "PASS" : "FAIL"}] outline \
        [format "%.2f x %.2f um, plan %.2f x %.2f um" $actual_width $actual_height $width $height]
}

check "bus pins" {
    set count 0
    set twins 0
    foreach row $plan {
        set layer [dict get $row layer]
        set first [dict get $row first_y_um]
        set step  [dict get $row step_um]
        set last  [dict get $row last_y_um]
        lassign [port_range [dict get $row west_port]] west low high
        set bits [expr {$high - $low + 1}]
        if {abs($first + ($bits - 1) * $step - $last) > $tolerance} {
            mismatch "plan rows whose last_y_um does not follow" "[dict get $row bus] slot [dict get $row slot]"
        }
        set east ""
        if {[dict get $row east_port] ne "none"} {
            lassign [port_range [dict get $row east_port]] east east_low east_high
            if {$east_high - $east_low != $high - $low} {
                error "[dict get $row bus] slot [dict get $row slot] has edges of different widths"
            }
        }
        for {set bit 0} {$bit < $bits} {incr bit} {
            set y [expr {$first + $bit * $step}]
            set west_name [format {%s[%d]} $west [expr {$low + $bit}]]
            incr count
            if {[catch {pin_of $west_name} west_pin]} {
                mismatch "missing pins" $west_pin
                continue
            }
            lassign $west_pin west_layer west_edge west_x west_y
            if {$west_edge ne "west"} {
                mismatch "pins off the west edge" "$west_name on the $west_edge edge"
            }
            if {$west_layer ne $layer} {
                mismatch "pins on another layer" "$west_name on $west_layer, plan $layer"
            }
            if {abs($west_y - $y) > $tolerance} {
                mismatch "pins at another height" [format "%s at %.3f um, plan %.2f um" $west_name $west_y $y]
            }
            if {$east eq ""} continue

            set east_name [format {%s[%d]} $east [expr {$east_low + $bit}]]
            incr count
            if {[catch {pin_of $east_name} east_pin]} {
                mismatch "missing pins" $east_pin
                continue
            }
            lassign $east_pin east_layer east_edge east_x east_y
            incr twins
            if {$east_edge ne "east"} {
                mismatch "pins off the east edge" "$east_name on the $east_edge edge"
            }
            if {$east_layer ne $layer} {
                mismatch "pins on another layer" "$east_name on $east_layer, plan $layer"
            }
            if {$east_y != $west_y} {
                mismatch "east pins off their west twin" [format "%s at %.3f um, %s at %.3f um" $east_name $east_y $west_name $west_y]
            }
            if {abs($east_y - $y) > $tolerance} {
                mismatch "pins at another height" [format "%s at %.3f um, plan %.2f um" $east_name $east_y $y]
            }
        }
    }
    report_found "bus pins" $count "bus pins ($twins east twins)"
}

# Channel pins follow a rule in the text, snapped to the nearest track.
check "channel pins" {
    set pattern {``channel_out\[b\]`` is on (\w+) on the (\w+) edge, at x = ([\d.]+) \+ \(b \+ 0\.5\) \* ([\d.]+) um}
    if {![regexp $pattern $prose -> layer edge offset pitch]} {
        error "the plan states no channel pin rule"
    }
    set track [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / $units}]
    set count 0
    for {set bit 0} {[[ord::get_db_block] findBTerm "channel_out\[$bit\]"] ne "NULL"} {incr bit} {
        set name "channel_out\[$bit\]"
        set x [expr {$offset + ($bit + 0.5) * $pitch}]
        incr count
        lassign [pin_of $name] pin_layer pin_edge pin_x pin_y
        if {$pin_edge ne $edge || $pin_layer ne $layer} {
            mismatch "pins off their edge or layer" "$name on $pin_layer on the $pin_edge edge"
        }
        if {abs($pin_x - $x) > $track / 2.0 + $tolerance} {
            mismatch "pins at another place" [format "%s at x %.3f um, plan %.2f um" $name $pin_x $x]
        }
    }
    if {!$count} {
        error "no channel_out pins"
    }
    report_found "channel pins" $count "channel pins on $layer, $edge edge"
}

check "control pins" {
    if {![regexp {control pins are on (\w+) on the (\w+) edge} $prose -> layer edge]} {
        error "the plan states no layer and edge for the control pins"
    }
    set count 0
    foreach row $controls {
        set name [dict get $row Pin]
        set x    [dict get $row "x (um)"]
        incr count
        if {[catch {pin_of $name} pin]} {
            mismatch "missing pins" $pin
            continue
        }
        lassign $pin pin_layer pin_edge pin_x pin_y
        if {$pin_edge ne $edge || $pin_layer ne $layer} {
            mismatch "pins off their edge or layer" "$name on $pin_layer on the $pin_edge edge"
        }
        if {abs($pin_x - $x) > $tolerance} {
            mismatch "pins at another place" [format "%s at x %.3f um, plan %.2f um" $name $pin_x $x]
        }
    }
    report_found "control pins" $count "control pins on $layer, $edge edge"
}

# -----------------------------------------------------------------------------
# Stations and feedthroughs
# -----------------------------------------------------------------------------

proc lib_cell {cell} {
    get_lib_cells -of_objects $cell
}

proc is_constant {cell} {
    foreach pin [get_lib_pins -of_objects [lib_cell $cell]] {
        if {[get_property $pin direction] eq "input"} {
            return 0
        }
    }
    return 1
}

# Register name without the bit and the synthesis suffix, and its bit
proc register_of {cell} {
    set name [get_full_name $cell]
    regsub {\$.*$} $name {} name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    list $name ""
}

# What drives a port through buffers and inverters: {kind name index inversions}
proc source_of {port} {
    set net [get_nets -of_objects $port]
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [get_pins -of_objects $net -filter {direction == output}]
        if {![llength $drivers]} {
            foreach other [get_ports -of_objects $net] {
                if {[get_property $other direction] eq "input"} {
                    return [list port [get_name $other] "" $inversions]
                }
            }
            return [list undriven [get_full_name $net] "" $inversions]
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set library [lib_cell $cell]
        if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
            incr inversions [get_property $library is_inverter]
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter {direction == input}]]
            continue
        }
        if {[get_property $library is_sequential]} {
            lassign [register_of $cell] base index
            return [list register $base $index $inversions]
        }
        if {[is_constant $cell]} {
            return [list constant [get_full_name $cell] "" $inversions]
        }
        return [list logic [get_full_name $cell] [get_property $cell ref_name] $inversions]
    }
    error "no driver within 64 cells of [get_name $port]"
}

# Where a port leads through buffers and inverters: {kind name index inversions} each
proc sinks_of {port} {
    set found {}
    set queue [list [list [get_nets -of_objects $port] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach other [get_ports -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                lappend found [list port [get_name $other] "" $inversions]
            }
        }
        foreach pin [get_pins -of_objects $net -filter {direction == input}] {
            set cell [get_cells -of_objects $pin]
            set library [lib_cell $cell]

            # An antenna diode hangs on a wire and passes nothing on.
            if {[string match *__diode_* [get_property $cell ref_name]]} {
                continue
            }
            if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
                set next [expr {$inversions + [get_property $library is_inverter]}]
                foreach output [get_pins -of_objects $cell -filter {direction == output}] {
                    lappend queue [list [get_nets -of_objects $output] $next]
                }
            } elseif {[get_property $library is_sequential]} {
                lassign [register_of $cell] base index
                lappend found [list register $base $index $inversions [get_property $pin lib_pin_name]]
            } else {
                lappend found [list logic [get_full_name $cell] [get_property $cell ref_name] $inversions]
            }
        }
    }
    return $found
}

# Register names of a station entry such as "u_decoder.valid, kind"
proc station_registers {text} {
    set names {}
    set prefix ""
    foreach item [split $text ,] {
        set item [string trim $item]
        if {[string first . $item] >= 0} {
            set prefix [string range $item 0 [string last . $item]]
            lappend names $item
        } else {
            lappend names $prefix$item
        }
    }
    return $names
}

check stations {
    # Rows by bus and slot
    set rows {}
    foreach row $plan {
        dict set rows [dict get $row bus] [dict get $row slot] $row
    }

    set counts {}
    set constants {}
    dict for {bus slots} $rows {
        dict for {slot row} $slots {
            foreach side {west east} {
                set entry [dict get $row ${side}_port]
                if {$entry eq "none"} continue
                lassign [port_range $entry] port low high

                # A feedthrough pairs west slot s + 1 with east slot s.
                set partner ""
                if {$side eq "west" && $slot > 0} {
                    set partner [dict get $rows $bus [expr {$slot - 1}] east_port]
                } elseif {$side eq "east" && [dict exists $rows $bus [expr {$slot + 1}]]} {
                    set partner [dict get $rows $bus [expr {$slot + 1}] west_port]
                }
                if {$partner eq "none"} {
                    mismatch "feedthroughs without a partner" "$entry"
                    continue
                }

                set station [dict get $row station]
                set registers {}
                if {$partner eq ""} {
                    if {$station eq "none"} {
                        mismatch "own slots without a station in the plan" $entry
                        continue
                    }
                    set registers [station_registers $station]
                    set kind station
                } else {
                    lassign [port_range $partner] partner_port partner_low partner_high
                    set kind feedthrough
                }

                for {set bit 0} {$bit <= $high - $low} {incr bit} {
                    set name [format {%s[%d]} $port [expr {$low + $bit}]]
                    set object [get_ports $name]
                    if {![llength $object]} {
                        mismatch "missing ports" $name
                        continue
                    }
                    set output [expr {[get_property $object direction] eq "output"}]
                    set ends [expr {$output ? [list [source_of $object]] : [sinks_of $object]}]
                    dict incr counts "$bus $kind"
                    if {![llength $ends]} {
                        mismatch "ports that lead nowhere" $name
                        continue
                    }

                    foreach end $ends {
                        lassign $end end_kind end_name end_index inversions pin
                        if {$inversions % 2} {
                            mismatch "inverted paths" "$name to $end_name"
                        } elseif {$kind eq "feedthrough"} {
                            set expected [format {%s[%d]} $partner_port [expr {$partner_low + $bit}]]
                            if {$end_kind ne "port" || $end_name ne $expected} {
                                mismatch "feedthroughs not buffered wire to their partner" \
                                    "$name to $end_kind $end_name, plan $expected"
                            }
                        } elseif {$end_kind eq "constant" && $output} {
                            lappend constants $name
                        } elseif {$end_kind ne "register" || $end_name ni $registers || (!$output && $pin ne "D")} {
                            set where [expr {$output ? "driven by" : "into"}]
                            mismatch "station bits not at their register" \
                                "$name $where $end_kind $end_name[expr {$end_index ne "" ? "\[$end_index\]" : ""}], plan $station"
                        } elseif {[llength $registers] == 1 && $end_index ne $bit} {
                            mismatch "station bits at another bit" "$name at $end_name\[$end_index\]"
                        }
                    }
                }
            }
        }
    }
    set figures {}
    dict for {key count} $counts {
        lappend figures "$count $key"
    }
    report_found stations [join $figures {, }] bits
    if {[llength $constants]} {
        note "constant bits of a station slot: [join $constants {, }]"
    }
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Port delays as read in one mode, by port and side. The second mode's SDC is
# read over the first, and a port delay that it left out would keep the func
# value, which differs from every shift budget.
proc port_delays {sdc mode} {
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc
    close [file tempfile written .sdc]
    write_sdc $written
    set delays {}
    set channel [open $written]
    while {[gets $channel line] >= 0} {
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*\[get_ports \{([^\}]*)\}\]} $line -> way value names]} continue
        set sides {}
        foreach side {max min} {
            if {[regexp -- "-$side\\M" $line]} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach port $names {
            foreach side $sides {
                dict set delays $port $side $value
            }
        }
    }
    close $channel
    file delete $written
    return $delays
}

foreach mode $modes {
    check "budgets $mode" {
        set delays [port_delays $sdc $mode]
        set column [expr {$mode eq "func" ? $func_column : "Shift -max (ns)"}]
        set covered {clk 1}
        set count 0
        foreach row $budgets {
            set port  [dict get $row Port]
            set slot  [dict get $row Slot]
            set width [dict get $row "Bits a slot"]
            set way   [expr {[dict get $row Direction] eq "in" ? "INPUT" : "OUTPUT"}]
            if {![dict exists $row $column]} {
                error "the budget table has no column '$column'"
            }
            set limit [dict get $row $column]
            for {set bit 0} {$bit < $width} {incr bit} {
                set name [port_bit $port [expr {$slot * $width + $bit}] $width]
                dict set covered $name 1
                incr count
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} {
                    mismatch "missing ports" $name
                    continue
                }
                if {[$bterm getIoType] ne $way} {
                    mismatch "ports of another direction" "$name is [$bterm getIoType]"
                }
                if {![dict exists $delays $name max] || abs([dict get $delays $name max] - $limit) > 0.0005} {
                    set value [expr {[dict exists $delays $name max] ? [dict get $delays $name max] : "none"}]
                    mismatch "-max delays off the budget" "$name $value ns, budget $limit ns"
                }
                set least 0.0
                if {$min_column ne ""} {
                    if {![dict exists $row $min_column]} {
                        error "the budget table has no column '$min_column'"
                    }
                    set least [dict get $row $min_column]
                }
                if {![dict exists $delays $name min] || abs([dict get $delays $name min] - $least) > 0.0005} {
                    set value [expr {[dict exists $delays $name min] ? [dict get $delays $name min] : "none"}]
                    mismatch "-min delays off the budget" "$name $value ns, budget $least ns"
                }
            }
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {![dict exists $covered [$bterm getName]]} {
                mismatch "ports without a budget" [$bterm getName]
            }
        }
        report_found "budgets $mode" $count "port bits"
    }
}

finish
