# -----------------------------------------------------------------------------
# cts.tcl
# Partition clock tree, then setup and hold repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2
set_placement_padding -masters $tie_cell -left 1 -right 1

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# The tree builder ends at the clock gates, so each gate drove its 32
# descriptor flops alone, at 230 ps of slew at the typical corner against
# the 150 ps limit. A clock buffer at the centre of each gate's flops now
# drives them, which also unloads the gate, so the branch's latency changes
# little.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match $clock_gate_cell [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set x 0.0
    set y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr sinks
    }
    if {$sinks < $gated_clock_sinks} continue
    insert_buffer -buffer_cell $gated_clock_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$x / $sinks / $units}] [expr {$y / $sinks / $units}]]
}
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_stage cts
foreach corner [dict keys $corners] {
    tee -quiet -append -file $build_dir/cts/cts.rpt [list report_clock_latency -corner $corner]
}
report_clock_skew
