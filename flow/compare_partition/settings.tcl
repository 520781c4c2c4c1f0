# -----------------------------------------------------------------------------
# settings.tcl
# Partition settings by stage of the flow
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set tap_distance       14.0

# Bus plan, south to north on both edges: name, port on the west edge, port
# on the east edge, bits a slot, west slots, east slots. The slots of one bit
# sit next to each other, so a feedthrough moves one pin pitch across.
set bus_plan {
    return   return_in    return_out   72  4  3
    base     base_in      base_out    100  1  1
    request  request_out  request_in    8  4  3
    event    event_out    event_in     24  4  3
}
set bus_layer          met3
set bus_track_offset   0.34
set bus_track_pitch    0.68
set bus_pin_pitch      2.72
set bus_pin_size       {1.20 0.30}

set north_layer        met2
set south_layer        met2
set south_pin_step     9.20
set south_pins {
    rst_n  scan_en  scan_in[0]  scan_in[1]  scan_out[0]  scan_out[1]
    partition_index[0]  partition_index[1]
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Flops kept plain and off the chains, by instance name
set scan_kept_flops    {reset_register*}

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

# The partition is tall and narrow, so its routing runs short of vertical
# tracks, and each met4 strap with its via stacks to the rails takes about
# eight of them. Four straps instead of seven took the placed trial route
# from about 400 congested gcell edges to under 60. Each strap is centred
# on a 6.9 um global-routing cell boundary, so it takes half its tracks
# from either neighbour rather than all from one.
set rail_width         0.48
set strap_width        1.60
set strap_pitch        110.40
set strap_offset       28.98

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set signal_layers      met1-met4
set clock_layers       met3-met4
set place_density      0.66
set place_seed         1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root         sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell    sky130_fd_sc_hd__sdlclkp_*
set gated_clock_buffer sky130_fd_sc_hd__clkbuf_8
set gated_clock_sinks  8
set setup_margin       0.05

# Routed hold slack came out below the placed estimate by up to 0.07 ns at 99%
# of the partition's endpoints (run 9), so hold is repaired to that margin
# here, and the repair rounds on sign-off's parasitics mend the rest.
set hold_margin        0.07

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set port_buffer        sky130_fd_sc_hd__buf_4
set route_bottom_layer met1
set route_top_layer    met4
set diode_cell         sky130_fd_sc_hd__diode_2
set antenna_margin     30
set repair_margin      10
set routed_clock_slew  0.18
set routed_hold_margin 0.05

# Share of each layer's tracks that global routing leaves to detailed
# routing. met1 holds the cells' pins and rails, so horizontal wires are
# steered to met3. The vertical layers bind in this tall partition, and
# give global routing nearly all their tracks. The router still closes on
# them, with part of the met4 wire between tracks.
set route_adjustments {
    met1  0.25
    met2  0.05
    met3  0.05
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
