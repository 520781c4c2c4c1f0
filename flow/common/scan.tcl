# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap, chain stitching and scan_en report
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Cells and ports
# -----------------------------------------------------------------------------

# Signal pin names of a master, by direction
proc master_pins {master {direction ""}} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "" || [$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Flop kind of a master by its pins: plain, scan or other
proc flop_kind {master} {
    set name [$master getName]
    if {![dict exists $::flop_kinds $name]} {
        set pins [master_pins $master]
        set kind other
        if {"CLK" in $pins && "Q" in $pins} {
            if {"SCD" in $pins && "SCE" in $pins} {
                set kind scan
            } elseif {"D" in $pins} {
                set kind plain
            }
        }
        dict set ::flop_kinds $name $kind
    }
    dict get $::flop_kinds $name
}
set flop_kinds {}

# Scan twin of a plain flop: the same cell with an s before its name and the
# same drive, holding every pin of the plain one.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {__} $name {__s} twin_name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [flop_kind $twin] ne "scan"} {
        return ""
    }
    foreach pin [master_pins $master] {
        if {$pin ni [master_pins $twin]} {
            return ""
        }
    }
    return $twin
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Every plain flop but those matching kept_patterns becomes its scan twin,
# with SCE on scan_en. SCD stays open until the chains are stitched.
proc swap_scan_flops {kept_patterns scan_enable_port} {
    set block       [ord::get_db_block]
    set scan_enable [port_net $scan_enable_port]
    set swapped     {}
    set kept        {}
    set hits        {}
    foreach pattern $kept_patterns {
        dict set hits $pattern 0
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[flop_kind $master] ne "plain"} continue
        set name [$inst getName]
        set matched 0
        foreach pattern $kept_patterns {
            if {[string match $pattern $name]} {
                dict incr hits $pattern
                set matched 1
            }
        }
        if {$matched} {
            lappend kept $name
            continue
        }
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "scan: no scan twin of [$master getName] for $name"
        }

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$twin_inst findITerm $pin] connect $net
        }
        [$twin_inst findITerm SCE] connect $scan_enable
        dict incr swapped "[$master getName] -> [$twin getName]"
    }

    # A pattern that finds nothing means a renamed register, which would
    # otherwise go onto a chain unnoticed.
    dict for {pattern count} $hits {
        if {$count == 0} {
            error "scan: no flop matches the kept pattern $pattern"
        }
    }

    set total 0
    dict for {pair count} $swapped {
        puts [format "scan swap %6d  %s" $count $pair]
        incr total $count
    }
    puts [format "scan swap: %d flops to scan twins, %d kept plain" $total [llength $kept]]
    foreach name [lsort $kept] {
        puts "scan swap: kept plain $name"
    }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

proc manhattan {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Flops as {x y} by index, in stripes across the cross axis, each run along
# the stripe axis and every other one backwards.
proc snake_order {points indexes stripe_axis stripes from_high reverse} {
    set cross [expr {1 - $stripe_axis}]
    set low   Inf
    set high  -Inf
    foreach index $indexes {
        set value [lindex $points $index $cross]
        set low   [expr {min($low, $value)}]
        set high  [expr {max($high, $value)}]
    }
    set span [expr {$high - $low + 1}]

    set keys {}
    foreach index $indexes {
        set point  [lindex $points $index]
        set stripe [expr {int(([lindex $point $cross] - $low) * double($stripes) / $span)}]
        if {$from_high} {
            set stripe [expr {$stripes - 1 - $stripe}]
        }
        set along [lindex $point $stripe_axis]
        if {($stripe % 2) != $reverse} {
            set along [expr {-$along}]
        }
        lappend keys [list $stripe $along $index]
    }
    set keys [lsort -integer -index 1 $keys]
    set keys [lsort -integer -index 0 $keys]
    lmap key $keys { lindex $key 2 }
}

# Wire of a chain from its input pin through the flops to its output pin
proc chain_wire {points order pin_in pin_out} {
    lassign $pin_in x y
    set total 0
    foreach index $order {
        lassign [lindex $points $index] next_x next_y
        incr total [manhattan $x $y $next_x $next_y]
        set x $next_x
        set y $next_y
    }
    lassign $pin_out next_x next_y
    incr total [manhattan $x $y $next_x $next_y]
}

# Shortest snake of one chain's flops over both stripe directions, both
# starting corners and up to max_stripes stripes
proc best_snake {points indexes pin_in pin_out max_stripes} {
    set best {}
    set best_wire Inf
    foreach stripe_axis {0 1} {
        foreach from_high {0 1} {
            foreach reverse {0 1} {
                for {set stripes 1} {$stripes <= $max_stripes} {incr stripes} {
                    set order [snake_order $points $indexes $stripe_axis $stripes $from_high $reverse]
                    set wire  [chain_wire $points $order $pin_in $pin_out]
                    if {$wire < $best_wire} {
                        set best_wire $wire
                        set best $order
                    }
                }
            }
        }
    }
    list $best $best_wire
}

# The flops are cut into equal groups along x or along y, whichever gives
# the shorter wire, one group a chain in port order.
proc plan_scan_chains {points pins max_stripes} {
    set count [llength $pins]
    set best {}
    set best_wire Inf
    foreach cut_axis {0 1} {
        set sorted {}
        set index 0
        foreach point $points {
            lappend sorted [list [lindex $point $cut_axis] $index]
            incr index
        }
        set sorted [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 1 }]

        set plan {}
        set wire 0
        set first 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set size [expr {([llength $points] - $first) / ($count - $chain)}]
            set group [lrange $sorted $first [expr {$first + $size - 1}]]
            incr first $size
            lassign [lindex $pins $chain] pin_in pin_out
            lassign [best_snake $points $group $pin_in $pin_out $max_stripes] order chain_wire
            lappend plan $order
            incr wire $chain_wire
        }
        if {$wire < $best_wire} {
            set best_wire $wire
            set best $plan
        }
    }
    return $best
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# The chain's last flop drives its scan_out port through a buffer, which
# replaces the tie cell that held the port in the RTL netlist.
proc drive_scan_out {port net buffer_master} {
    set block [ord::get_db_block]
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne $::tie_cell} {
            error "scan: $port is driven by [$driver getName], not by a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }

    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port]_buffer"]
    [$buffer findITerm [lindex [master_pins $master INPUT] 0]] connect $net
    [$buffer findITerm [lindex [master_pins $master OUTPUT] 0]] connect $port_net
    return $buffer
}

