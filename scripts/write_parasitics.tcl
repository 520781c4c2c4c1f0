# -----------------------------------------------------------------------------
# write_parasitics.tcl
# Placement estimate of one stage's parasitics, per corner
# -----------------------------------------------------------------------------

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set prefix $::env(SPEF_PREFIX)

source [file join [file dirname [info script]] .. flow $level setup.tcl]
open_stage $stage

# The estimate prices clock nets on the clock layers only where the clock is
# propagated, as the flow's own reports after the tree do.
set_propagated_clock [all_clocks]

# One file for each corner, named PREFIX_CORNER.spef
file mkdir [file dirname $prefix]
estimate_parasitics -placement -spef_file $prefix.spef
