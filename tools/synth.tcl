# -----------------------------------------------------------------------------
# synth.tcl
# gatesyn script: one level to a gate netlist
# -----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR SRAM_LIB SRAM_LEF
# Run from the repository root.

lassign $argv level out_dir sram_lib sram_lef

set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

set_thread_count [expr {min($threads, 8)}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner comes first and sets the time unit, and the SRAM comes last.
read_liberty $cell_lib
read_liberty $sram_lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef

set_dont_use -quiet {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Packages first, then the modules in name order
set sources [lsort [glob rtl/*_pkg.sv]]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}

switch -- $level {
    compare_partition {
        read_rtl -top compare_partition $sources
    }
    timing_unit {
        read_rtl -top timing_unit -blackbox compare_partition $sources
    }
    default {
        error "synth.tcl: unknown level $level"
    }
}

# -----------------------------------------------------------------------------
# Register and polarity rules
# -----------------------------------------------------------------------------

# Registers keep their names and are neither joined nor dropped when constant
# from reset, so that the RTL check and equivalence checking can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $out_dir
write_netlist $out_dir/netlist.v

report_results              > $out_dir/results.rpt
report_cell_usage -flat     > $out_dir/cell_usage.rpt
report_design_area          > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/checks.rpt

# Standard-cell area for the floorplans, macros and black boxes left out
set area 0.0
set channel [open $out_dir/cell_usage.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\d+\s+([0-9.]+)\s+sky130_fd_sc_hd__} $line -> cell_area]} {
        set area [expr {$area + $cell_area}]
    }
}
close $channel
set channel [open $out_dir/area.tcl w]
puts $channel [format "set standard_cell_area %.1f" $area]
close $channel
