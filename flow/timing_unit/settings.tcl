# -----------------------------------------------------------------------------
# settings.tcl
# Top-level settings by stage of the flow
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set tap_distance       14.0

# Strips and gaps from west to east
set west_strip         150.00
set sram_gap           60.00
set east_strip_least   150.00

# SRAM rows: the strip between a row and the core edge carries the host port
set sram_strip         81.60

# Instance names give each SRAM its bank and its half of the descriptor word.
set sram_bank_pattern  {bank\D*(\d+)}
set sram_high_pattern  {high|upper|_hi\M|word\D*1}

# Rows beside a macro stop this far from it.
set macro_halo_x       10.00
set macro_halo_y       2.72

# Macro edges that sit a little above a global-routing cell boundary route
# clean on this kit, so each SRAM's top edge is put 1.5 um above a 6.9 um line.
set gcell_pitch        6.90
set gcell_offset       1.50

set pin_layer_vertical   met3
set pin_layer_horizontal met2
set west_pin_step        5.44
set west_pins {
    scan_out  scan_in  scan_en  rst_n
    host_rsp_data  host_rsp_valid  host_rsp_ready
    host_cmd_data  host_cmd_valid  host_cmd_ready
}
set engine_pin_step      20.24
set clock_pin_inset      40.02

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Flops kept plain and off the chains, by instance name
set scan_kept_flops    {u_reset_synchronizer.* *.u_synchronizer.*}

set scan_enable_port   scan_en
set scan_chain_ports   {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_out_buffer    sky130_fd_sc_hd__buf_2

# The flow times scan_en free, which the constraints read.
set scan_enable_free   1

# Stripes tried for each chain's snake after the first global placement
set scan_max_stripes   40

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width         0.48
set strap_width        1.60
set strap_pitch        27.60
set strap_offset       13.80

# met5 straps cross the whole die and are fed at both ends only.
set top_strap_width    4.00
set top_strap_pitch    40.80
set top_strap_offset   20.40

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set signal_layers      met1-met4
set clock_layers       met3-met4
set place_density      0.62
set place_seed         1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root         sky130_fd_sc_hd__clkbuf_16
set setup_margin       0.05

# Routed hold slack came out below the placed estimate by up to 0.07 ns at 99%
# of the partition's endpoints (run 9), so hold is repaired to that margin
# here, and the repair rounds on sign-off's parasitics mend the rest.
set hold_margin        0.07

# Trunk and partition branch: placed buffers in the south strip, the trunk on
# the lowest row, the branch above it and the partition pin drivers on top
set trunk_cell         sky130_fd_sc_hd__clkbuf_16
set trunk_step         400.0
set trunk_row_share    0.30
set branch_row_share   0.60
set pin_row_share      0.85
set trunk_rule         clock_double

# Root placement model at the slow corner, read from a built tree on this
# floorplan: one trunk or branch stage, the pair and pin driver stages, the
# tree builder's latency from its head (fixed, and for each micron to the
# farthest SRAM pin), and the slew at a partition pin.
set stage_delay        0.255
set split_delay        0.58
set tree_fixed_delay   2.55
set tree_wire_delay    0.10e-3
set partition_slew     0.15

# Sizes tried for the match buffer at the head of each branch once the top's
# tree is built, from the fastest to the slowest
set match_cells {
    sky130_fd_sc_hd__clkbuf_16  sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2   sky130_fd_sc_hd__clkbuf_1  sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1  sky130_fd_sc_hd__clkdlybuf4s25_1  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set port_buffer        sky130_fd_sc_hd__buf_4
set route_bottom_layer met1
set route_top_layer    met4
set diode_cell         sky130_fd_sc_hd__diode_2
set antenna_margin     30
set repair_margin      10

# The SRAM read data crosses up to 1,900 um of the middle channel to the
# crossbar registers. Under the library's 1.5 ns slew limit, repair left
# those nets at 1.2 to 1.4 ns, which cost 0.8 ns in the next gate and 0.25 ns
# of setup time at the register, so the top's repair aims at half the limit.
set slew_margin        50
set routed_clock_slew  0.18
set routed_hold_margin 0.05

# Share of each layer's tracks that global routing leaves to detailed
# routing. The logic is packed between the SRAM rows, and its wires crowd
# round the corners of the last SRAM bank, where any reserve on met2 to met4
# left a few gcell edges one track over. Only met1, which holds the cells'
# pins and rails, keeps a reserve.
set route_adjustments {
    met1  0.10
    met2  0.00
    met3  0.00
    met4  0.00
}

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to
# the wires.
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# -----------------------------------------------------------------------------
# Repair on sign-off's parasitics
# -----------------------------------------------------------------------------

# The repair rounds read the same extraction as sign-off, and the timer read
# the same slack from it to within 5 ps, so their margins are small.
set eco_rounds         3
set eco_setup_margin   0.02
set eco_hold_margin    0.02

# Sign-off limits the clock slew at register pins to 150 ps at the typical
# corner, which came to about 0.61 of the slow corner's on the routed top.
# The tree's own repair judges slew on the router's extraction, which left
# seven pins at 154 ps (run 11), so leaves over this slow-corner figure on
# sign-off's parasitics get the next larger clock buffer.
set eco_clock_slew     0.23

# Largest gap between the mean clock arrival at the top's sinks and at the
# partitions' registers that the repair rounds leave, a seventh of the skew
# limit
set eco_branch_gap     0.10

# Spread of clock arrival across both levels at the slow corner that the
# repair rounds aim at, with 0.15 ns of the 0.7 ns limit kept for the flat
# measurement's own reading
set eco_clock_spread   0.55
