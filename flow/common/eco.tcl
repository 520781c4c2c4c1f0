# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair rounds on sign-off's parasitics
# -----------------------------------------------------------------------------

# Worst slack of the loaded parasitics: setup at the slow corner, hold at both.
proc eco_slacks {} {
    list [worst_slack -max -corner ss_100C_1v60] \
        [expr {min([worst_slack -min -corner ss_100C_1v60], [worst_slack -min -corner ff_n40C_1v95])}]
}

# Clock buffers whose register clock pins see a slew over the limit at the
# slow corner, each with its next larger size. Those of the largest size
# already are listed with an empty size.
proc slow_clock_drivers {limit sizes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $sizes $master]
        if {$size < 0} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach sink [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            if {[string match */CLK [get_full_name $sink]]} {
                set worst [expr {max($worst, [get_property $sink slew_max])}]
            }
        }
        if {$worst > $limit} {
            lappend found [$inst getName] [lindex $sizes [expr {$size + 1}]]
        }
    }
    return $found
}

# Master, place and orientation of every instance, by name
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Nets whose pins were added, moved or resized since the snapshot
proc changed_nets {snapshot} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}

# Repairs setup and hold on the parasitics that OpenROAD extracted from the
# routed DEF (PREFIX_CORNER.spef), reroutes what changed and extracts again,
# until both slacks are met or the rounds run out. Each round writes the
# stage's database. A level may name a clock edit, a proc that answers
# "needed" with 1 or 0 on the first round's parasitics and makes its edit on
# "apply". Returns the last slacks and the router's violations.
proc repair_on_extraction {prefix stage_dir rounds setup_margin hold_margin clock_slew route_options {clock_edit ""}} {
    global corners clock_buffers
    foreach corner [dict keys $corners] {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    set violations 0
    set log [open $stage_dir/eco_rounds.txt w]
    puts $log "round  setup_ns  hold_ns  slow_clocks  clock_edit  changed_nets  drc"

    for {set round 0} {1} {incr round} {
        lassign [eco_slacks] setup hold
        set slow [slow_clock_drivers $clock_slew $clock_buffers]
        set resizable [dict filter $slow value ?*]
        set edit 0
        if {$round == 0 && $clock_edit ne ""} {
            set edit [$clock_edit needed]
        }
        set line [format "%5d  %8.3f  %7.3f  %11d  %10d" $round $setup $hold [expr {[llength $slow] / 2}] $edit]
        if {($setup >= 0 && $hold >= 0 && ![dict size $resizable] && !$edit) || $round >= $rounds} {
            puts $log $line
            break
        }

        set snapshot [placement_snapshot]
        global_route -start_incremental
        if {$edit} {
            $clock_edit apply
        }

        # A clock buffer of the largest size over the limit stays as it is,
        # and the round's report still counts it.
        dict for {name size} $resizable {
            replace_cell [get_cells $name] $size
        }
        if {$setup < $setup_margin} {
            repair_timing -setup -setup_margin $setup_margin
        }
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        set nets [changed_nets $snapshot]
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route {*}$route_options -output_drc $stage_dir/drc_eco.rpt

        set violations 0
        if {[file exists $stage_dir/drc_eco.rpt]} {
            set channel [open $stage_dir/drc_eco.rpt]
            while {[gets $channel line_text] >= 0} {
                if {[string match "violation type:*" $line_text]} {
                    incr violations
                }
            }
            close $channel
        }
        puts $log [format "%s  %12d  %3d" $line [llength $nets] $violations]
        flush $log

        write_stage eco
        extract_routed $stage_dir/eco.def $stage_dir/eco
    }
    close $log
    concat [eco_slacks] $violations
}
