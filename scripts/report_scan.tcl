# -----------------------------------------------------------------------------
# report_scan.tcl
# Timing of one stage in a sign-off mode, chains apart
# -----------------------------------------------------------------------------
#
# LEVEL=compare_partition|timing_unit STAGE=place|cts SIGNOFF_MODE=func|shift
# BUILD_DIR=build/LEVEL, with VIEWS_DIR as the flow sets it

set level $::env(LEVEL)
set stage $::env(STAGE)
set mode  $::env(SIGNOFF_MODE)

source [file join [file dirname [info script]] .. flow $level setup.tcl]
source $repository/flow/common/scan.tcl

# The modes of sign-off hold scan_en by case analysis, which the flow leaves
# free.
set ::scan_enable_free 0
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
open_stage $stage
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set slow ss_100C_1v60
set fast ff_n40C_1v95

# -----------------------------------------------------------------------------
# Chain paths
# -----------------------------------------------------------------------------

# Ends of the chain links and of the scan inputs, with their worst slacks
set scan_data {}
foreach inst [[block] getInsts] {
    if {[flop_kind [$inst getMaster]] eq "scan"} {
        lappend scan_data [sta::db_to_sta_pin [$inst findITerm SCD]]
    }
}

proc worst_of {pins property} {
    set worst Inf
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report  $build_dir/$stage/scan_$mode.rpt
set channel [open $report w]
puts $channel [format "%s %s, mode %s" $level $stage $mode]
puts $channel [format "%-14s setup wns %8.3f ns  tns %10.3f ns" $slow \
    [worst_slack -max -corner $slow] [total_negative_slack -max -corner $slow]]
puts $channel [format "%-14s hold  wns %8.3f ns  tns %10.3f ns" $fast \
    [worst_slack -min -corner $fast] [total_negative_slack -min -corner $fast]]
puts $channel [format "scan data pins %d, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [llength $scan_data] [worst_of $scan_data slack_max] [worst_of $scan_data slack_min]]

# Slews exist only where scan_en is not a constant.
if {$mode eq "func"} {
    unset_case_analysis [get_ports $scan_enable_port]
    puts $channel [report_buffer_tree $scan_enable_port]
    set_case_analysis 0 [get_ports $scan_enable_port]
}
close $channel

report_checks -path_delay max -corner $slow -group_path_count 3 -format end >> $report
report_checks -path_delay min -corner $fast -group_path_count 3 -format end >> $report
report_checks -path_delay min -corner $fast -to $scan_data -format full >> $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