# Q net of a flop, made where Q drives nothing
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitches every scan flop into the chains of chain_ports, a list of
# {scan_in scan_out} pairs, and writes the chains to record_file. Flops on a
# gated clock and on the free clock share one clock root and one edge, so
# the chains need no lockup latch between them.
proc stitch_scan_chains {chain_ports buffer_master max_stripes record_file} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    set flops  {}
    set points {}
    foreach inst [$block getInsts] {
        if {[flop_kind [$inst getMaster]] ne "scan"} continue
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "scan: [$inst getName] is stitched already"
        }
        lappend flops $inst
        lappend points [inst_center $inst]
    }
    set pins [lmap pair $chain_ports {
        lassign $pair scan_in scan_out
        list [port_center $scan_in] [port_center $scan_out]
    }]

    set plan [plan_scan_chains $points $pins $max_stripes]

    file mkdir [file dirname $record_file]
    set record [open $record_file w]
    puts $record "chain,scan_in,scan_out,flops,wire_um,first,last"
    set chain 0
    foreach order $plan pair $chain_ports pin_pair $pins {
        lassign $pair scan_in scan_out
        lassign $pin_pair pin_in pin_out
        set net [port_net $scan_in]
        foreach index $order {
            set inst [lindex $flops $index]
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
        }
        set last   [lindex $flops [lindex $order end]]
        set buffer [drive_scan_out $scan_out $net $buffer_master]
        $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $buffer setPlacementStatus PLACED

        set wire  [expr {[chain_wire $points $order $pin_in $pin_out] / double($units)}]
        set first [[lindex $flops [lindex $order 0]] getName]
        puts $record [format "%d,%s,%s,%d,%.0f,%s,%s" $chain $scan_in $scan_out [llength $order] $wire \
            $first [$last getName]]
        puts [format "scan chain %d: %s to %s, %d flops, %.0f um of wire" $chain $scan_in $scan_out \
            [llength $order] $wire]
        incr chain
    }
    close $record
}

# -----------------------------------------------------------------------------
# scan_en tree
# -----------------------------------------------------------------------------

# Buffers and inverters, whose pairs repair uses as buffers
proc repeater_kind {master} {
    if {[llength [master_pins $master INPUT]] != 1 || [llength [master_pins $master OUTPUT]] != 1} {
        return ""
    }
    # bufinv is an inverter
    set name [$master getName]
    if {[regexp {__\w*inv} $name]} {
        return inverter
    }
    if {[regexp {__\w*(buf|dly)} $name]} {
        return buffer
    }
    return ""
}

# Repeaters, depth, largest fanout and worst sink slew of the tree from a
# port to its sinks. A sink behind an odd number of inverters is counted as
# inverted.
proc report_buffer_tree {port} {
    set nets      [list [list [port_net $port] 0 0]]
    set repeaters 0
    set depth     0
    set fanout    0
    set sinks     {}
    set inverted  0
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net level parity
        set depth [expr {max($depth, $level)}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr loads
            set inst   [$iterm getInst]
            set kind   [repeater_kind [$inst getMaster]]
            set output [$inst getFirstOutput]
            if {$kind ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                incr repeaters
                set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
                lappend nets [list [$output getNet] [expr {$level + 1}] $next_parity]
            } else {
                lappend sinks $iterm
                incr inverted $parity
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }

    set worst 0.0
    set worst_pin ""
    foreach iterm $sinks {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    format "%s tree: %d sinks (%d inverted), %d buffers and inverters in %d levels, fanout at most %d, worst sink slew %.3f ns at %s" \
        $port [llength $sinks] $inverted $repeaters $depth $fanout $worst $worst_pin
}
