# -----------------------------------------------------------------------------
# mode_sdc.tcl
# Constraints of one mode, resolved on the final layout
# -----------------------------------------------------------------------------

# The level's SDC computes its port delays from the mean clock arrival with
# sign-off's helper, which an integrator does not have. This writes them out
# as plain values, from the final layout and its parasitics, for the mode in
# SIGNOFF_MODE.
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

# The level's settings leave scan_en free for the layout flow's repair. The
# written file holds the mode as sign-off reads it, with no such setting.
set ::scan_enable_free 0

open_stage final
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/final/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_OUT)
