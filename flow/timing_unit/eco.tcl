# -----------------------------------------------------------------------------
# eco.tcl
# Top-level timing repair on sign-off's parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/eco.tcl

open_stage route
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

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
lassign [repair_on_extraction $build_dir/route/route $eco_dir $eco_rounds \
    $eco_setup_margin $eco_hold_margin $eco_clock_slew $route_options] setup hold violations

write_stage eco
report_stage eco
set channel [open $eco_dir/eco.rpt a]
puts $channel "router drc violations      $violations"
close $channel

if {$violations > 0} {
    error "the repair rounds leave $violations routing violations, see $eco_dir/drc_eco.rpt"
}
