# -----------------------------------------------------------------------------
# setup.tcl
# Libraries, corners and wire parasitics for sky130hd
# -----------------------------------------------------------------------------

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir  [file normalize $::env(BUILD_DIR)]
set views_dir  [file normalize $::env(VIEWS_DIR)]

set pdk        $::env(PDK_ROOT)/sky130A
set platform   $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs  $pdk/libs.ref/sky130_fd_sc_hd/lib
set rc_rules   $pdk/libs.tech/openlane

set tech_lef   $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef   $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_name  sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef   $views_dir/$sram_name.lef
set sram_lib   $views_dir/$sram_name.lib

set site       unithd
set tap_cell   sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell   sky130_fd_sc_hd__conb_1

set dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is closed at the slow corner and hold at the fast one. The SRAM has a
# typical view only, which serves both (its SDC derate covers the spread).
set corners {
    ss_100C_1v60  max
    ff_n40C_1v95  min
}

# RC per unit length of each routing layer, taken from one of the kit's
# extraction rules files: resistance at minimum width, and the capacitance of
# a wire over substrate between two neighbours at track pitch.
proc layer_rc_from_rules {rules_file} {
    set layers  {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
    set pitches {li1 0.46 met1 0.34 met2 0.46 met3 0.68 met4 0.92 met5 3.40}
    set found   {}
    set section {}
    set channel [open $rules_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Metal (\d) (RESOVER|OVER) 0$} $line -> number kind]} {
            set section [list [dict get $layers $number] $kind]
            set best {}
            continue
        }
        if {![llength $section] || [string match DIST* $line]} continue
        lassign $section layer kind
        if {$line eq "END DIST"} {
            dict set found $layer $kind $best
            set section {}
            continue
        }
        lassign $line distance coupling fringe resistance
        set gap [expr {abs($distance - [dict get $pitches $layer])}]
        if {$kind eq "RESOVER"} {
            if {$best eq ""} { set best $resistance }
        } elseif {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [expr {2 * $coupling + $fringe}]]
        }
    }
    close $channel
    dict map {layer values} $found {
        list [dict get $values RESOVER] [lindex [dict get $values OVER] 1]
    }
}

# Resistance of each cut layer in ohms, from the kit's own technology LEF
proc cut_resistance {} {
    set channel [open $::pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
    set found {}
    set layer {}
    set cut 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $channel
    if {[dict size $found] != 5} {
        error "expected 5 cut layers with resistance in the kit's LEF, found [dict keys $found]"
    }
    return $found
}

# Corners of the written parasitics and their extraction rules
set spef_corners {
    ss_100C_1v60  max
    tt_025C_1v80  nom
    ff_n40C_1v95  min
}

# Extracts a routed DEF at every corner of spef_corners into PREFIX_CORNER.spef
# and loads those of the timed corners. The router's own extraction read
# clock nets up to 0.3 ns apart from sign-off's, so OpenROAD extracts, as
# sign-off does.
proc extract_routed {def prefix} {
    global spef_corners corners rc_rules
    set ::env(EXTRACT_LEFS) $::read_lefs
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_CUTS) [cut_resistance]
    dict for {corner rc} $spef_corners {
        set ::env(EXTRACT_RULES) $rc_rules/rules.openrcx.sky130A.$rc.calibre
        set ::env(EXTRACT_SPEF)  ${prefix}_$corner.spef
        file delete -force $::env(EXTRACT_SPEF)
        exec $::env(EXTRACTOR) -no_splash -exit $::repository/flow/common/extract.tcl \
            > ${prefix}_$corner.extract.log 2>@1
        if {![file exists $::env(EXTRACT_SPEF)]} {
            error "extraction wrote no $::env(EXTRACT_SPEF), see ${prefix}_$corner.extract.log"
        }
    }
    foreach corner [dict keys $corners] {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Libraries, LEFs and wire values for every corner; extra_libs holds
# {corner file} pairs of blocks that have a view per corner.
proc read_libraries {{extra_lefs {}} {extra_libs {}}} {
    global tech_lef cell_lef sram_lef sram_lib cell_libs corners rc_rules dont_use

    set ::read_lefs [concat [list $tech_lef $cell_lef $sram_lef] $extra_lefs]
    foreach lef $::read_lefs {
        read_lef $lef
    }

    define_corners {*}[dict keys $corners]
    dict for {corner rc} $corners {
        read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
        read_liberty -corner $corner $sram_lib
        foreach {lib_corner lib} $extra_libs {
            if {$lib_corner eq $corner} {
                read_liberty -corner $corner $lib
            }
        }
        dict for {layer values} [layer_rc_from_rules $rc_rules/rules.openrcx.sky130A.$rc.calibre] {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }

    # The platform's technology LEF gives the cuts no resistance, so the
    # kit's figures are set on the database for extraction, and per corner
    # for estimates. set_layer_rc -via without -corner writes its kilohms
    # into the database as ohms, which left extraction with almost none.
    dict for {layer ohms} [cut_resistance] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        foreach corner [dict keys $corners] {
            set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }

    set_wire_rc -signal -layers {met3 met2}
    set_wire_rc -clock  -layers {met3 met4}

    set_dont_use $dont_use
}

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------

# Reads the constraints in the mode the flow times, func unless told.
proc read_constraints {sdc_file} {
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) func
    }
    set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
    read_sdc $sdc_file
}

# Database for the router and DEF for pictures and early sign-off.
proc write_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db  $build_dir/$stage/$stage.odb
    write_def $build_dir/$stage/$stage.def
}

proc block {} {
    ord::get_db_block
}

# Sum of the areas of standard cells, taps included, and of block macros.
proc instance_areas {} {
    set cells  0.0
    set macros 0.0
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# Utilization as the layout tools report it: cells, taps and macros over the core.
proc utilization {} {
    lassign [instance_areas] cells macros
    set core  [[block] getCoreArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area  [expr {double([$core dx]) * [$core dy] / $units / $units}]
    expr {($cells + $macros) / $area}
}

# Figures of a stage: area, utilization, slack at each corner and limits.
proc report_stage {stage} {
    global build_dir corners
    set report  $build_dir/$stage/$stage.rpt
    set channel [open $report w]
    lassign [instance_areas] cells macros
    puts $channel [format "cell area   %12.1f um2" $cells]
    puts $channel [format "macro area  %12.1f um2" $macros]
    puts $channel [format "utilization %12.1f %%" [expr {100.0 * [utilization]}]]
    foreach corner [dict keys $corners] {
        puts $channel [format "%-14s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    close $channel
    tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
    tee -quiet -append -file $report {report_checks -path_delay max -fields {slew cap fanout}}
    tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 -format end}
}
