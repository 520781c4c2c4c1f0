# -----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed DEF for one corner
# -----------------------------------------------------------------------------

# Run by OpenROAD itself, whose extraction is the one that sign-off uses, on
# a DEF that the layout stage wrote.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

dict for {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
