# -----------------------------------------------------------------------------
# route.tcl
# Partition global and detailed routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage cts
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set route_dir $build_dir/route
file mkdir $route_dir

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# A port wire that runs far inside on met3 or met4 broke the antenna rule at
# the top, once the top's wire was added to it, and loaded the neighbour's
# driver with tens of fF. Each port therefore gets a cell at its pin: an
# input's lone buffer or an output's lone driver is moved there, and other
# ports get a new buffer. Sign-off wants a buffer at every port, so outputs
# straight from a register get one too.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set moved {}

proc move_to_pin {cell port} {
    global block moved
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    [$block findInst [get_full_name $cell]] setLocation [$box xCenter] [$box yCenter]
    dict set moved [get_full_name $cell] 1
}

foreach port [get_ports -filter "direction == input"] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {[get_full_name $port] eq "clk" || [llength $pins] != 1} continue
    set cell [get_cells -of_objects $pins]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        move_to_pin $cell $port
    }
}
buffer_ports -inputs

# The gate area of each input's buffer keeps the antenna ratio of a
# neighbour's long output wire within the rule, so repair must not shrink it.
set input_buffers {}
foreach port [get_ports -filter "direction == input"] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {[get_full_name $port] eq "clk" || [llength $pins] != 1} continue
    set cell [get_cells -of_objects $pins]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        replace_cell $cell $port_buffer
        lappend input_buffers $cell
    }
}

foreach port [get_ports -filter "direction == output"] {
    set net  [get_nets -quiet -of_objects $port]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    set cell [get_cells -of_objects [lindex $pins 0]]
    set sequential [get_property [get_lib_cells -of_objects $cell] is_sequential]
    if {!$sequential && [llength $pins] == 1 && ![dict exists $moved [get_full_name $cell]]} {
        move_to_pin $cell $port
        continue
    }

    # The new buffer drives the whole net at first, so the gates inside are
    # handed back to the net ahead of it.
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set buffer [insert_buffer -buffer_cell $port_buffer -net $net \
        -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]]
    set upstream [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
    foreach load $loads {
        set iterm [$block findITerm [get_full_name $load]]
        $iterm disconnect
        $iterm connect $upstream
    }
}
set_dont_touch $input_buffers
detailed_placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts a route over the adjusted capacity while tracks remain,
# so each congestion report is counted here, and any entry stops the stage.
set congestion $route_dir/congestion.rpt

proc route_globally {args} {
    global congestion
    file delete -force $congestion
    global_route {*}$args -congestion_report_file $congestion
    set edges 0
    if {[file exists $congestion]} {
        set channel [open $congestion]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr edges
            }
        }
        close $channel
    }
    puts "global route overflow: $edges gcell edges"
    if {$edges > 0} {
        error "global route leaves $edges congested gcell edges, see $congestion"
    }
    return $edges
}

route_globally -allow_congestion

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# Repair moves and adds enough cells that the incremental route leaves
# overflow behind, so the design is routed globally once more instead.
estimate_parasitics -global_routing

# A margin on capacitance and slew, because extraction of the detailed routes
# came out up to 0.1% over the limits that repair on global routes had met.
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set overflow [route_globally]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# The tool layer names the script, since OpenROAD has no single command that
# repairs, reroutes and extracts again.
source $::env(ROUTED_REPAIR)

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

set drc_report $route_dir/drc_final.rpt
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set antennas [check_antennas -report_file $route_dir/antenna.rpt]

# Written ahead of extraction, which drops the router's patches.
write_stage route

foreach corner [dict keys $corners] {
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.[dict get $corners $corner].calibre
    write_spef $route_dir/route_$corner.spef
    read_spef -corner $corner $route_dir/route_$corner.spef
}
report_stage route

set channel [open $route_dir/route.rpt a]
puts $channel "global route overflow      $overflow"
puts $channel "router drc violations      $violations"
puts $channel "antenna violations         $antennas"
close $channel

if {$violations > 0} {
    error "routing leaves $violations violations, see $drc_report"
}
