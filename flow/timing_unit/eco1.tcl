# -----------------------------------------------------------------------------
# eco1.tcl
# ECO 1: restarted queues begin at their first entry
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/eco.tcl

set release_dir [file normalize $build_dir/../timing_unit]
read_libraries [list $partition_lef] $partition_libs
read_db $release_dir/final/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set eco_dir $build_dir/eco
file mkdir $eco_dir
set log [open $eco_dir/eco1.txt w]

# -----------------------------------------------------------------------------
# Release 1.0 as found
# -----------------------------------------------------------------------------

# Every instance keeps its master, place and status, so that the end can
# show that none of them moved.
set release_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts $log "release cells without fill  [dict size $release_cells]"

remove_fillers

# -----------------------------------------------------------------------------
# Queue table registers
# -----------------------------------------------------------------------------

# Registers of each entry, by partition and cell: the run bit, the wrapped
# bit, the eight index address bits and the eight base address bits. The
# database keeps the netlist's escapes before brackets.
set table_pattern {^u_descriptor_store\.u_queue_table\.g_partition\\?\[(\d+)\\?\]\.g_cell\\?\[(\d+)\\?\]\.(run_bit|wrapped_bit|address_field|base_field)(?:\\?\[(\d)\\?\])?\$}
set entries {}
foreach inst [[block] getInsts] {
    if {[regexp $table_pattern [$inst getName] -> partition cell field bit]} {
        dict set entries "$partition $cell" $field$bit $inst
    }
}

set address_bits 8
set expected_fields [list run_bit wrapped_bit]
for {set bit 0} {$bit < $address_bits} {incr bit} {
    lappend expected_fields address_field$bit base_field$bit
}
dict for {entry fields} $entries {
    foreach field $expected_fields {
        if {![dict exists $fields $field]} {
            error "queue entry $entry has no register $field"
        }
    }
}
puts $log "queue entries found         [dict size $entries]"
if {[dict size $entries] != 4 * 14} {
    error "expected 56 queue entries, found [dict size $entries]"
}

# -----------------------------------------------------------------------------
# Gates of the change
# -----------------------------------------------------------------------------

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Adds a cell at the place of the register it serves, to be legalized on
# the nearest free sites. Cells and nets take different names, since a
# netlist may not give one name to both.
proc add_gate {name master_name near connections} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# The register's D pin moves to a new net that the gate drives.
proc insert_before {register name} {
    set net [odb::dbNet_create [block] $name]
    set d_pin [$register findITerm D]
    $d_pin disconnect
    $d_pin connect $net
    return $net
}

set restart_gate  sky130_fd_sc_hd__and2b_1
set address_gate  sky130_fd_sc_hd__mux2_1
set wrapped_gate  sky130_fd_sc_hd__and2b_1

global_route -start_incremental

# A stopped queue restarts where the run bit's next value is 1 and its
# value is 0. The index then takes the base address and the wrapped bit 0.
set added {}
dict for {entry fields} $entries {
    lassign $entry partition cell
    set suffix ${partition}_$cell
    set run_bit [dict get $fields run_bit]

    set restart [odb::dbNet_create [block] eco1_restart_$suffix]
    lappend added [add_gate eco1_restart_and_$suffix $restart_gate $run_bit \
        [list A_N [pin_net $run_bit Q] B [pin_net $run_bit D] X $restart]]

    for {set bit 0} {$bit < $address_bits} {incr bit} {
        set register [dict get $fields address_field$bit]
        set base     [dict get $fields base_field$bit]
        set next     [pin_net $register D]
        set chosen   [insert_before $register eco1_index_${suffix}_$bit]
        lappend added [add_gate eco1_index_mux_${suffix}_$bit $address_gate $register \
            [list A0 $next A1 [pin_net $base Q] S $restart X $chosen]]
    }

    set register [dict get $fields wrapped_bit]
    set next     [pin_net $register D]
    set cleared  [insert_before $register eco1_wrapped_$suffix]
    lappend added [add_gate eco1_wrapped_and_$suffix $wrapped_gate $register \
        [list A_N $restart B $next X $cleared]]
}
puts $log "gates added                 [llength $added]"

global_connect

# -----------------------------------------------------------------------------
# Placement of the new gates
# -----------------------------------------------------------------------------

# Every release cell is locked while the legalizer runs, so only the new
# gates move, each to the nearest free sites.
proc lock_release_cells {release_cells locked} {
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $release_cells $name]} continue
        if {$locked} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [lindex [dict get $release_cells $name] 2]
        }
    }
}

lock_release_cells $release_cells 1
detailed_placement
lock_release_cells $release_cells 0

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]

# Nets of the new gates: their own, and the release nets that gained or lost
# a pin
proc touched_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}

proc route_touched {cells stage_dir route_options} {
    set nets [touched_nets $cells]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $stage_dir/drc_eco1.rpt
    set violations 0
    if {[file exists $stage_dir/drc_eco1.rpt]} {
        set channel [open $stage_dir/drc_eco1.rpt]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $channel
    }
    list [llength $nets] $violations
}

lassign [route_touched $added $eco_dir $route_options] nets violations
puts $log "nets rerouted               $nets"
puts $log "router drc violations       $violations"

write_stage eco
extract_routed $eco_dir/eco.def $eco_dir/eco
lassign [eco_slacks] setup hold
puts $log [format "after routing               setup %.3f ns  hold %.3f ns" $setup $hold]

# -----------------------------------------------------------------------------
# Timing repair on sign-off's parasitics
# -----------------------------------------------------------------------------

# Repair may only add buffers and size the new gates: every release cell is
# held as it is, the clock tree included, and nothing is removed or moved.
proc hold_release_cells {release_cells held} {
    foreach inst [[block] getInsts] {
        if {[dict exists $release_cells [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
}

hold_release_cells $release_cells 1

for {set round 1} {$round <= $eco_rounds && ($setup < 0 || $hold < 0)} {incr round} {
    set before [dict create]
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    set repair_options {-skip_buffer_removal -skip_last_gasp -skip_cell_moves -skip_placing_again -skip_gate_cloning -skip_pin_swap}
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options

    set repaired {}
    foreach inst [[block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend repaired $inst
        }
    }
    lock_release_cells $release_cells 1
    detailed_placement
    lock_release_cells $release_cells 0
    lassign [route_touched [concat $added $repaired] $eco_dir $route_options] nets violations
    lappend added {*}$repaired

    write_stage eco
    extract_routed $eco_dir/eco.def $eco_dir/eco
    lassign [eco_slacks] setup hold
    puts $log [format "repair round %d               %d cells  setup %.3f ns  hold %.3f ns  drc %d" \
        $round [llength $repaired] $setup $hold $violations]
}

hold_release_cells $release_cells 0

# -----------------------------------------------------------------------------
# Frozen placement
# -----------------------------------------------------------------------------

set moved 0
set resized 0
set removed 0
dict for {name before} $release_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $before 0]} {
        incr resized
    }
    if {[$inst getLocation] ne [lindex $before 1]} {
        incr moved
        puts $log "moved: $name from [lindex $before 1] to [$inst getLocation]"
    }
}
puts $log "cells added                 [llength $added]"
puts $log "release cells moved         $moved"
puts $log "release cells resized       $resized"
puts $log "release cells removed       $removed"
close $log

report_stage eco
set channel [open $eco_dir/eco.rpt a]
puts $channel "router drc violations      $violations"
close $channel

if {$violations > 0 || $moved > 0 || $removed > 0} {
    error "ECO 1 leaves $violations routing violations, $moved moved and $removed removed release cells"
}
