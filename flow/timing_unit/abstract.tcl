# -----------------------------------------------------------------------------
# abstract.tcl
# Top-level LEF and per-corner Liberty for chip integration
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view     $::env(VIEW)
set stage    $::env(ABSTRACT_STAGE)
set view_dir $build_dir/abstract
file mkdir $view_dir

# One corner a session: with several loaded, every view would get the slow
# clock-to-output times.
set rc_of_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {$view ne "lef"} {
    set corners [dict create $view [dict get $rc_of_corner $view]]
}

read_libraries [list $partition_lef] $partition_libs
read_db $build_dir/$stage/$stage.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build_dir/$stage/${stage}_$view.spef
    write_timing_model -corner $view -library_name ${design}_$view -cell_name $design \
        $view_dir/${design}_$view.lib
}
