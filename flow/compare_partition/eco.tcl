# -----------------------------------------------------------------------------
# eco.tcl
# Partition changes on the latest database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Edits go between opening and writing; none are needed so far, and the
# database passes through unchanged.
open_stage $eco_from

write_stage eco
