# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and settings against the floorplan targets
# -----------------------------------------------------------------------------
#
# LEVEL=compare_partition|timing_unit DEF=place.def LEFS="macro LEFs" \
#   openroad -no_splash -exit scripts/check_floorplan.tcl

set repository [file normalize [file join [file dirname [info script]] ..]]
set counts     {PASS 0 FAIL 0 {NOT CHECKED} 0}

proc result {status name figure} {
    dict incr ::counts $status
    puts [format "%-11s  %-18s  %s" $status $name $figure]
}

# A check that stops on an error fails, with the error as its figure.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result FAIL $name "could not run: [lindex [split $message \n] 0]"
    }
}

proc finish {} {
    global counts
    puts [format "floorplan checks: %d passed, %d failed, %d not checked" \
        [dict get $counts PASS] [dict get $counts FAIL] [dict get $counts {NOT CHECKED}]]
    exit [expr {[dict get $counts FAIL] > 0}]
}

# -----------------------------------------------------------------------------
# Plan targets
# -----------------------------------------------------------------------------

set target_utilization  {compare_partition 60.0 timing_unit 54.0}
set target_aspect       2.5
set target_die_area     7.0
set target_channel      20.0
set signal_layer_names  {met1 met2 met3 met4}

# The core is sized for the finished design, and the clock tree and hold
# repair add cells after placement (the outline allows 6% growth over
# synthesis, about 3.3 points at 60%). A placed design may therefore sit up to
# 3 points below the target, and at most 1 point above it.
set utilization_below   3.0
set utilization_above   1.0

# Aspect within 2%, since the die snaps to rows and sites
set aspect_tolerance    0.05

# Crank, cam and the clock pin count as at an end of an edge within one
# tenth of the die width.
set end_share           0.10

