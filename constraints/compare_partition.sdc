# -----------------------------------------------------------------------------
# compare_partition.sdc
# Partition clock, port budgets and exceptions
# -----------------------------------------------------------------------------

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

switch -- $sdc_mode {
    func    { set period 10.0 ; set scan_enable 0 }
    shift   { set period 40.0 ; set scan_enable 1 }
    default { error "compare_partition.sdc: unknown mode $sdc_mode" }
}

# Budgets are written in percent of the period, so shift scales with func.
proc share {percent} {
    expr {$percent * $::period / 100.0}
}

# Ports of one slot of a bus that carries several slots side by side.
proc slot_ports {bus width slot} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names [format {%s[%d]} $bus [expr {$slot * $width + $bit}]]
    }
    get_ports $names
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Scan enable selects the mode: 0 in func, 1 in shift. The layout flow sets
# scan_enable_free and leaves it unset, so that repair also sees the paths
# from scan_en and the slews of its tree. The chain links are timed in every
# mode, since the kit's scan flops check SCD without a condition.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set data_inputs [get_ports -filter "direction == input && name != clk" *]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Base bus
set_input_delay  {*}$outside -max [share 40] [get_ports base_in*]
set_input_delay  {*}$outside -min 0.0        [get_ports base_in*]
set_output_delay {*}$outside -max [share 60] [get_ports base_out*]
set_output_delay {*}$outside -min 0.0        [get_ports base_out*]

# Return bus, 72 bits a slot, west to east
foreach slot {0 1 2 3} {
    set_input_delay  {*}$outside -max [share [expr {60 - 15 * $slot}]] [slot_ports return_in 72 $slot]
    set_input_delay  {*}$outside -min 0.0                             [slot_ports return_in 72 $slot]
}
foreach slot {0 1 2} {
    set_output_delay {*}$outside -max [share [expr {37 + 15 * $slot}]] [slot_ports return_out 72 $slot]
    set_output_delay {*}$outside -min 0.0                             [slot_ports return_out 72 $slot]
}

# Request and event buses, east to west
foreach {bus width} {request 8 event 24} {
    foreach slot {0 1 2} {
        set_input_delay  {*}$outside -max [share [expr {20 + 15 * $slot}]] [slot_ports ${bus}_in $width $slot]
        set_input_delay  {*}$outside -min 0.0                             [slot_ports ${bus}_in $width $slot]
    }
    foreach slot {0 1 2 3} {
        set_output_delay {*}$outside -max [share [expr {77 - 15 * $slot}]] [slot_ports ${bus}_out $width $slot]
        set_output_delay {*}$outside -min 0.0                             [slot_ports ${bus}_out $width $slot]
    }
}

# Channels, through the output buffers of the top
set_output_delay {*}$outside -max [share 45] [get_ports channel_out*]
set_output_delay {*}$outside -min 0.0        [get_ports channel_out*]

# Static index and scan
set_input_delay  {*}$outside -max [share 20] [get_ports partition_index*]
set_input_delay  {*}$outside -min 0.0        [get_ports partition_index*]
set_input_delay  {*}$outside -max [share 50] [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0        [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [share 50] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0        [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# The top's reset synchronizer releases rst_n on the core clock, so the
# release is an ordinary clocked input here, with recovery and removal
# checks at the reset register.
set_input_delay  {*}$outside -max [share 40] [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0        [get_ports rst_n]

# -----------------------------------------------------------------------------
# Variation and limits
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 1.5 [current_design]
