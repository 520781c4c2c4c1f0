# -----------------------------------------------------------------------------
# final.tcl
# Top-level fill, final checks, parasitics and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage route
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

# Written ahead of extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells $fill_cells $final_dir/final.v
write_sdc $final_dir/final.sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $final_dir/final_$corner.spef
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $final_dir/final_$corner.spef
}

report_stage final

set channel [open $final_dir/final.rpt a]
puts $channel "router drc violations      $violations"
puts $channel "antenna violations         $antennas"
close $channel