# Chains hold about 2,000 flops at most, which this bound allows 5% over.
set chain_length_limit  2100

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set def   [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
set lefs  [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]

if {$level ni {compare_partition timing_unit}} {
    result FAIL inputs "LEVEL must be compare_partition or timing_unit, not '$level'"
    finish
}
foreach file [concat [list $def] $lefs] {
    if {![file readable $file]} {
        result FAIL inputs "cannot read '$file'"
        finish
    }
}

# Flow settings
if {[catch {
    source $repository/flow/common/outline.tcl
    source $repository/flow/common/scan.tcl
    source $repository/flow/$level/settings.tcl
} message]} {
    result FAIL settings "could not read: $message"
    finish
}

foreach id {127 128 130 131 132 133 134 227} {
    suppress_message ODB $id
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
if {[catch {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def
} message]} {
    result FAIL inputs "could not read the layout: $message"
    finish
}

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]

proc um {value} {
    expr {$value / $::units}
}

# Instances by kind
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

proc area {box} {
    expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

proc matches_kept {name} {
    foreach pattern $::scan_kept_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# Edge that a pin touches, or "none"
proc pin_edge {box} {
    global die
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}
}

# Signal ports as {name base index box layer}
proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
            error "port name $name not understood"
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
            lappend ports [list $name $base $index "" ""]
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lappend ports [list $name $base $index $box [[$box getTechLayer] getName]]
    }
    return $ports
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

check utilization {
    set target   [dict get $target_utilization $level]
    set settings [expr {100.0 * ($level eq "timing_unit" ? $top_utilization : $partition_utilization)}]
    set used 0.0
    foreach inst [concat $cells $macros] {
        set used [expr {$used + [area [$inst getBBox]]}]
    }
    set core  [area [$block getCoreArea]]
    set value [expr {100.0 * $used / $core}]
    set low   [expr {$target - $utilization_below}]
    set high  [expr {$target + $utilization_above}]
    set status [expr {$value >= $low && $value <= $high && abs($settings - $target) < 1e-6 ? "PASS" : "FAIL"}]
    result $status utilization [format "%.1f%% of %.0f um2 core, target %.1f%%, allowed %.1f to %.1f, settings %.1f%%" \
        $value $core $target $low $high $settings]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

if {$level eq "timing_unit"} {
    check outline {
        set width  [um [$die dx]]
        set height [um [$die dy]]
        set aspect [expr {$width / $height}]
        set square_mm [expr {$width * $height / 1e6}]
        set ok [expr {abs($aspect - $target_aspect) <= $aspect_tolerance && $square_mm < $target_die_area
                      && abs($die_aspect - $target_aspect) < 1e-6 && $die_area_limit <= $target_die_area * 1e6}]
        result [expr {$ok ? "PASS" : "FAIL"}] outline [format "%.2f x %.2f um, aspect %.3f (%.2f to %.2f), %.3f mm2 (under %.1f), settings %.2f and %.1f mm2" \
            $width $height $aspect [expr {$target_aspect - $aspect_tolerance}] [expr {$target_aspect + $aspect_tolerance}] \
            $square_mm $target_die_area $die_aspect [expr {$die_area_limit / 1e6}]]
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No row and no cell may lie in a macro or its halo.
check keep-outs {
    set halo_x [expr {$level eq "timing_unit" ? $macro_halo_x : 0.0}]
    set halo_y [expr {$level eq "timing_unit" ? $macro_halo_y : 0.0}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] \
            [expr {[$box xMin] - $halo_x * $units}] [expr {[$box yMin] - $halo_y * $units}] \
            [expr {[$box xMax] + $halo_x * $units}] [expr {[$box yMax] + $halo_y * $units}]]
    }
    set intruders {}
    set objects {}
    foreach row [$block getRows] {
        lappend objects [list "row [$row getName]" [$row getBBox]]
    }
    foreach inst $cells {
        lappend objects [list "cell [$inst getName]" [$inst getBBox]]
    }
    foreach object $objects {
        lassign $object name box
        foreach zone $zones {
            lassign $zone macro x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend intruders "$name in $macro"
            }
        }
    }
    set figure [format "%d macros, %d rows or cells inside" [llength $macros] [llength $intruders]]
    if {[llength $macros]} {
        append figure [format " a halo of %.2f x %.2f um" $halo_x $halo_y]
    }
    if {[llength $intruders]} {
        result FAIL keep-outs "$figure, first: [lindex $intruders 0]"
    } else {
        result PASS keep-outs $figure
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

if {$level eq "compare_partition"} {
    check macros {
        if {[llength $macros]} {
            result FAIL macros [format "%d macros, none planned, first: %s" [llength $macros] [[lindex $macros 0] getName]]
        } else {
            result PASS macros "0 macros, none planned"
        }
    }
} else {
    check "sram orientation" {
        set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
        set south  0
        set north  0
        set wrong  {}
        foreach inst $macros {
            if {![string match sky130_sram_* [master_of $inst]]} continue
            set box [$inst getBBox]
            if {([$box yMin] + [$box yMax]) / 2.0 < $middle} {
                set row south
                set planned R0
                incr south
            } else {
                set row north
                set planned MX
                incr north
            }
            if {[$inst getOrient] ne $planned} {
                lappend wrong "[$inst getName] [$inst getOrient] in the $row row"
            }
        }
        set figure [format "%d south, %d north, %d not south R0 or north MX" $south $north [llength $wrong]]
        if {[llength $wrong] || $south != $north || $south == 0} {
            result FAIL "sram orientation" "$figure[expr {[llength $wrong] ? ", first: [lindex $wrong 0]" : ""}]"
        } else {
            result PASS "sram orientation" $figure
        }
    }

    check "partition row" {
        set partitions {}
        set sram_east 0
        foreach inst $macros {
            set box [$inst getBBox]
            switch -glob -- [master_of $inst] {
                compare_partition { lappend partitions [list [$box xMin] $inst] }
                sky130_sram_*     { set sram_east [expr {max($sram_east, [$box xMax])}] }
                default           { error "macro [$inst getName] of [master_of $inst] is not planned" }
            }
        }
        set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
        set problems {}
        set widest 0.0
        set previous ""
        set index 0
        foreach inst $partitions {
            set box [$inst getBBox]
            if {[$inst getName] ne "u_partition_$index"} {
                lappend problems "[$inst getName] is number $index from the west"
            }
            if {[$inst getOrient] ne "R0"} {
                lappend problems "[$inst getName] is [$inst getOrient]"
            }
            if {[$box xMin] < $sram_east} {
                lappend problems "[$inst getName] is not east of the SRAMs"
            }
            if {$previous ne ""} {
                set before  [$previous getBBox]
                set channel [um [expr {[$box xMin] - [$before xMax]}]]
                set widest  [expr {max($widest, $channel)}]
                if {$channel < 0 || $channel > $target_channel} {
                    lappend problems [format "channel %.2f um west of %s" $channel [$inst getName]]
                }
                if {[$box yMin] != [$before yMin]} {
                    lappend problems "[$inst getName] is not level with [$previous getName]"
                }
            }
            set previous $inst
            incr index
        }
        if {$partition_channel > $target_channel} {
            lappend problems [format "settings give %.2f um channels" $partition_channel]
        }
        set figure [format "%d partitions R0 west to east, widest channel %.2f um (at most %.1f)" \
            [llength $partitions] $widest $target_channel]
        if {[llength $problems] || [llength $partitions] != $partition_count} {
            result FAIL "partition row" "$figure[expr {[llength $problems] ? ", first: [lindex $problems 0]" : ""}]"
        } else {
            result PASS "partition row" $figure
        }
    }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

# Planned edge of every port, by name without the bit index
if {$level eq "compare_partition"} {
    set planned_edges {
        return_in   west   return_out  east
        base_in     west   base_out    east
        request_out west   request_in  east
        event_out   west   event_in    east
        channel_out north
        clk south  rst_n south  scan_en south  scan_in south  scan_out south  partition_index south
    }
} else {
    set planned_edges {
        host_cmd_valid west  host_cmd_ready west  host_cmd_data west
        host_rsp_valid west  host_rsp_ready west  host_rsp_data west
        rst_n west  scan_en west  scan_in west  scan_out west
        crank_in north  cam_in north  channel_out north
        clk south
    }
}

check "pin sides" {
    set ports [signal_ports]
    set width [um [$die dx]]

    # Partition p spans its own x range at the top.
    set spans {}
    foreach inst $macros {
        if {[master_of $inst] eq "compare_partition" && [regexp {(\d+)$} [$inst getName] -> number]} {
            set box [$inst getBBox]
            dict set spans $number [list [um [$box xMin]] [um [$box xMax]]]
        }
    }

    set wrong {}
    foreach port $ports {
        lassign $port name base index box layer
        if {$box eq ""} {
            lappend wrong "$name has no single pin shape"
            continue
        }
        if {![dict exists $planned_edges $base]} {
            lappend wrong "$name has no planned edge"
            continue
        }
        set edge [pin_edge $box]
        set x    [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        if {$edge ne [dict get $planned_edges $base]} {
            lappend wrong "$name on the $edge edge, planned [dict get $planned_edges $base]"
        } elseif {$layer ni $signal_layer_names} {
            lappend wrong "$name on $layer"
        } elseif {$level eq "timing_unit"} {
            if {$base in {crank_in cam_in} && $x > $end_share * $width} {
                lappend wrong [format "%s at x %.2f um, not at the west end" $name $x]
            } elseif {$base eq "clk" && $x < (1.0 - $end_share) * $width} {
                lappend wrong [format "%s at x %.2f um, not at the east corner" $name $x]
            } elseif {$base eq "channel_out"} {
                set number [expr {$index / 16}]
                if {![dict exists $spans $number]} {
                    lappend wrong "$name has no partition $number"
                } else {
                    lassign [dict get $spans $number] x0 x1
                    if {$x < $x0 || $x > $x1} {
                        lappend wrong [format "%s at x %.2f um, not above partition %d (%.2f to %.2f)" $name $x $number $x0 $x1]
                    }
                }
            }
        }
    }
    set figure [format "%d ports, %d off their planned edge or place" [llength $ports] [llength $wrong]]
    if {[llength $wrong]} {
        result FAIL "pin sides" "$figure, first: [lindex $wrong 0]"
    } else {
        result PASS "pin sides" $figure
    }
}

# Each east bus pin is on met3 at the height of its west twin.
if {$level eq "compare_partition"} {
    check "bus pin heights" {
        set ports [signal_ports]
        set twins {return_out return_in  base_out base_in  request_in request_out  event_in event_out}
        set heights {}
        foreach port $ports {
            lassign $port name base index box layer
            if {$box ne ""} {
                dict set heights $name [list [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
            }
        }
        set pairs 0
        set wrong {}
        foreach port $ports {
            lassign $port name base index box layer
            if {![dict exists $twins $base]} continue
            set twin "[dict get $twins $base]\[$index\]"
            incr pairs
            if {![dict exists $heights $name] || ![dict exists $heights $twin]} {
                lappend wrong "$name or $twin has no pin"
                continue
            }
            lassign [dict get $heights $name] east_y east_layer
            lassign [dict get $heights $twin] west_y west_layer
            if {$east_layer ne "met3" || $west_layer ne "met3"} {
                lappend wrong "$name on $east_layer, $twin on $west_layer"
            } elseif {$east_y != $west_y} {
                lappend wrong [format "%s at %.3f um, %s at %.3f um" $name [um $east_y] $twin [um $west_y]]
            }
        }
        set figure [format "%d east pins on met3, %d off their west twin" $pairs [llength $wrong]]
        if {[llength $wrong] || $pairs == 0 || $bus_layer ne "met3"} {
            result FAIL "bus pin heights" "$figure, settings layer $bus_layer[expr {[llength $wrong] ? ", first: [lindex $wrong 0]" : ""}]"
        } else {
            result PASS "bus pin heights" $figure
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Layers of a setting such as met1-met4 or {met3 met4}
proc layer_names {setting} {
    if {[regexp {^met(\d)-met(\d)$} $setting -> first last]} {
        set names {}
        for {set number $first} {$number <= $last} {incr number} {
            lappend names met$number
        }
        return $names
    }
    return $setting
}

check "routing layers" {
    set problems {}
    foreach {kind setting} [list signal $signal_layers clock $clock_layers] {
        foreach layer [layer_names $setting] {
            if {$layer ni $signal_layer_names} {
                lappend problems "$kind layers $setting"
            }
        }
    }

    # Supply wiring: met5 only for power and ground at the top
    set supply_met5 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer in $signal_layer_names} continue
                if {$level eq "timing_unit" && $supply && $layer eq "met5"} {
                    incr supply_met5
                } else {
                    lappend problems "[$net getName] on $layer"
                }
            }
        }
    }

    # Signal wiring, read from the text since the database gives no layer per segment
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end   [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} {
        error "no NETS section in $def"
    }
    set signal_met5 [regexp -all {\mmet5\M} [string range $text $start $end]]
    if {$signal_met5} {
        lappend problems "$signal_met5 signal shapes on met5"
    }
    unset text

    set figure [format "signals %s, clock %s, met5 supply shapes %d, signal shapes above met4 %d" \
        $signal_layers $clock_layers $supply_met5 $signal_met5]
    if {[llength $problems]} {
        result FAIL "routing layers" "$figure, first: [lindex $problems 0]"
    } else {
        result PASS "routing layers" $figure
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Scan inputs, scan output ports and partition scan inputs that a net reaches
# through buffers and inverters, as {kind object inversions select}. A plain
# flop whose D pin a multiplexer drives, with the chain on its A1 input and
# its select on the scan enable tree, is on the chain too: a metal-only fix
# puts a spare flip-flop on a chain that way, and the select pin stands for
# its scan enable.
proc chain_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [flop_kind $master] eq "scan"} {
                lappend found [list flop $inst $parity [$inst findITerm SCE]]
            } elseif {$pin eq "A1" && [string match *__mux2_* [$master getName]]
                      && [dict exists $::scan_enabled [$inst findITerm S]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {[[$load getMTerm] getName] eq "D" && [flop_kind [[$load getInst] getMaster]] eq "plain"} {
                            lappend found [list flop [$load getInst] $parity [$inst findITerm S]]
                        }
                    }
                }
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list partition $iterm $parity]
            } elseif {[set kind [repeater_kind $master]] ne ""} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
                }
            }
        }
    }
    return $found
}

