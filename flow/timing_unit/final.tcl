# -----------------------------------------------------------------------------
# final.tcl
# Top-level fill, final checks, parasitics and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage eco
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set final_dir $build_dir/final
file mkdir $final_dir

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set drc_report $final_dir/drc.rpt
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
set antennas [check_antennas -report_file $final_dir/antenna.rpt]

# -----------------------------------------------------------------------------
# Database, netlist and constraints
# -----------------------------------------------------------------------------

# Written first, since extraction reads the DEF.
write_stage final
write_verilog -remove_cells $fill_cells $final_dir/final.v
write_sdc $final_dir/final.sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

extract_routed $final_dir/final.def $final_dir/final

report_stage final

set channel [open $final_dir/final.rpt a]
puts $channel "router drc violations      $violations"
puts $channel "antenna violations         $antennas"
close $channel
