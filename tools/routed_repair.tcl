# -----------------------------------------------------------------------------
# routed_repair.tcl
# Timing repair on extracted wires, by laypnr's own command
# -----------------------------------------------------------------------------

# Sourced by flow/LEVEL/route.tcl after detailed routing. laypnr extracts with
# the slow corner's rules, repairs, reroutes what changed and extracts again,
# and it takes back a round that gains too little.
repair_routed_timing -all_gains -rounds 6 -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rc_rules/rules.openrcx.sky130A.max.calibre]