# Pins reached from a port through buffers and inverters, with their inversions
proc tree_sinks {port} {
    set sinks {}
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $sinks
    }
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set kind [repeater_kind [$inst getMaster]]
            set output [$inst getFirstOutput]
            if {$kind ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
            } else {
                dict set sinks $iterm $parity
            }
        }
    }
    return $sinks
}

proc bit_of {name} {
    if {![regexp {\[(\d+)\]$} $name -> bit]} {
        error "no bit index in $name"
    }
    return $bit
}

# Every chain runs from scan_in[k] to scan_out[k] through scan flops, or
# through the scan pins of a partition, each flop on exactly one chain.
check "scan chains" {
    set scan_flops {}
    set problems   {}
    set kept       0
    set spares     0
    foreach inst $cells {
        set name [$inst getName]
        switch [flop_kind [$inst getMaster]] {
            scan {
                dict set scan_flops $inst 0
                if {[matches_kept $name]} {
                    lappend problems "$name is a scan flop"
                }
            }
            plain {
                # Spare flip-flops are on no chain by design.
                if {[regexp {^spare_r\d+_c\d+_dff_\d+$} $name]} {
                    incr spares
                    continue
                }
                incr kept
                if {![matches_kept $name]} {
                    lappend problems "$name is a plain flop off the chains"
                }
            }
        }
    }
    set enabled [tree_sinks $scan_enable_port]
    set ::scan_enabled $enabled
    set linked 0

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            lappend ports [list [bit_of [$bterm getName]] $bterm]
        }
    }

    set lengths {}
    foreach entry [lsort -integer -index 0 $ports] {
        lassign $entry chain bterm
        set net    [$bterm getNet]
        set length 0
        set first  ""
        set last   ""
        set ended  ""
        set through {}
        while {$ended eq ""} {
            if {$net eq "NULL"} {
                set ended "an open net after [expr {$last eq "" ? [$bterm getName] : $last}]"
                break
            }
            set next [chain_successors $net]
            if {[llength $next] != 1} {
                set ended [format "%d successors after %s" [llength $next] [expr {$last eq "" ? [$bterm getName] : $last}]]
                break
            }
            lassign [lindex $next 0] kind object parity select
            if {$parity} {
                lappend problems "chain $chain is inverted before $kind [expr {$kind eq "port" ? $object : [$object getName]}]"
            }
            switch $kind {
                port {
                    if {$object ne "scan_out\[$chain\]"} {
                        lappend problems "chain $chain ends at $object"
                    }
                    set ended port
                }
                partition {
                    set inst [$object getInst]
                    set bit  [bit_of [[$object getMTerm] getName]]
                    if {![regexp {(\d+)$} [$inst getName] -> number] || 2 * $number + 2 + $bit != $chain} {
                        lappend problems "chain $chain passes [$inst getName] scan_in\[$bit\]"
                    }
                    lappend through "[$inst getName] chain $bit"
                    set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
                }
                flop {
                    set name [$object getName]
                    if {![dict exists $scan_flops $object] && [regexp {^spare_r\d+_c\d+_dff_\d+$} $name]} {
                        dict set scan_flops $object 0
                        incr spares -1
                        incr linked
                    }
                    if {![dict exists $scan_flops $object]} {
                        set ended "an unknown flop $name"
                        break
                    }
                    if {[dict get $scan_flops $object]} {
                        set ended "$name a second time"
                        break
                    }
                    dict set scan_flops $object 1
                    if {![dict exists $enabled $select] || [dict get $enabled $select]} {
                        lappend problems "scan enable of $name is not on $scan_enable_port"
                    }
                    if {$first eq ""} {
                        set first $name
                    }
                    set last $name
                    incr length
                    set net [[$object findITerm Q] getNet]
                }
            }
        }
        if {$ended ne "port"} {
            lappend problems "chain $chain stops at $ended"
        }
        foreach end [list $first $last] {
            if {$end ne "" && [matches_kept $end]} {
                lappend problems "chain $chain starts or ends on $end"
            }
        }
        if {$length > $chain_length_limit} {
            lappend problems "chain $chain holds $length flops"
        }
        if {[llength $through]} {
            lappend lengths "$chain: [join $through {, }]"
        } else {
            lappend lengths "$chain: $length"
        }
    }

    set stitched 0
    dict for {inst on_chain} $scan_flops {
        if {$on_chain} {
            incr stitched
        } else {
            lappend problems "[$inst getName] is on no chain"
        }
    }

    set figure [format "%d chains (%s), %d of %d scan flops stitched, %d kept plain, at most %d a chain" \
        [llength $ports] [join $lengths {; }] $stitched [dict size $scan_flops] $kept $chain_length_limit]
    if {$spares} {
        append figure ", $spares spare flip-flops off the chains"
    }
    if {$linked} {
        append figure ", $linked on a chain through a spare multiplexer"
    }
    if {[llength $ports] == 0} {
        lappend problems "no scan_in port"
    }
    if {[llength $problems]} {
        result FAIL "scan chains" "$figure, [llength $problems] problems, first: [lindex $problems 0]"
    } else {
        result PASS "scan chains" $figure
    }
}

finish
