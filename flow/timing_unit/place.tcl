# -----------------------------------------------------------------------------
# place.tcl
# Top-level global and detailed placement with repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2

# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps one
# site free on either side.
set_placement_padding -masters $tie_cell -left 1 -right 1

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source $repository/flow/common/scan.tcl
stitch_scan_chains $scan_chain_ports $scan_out_buffer $scan_max_stripes $build_dir/place/scan_chains.csv

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_stage place
estimate_parasitics -placement
report_stage place

set channel [open $build_dir/place/place.rpt a]
puts $channel [report_buffer_tree $scan_enable_port]
close $channel

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------

# A trial global route on the saved placement, for its overflow only
set congestion $build_dir/place/congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion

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
set channel [open $build_dir/place/place.rpt a]
puts $channel "congested gcell edges $edges"
close $channel
