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

source $repository/flow/common/ports.tcl
buffer_every_port $port_buffer 0
detailed_placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts a route over the adjusted capacity while tracks remain,
# so each congestion report is counted here. The first route only gives
# repair its wire estimates, and the one that detailed routing follows must
# be clean, so an entry stops the stage only there.
set congestion $route_dir/congestion.rpt

proc route_globally {strict args} {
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
    if {$strict && $edges > 0} {
        error "global route leaves $edges congested gcell edges, see $congestion"
    }
    return $edges
}

route_globally 0 -allow_congestion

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
set overflow [route_globally 1]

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

# Written first, since extraction reads the DEF.
write_stage route

extract_routed $route_dir/route.def $route_dir/route
report_stage route

set channel [open $route_dir/route.rpt a]
puts $channel "global route overflow      $overflow"
puts $channel "router drc violations      $violations"
puts $channel "antenna violations         $antennas"
close $channel

if {$violations > 0} {
    error "routing leaves $violations violations, see $drc_report"
}
