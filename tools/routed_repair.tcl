# -----------------------------------------------------------------------------
# routed_repair.tcl
# Timing repair on extracted wires, by laypnr's own command
# -----------------------------------------------------------------------------

# Sourced by flow/LEVEL/route.tcl after detailed routing. laypnr extracts with
# the slow corner's rules, repairs, reroutes what changed and extracts again,
# and it takes back a round that gains too little. Limits get a margin, since
# sign-off's extraction read a net 0.2% over a limit that this one had met.
set extract_options [list -ext_model_file $rc_rules/rules.openrcx.sky130A.max.calibre]
set design_options  [list -cap_margin $repair_margin -slew_margin $repair_margin]

repair_routed_timing -all_gains -rounds 6 -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args $extract_options -design_args $design_options

# On the routed wires the clock slew at some registers passed the tree's
# bound (CTS-0972), up to 305 ps at the slow corner behind the descriptor
# clock gates. repair_clock_tree mends the trees and reroutes them, judged by
# skew and limits because judged by slack it undid its own rounds, and a last
# timing round without clock moves wins back the slack that costs.
repair_clock_tree -max_slew $routed_clock_slew -judge_by skew -rounds 4 -more_rounds -extract_args $extract_options
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args $extract_options -design_args $design_options
