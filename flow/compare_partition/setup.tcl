# -----------------------------------------------------------------------------
# setup.tcl
# Partition files shared by every stage
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/outline.tcl
source $flow_dir/settings.tcl

set design   compare_partition
set netlist  $build_dir/synth/netlist.v
set sdc_file $repository/constraints/compare_partition.sdc

# Opens the database that a stage left, with libraries and constraints.
proc open_stage {stage} {
    global build_dir sdc_file
    read_libraries
    read_db $build_dir/$stage/$stage.odb
    read_constraints $sdc_file
}
