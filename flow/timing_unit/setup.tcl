# -----------------------------------------------------------------------------
# setup.tcl
# Top-level files shared by every stage
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/outline.tcl
source $flow_dir/settings.tcl

set design   timing_unit
set netlist  $build_dir/synth/netlist.v
set sdc_file $repository/constraints/timing_unit.sdc

# Views of the placed partition
set partition      compare_partition
set partition_dir  $build_dir/../$partition/abstract
set partition_lef  $partition_dir/$partition.lef
set partition_libs {}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    lappend partition_libs $corner $partition_dir/${partition}_$corner.lib
}

# Opens the database that a stage left, with libraries and constraints.
proc open_stage {stage} {
    global build_dir sdc_file partition_lef partition_libs
    read_libraries [list $partition_lef] $partition_libs
    read_db $build_dir/$stage/$stage.odb
    read_constraints $sdc_file
}

# Instances of a master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
