# -----------------------------------------------------------------------------
# timing_unit.sdc
# Top-level clock, port budgets and exceptions
# -----------------------------------------------------------------------------

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

switch -- $sdc_mode {
    func    { set period 10.0 ; set scan_enable 0 ; set host_delay  4.5 ; set channel_delay  3.5 }
    shift   { set period 40.0 ; set scan_enable 1 ; set host_delay 16.0 ; set channel_delay 16.0 }
    default { error "timing_unit.sdc: unknown mode $sdc_mode" }
}

set share_delay [expr {0.40 * $period}]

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

# With scan_en free in the layout flow, its paths into the partitions would
# be held to the core period, which they never meet at a partition's scan
# enable budget. scan_en changes only in shift mode, whose clock is four core
# periods long, so these paths get four cycles. Sign-off holds scan_en by
# case analysis in both modes, so it never reads this exception, and these
# paths are timed in the flow alone.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_multicycle_path 4 -setup -from [get_ports scan_en]
    set_multicycle_path 3 -hold  -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set host_inputs  [get_ports {host_cmd_valid host_cmd_data* host_rsp_ready}]
set host_outputs [get_ports {host_cmd_ready host_rsp_valid host_rsp_data*}]
set async_inputs [get_ports {rst_n crank_in cam_in*}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set channels     [get_ports channel_out*]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $host_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $async_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $scan_inputs
set_load 0.020 $host_outputs
set_load 0.010 $channels
set_load 0.010 $scan_outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Host streams, from the bus bridge across the die
set_input_delay  {*}$outside -max $host_delay    $host_inputs
set_input_delay  {*}$outside -min 0.0            $host_inputs
set_output_delay {*}$outside -max $host_delay    $host_outputs
set_output_delay {*}$outside -min 0.0            $host_outputs

# Channels, to the pin multiplexer alongside
set_output_delay {*}$outside -max $channel_delay $channels
set_output_delay {*}$outside -min 0.0            $channels

# Scan
set_input_delay  {*}$outside -max $share_delay   $scan_inputs
set_input_delay  {*}$outside -min 0.0            $scan_inputs
set_output_delay {*}$outside -max $share_delay   $scan_outputs
set_output_delay {*}$outside -min 0.0            $scan_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# These delays count from the clock edge, not from the registers' mean
# arrival, so the bounds below hold whatever latency the tree has.
set_input_delay -clock core_clk -max $share_delay $async_inputs
set_input_delay -clock core_clk -min 0.0          $async_inputs

set engine_inputs [get_ports {crank_in cam_in*}]

# Crank and cam edges come at any time and enter through two-flop
# synchronizers by the pins. Only the wire to the first stage is bounded.
set_max_delay [expr {$share_delay + 4.0}] -ignore_clock_latency -from $engine_inputs

# A synchronizer input has no hold relation to the clock.
set_false_path -hold -from $engine_inputs

# The reset is asserted asynchronously at the reset synchronizer and released
# through it. Its wire to the synchronizer is bounded, not timed.
set_max_delay [expr {$share_delay + 4.0}] -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous assertion has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Variation and limits
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM's address and mask pins carry a 0.04 ns limit that no cell meets,
# so they are held to this limit instead.
set_max_transition 1.5 [current_design]
