# -----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, bus pins and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Flops take their scan twins before the outline is sized, so that it counts
# their area.
source $repository/flow/common/scan.tcl
swap_scan_flops $scan_kept_flops $scan_enable_port

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The top's cell area sets the die height, and so the partition's.
source $build_dir/../timing_unit/synth/area.tcl
set top_cells $standard_cell_area

set sram_master [[ord::get_db] findMaster $sram_name]
set units       [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_area   [expr {double([$sram_master getWidth]) * [$sram_master getHeight] / $units / $units}]

lassign [instance_areas] partition_cells
lassign [plan_partition_core $partition_cells $top_cells $sram_area] core_width core_height
lassign $partition_core_space bottom top left right

set die_width  [expr {$core_width + $left + $right}]
set die_height [expr {$core_height + $bottom + $top}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
source $platform/make_tracks.tcl

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, top cells %.0f um2" \
    $die_width $die_height $core_width $core_height $partition_cells $top_cells]

# -----------------------------------------------------------------------------
# Bus pins
# -----------------------------------------------------------------------------

# Port name of one bit of one slot
proc bus_bit {port width slot bit} {
    format {%s[%d]} $port [expr {$slot * $width + $bit}]
}

file mkdir $build_dir/floorplan
set pin_file [open $build_dir/floorplan/bus_pins.csv w]
puts $pin_file "bus,slot,bit,west_port,east_port,y_um"

# The block of bus pins is centred on the edge, on a met3 track.
set pin_count 0
foreach {bus west_port east_port width west_slots east_slots} $bus_plan {
    incr pin_count [expr {$width * $west_slots}]
}
set span [expr {($pin_count - 1) * $bus_pin_pitch}]
if {$span > $core_height} {
    error "$pin_count bus pins at $bus_pin_pitch um need $span um, the core has $core_height um"
}
set bus_pin_first_y [expr {$bus_track_offset + [snap_down [expr {($die_height - $span) / 2.0}] $bus_track_pitch]}]

set index 0
foreach {bus west_port east_port width west_slots east_slots} $bus_plan {
    for {set bit 0} {$bit < $width} {incr bit} {
        for {set slot 0} {$slot < $west_slots} {incr slot} {
            set y [expr {$bus_pin_first_y + $index * $bus_pin_pitch}]
            set west [bus_bit $west_port $width $slot $bit]
            place_pin -pin_name $west -layer $bus_layer -location [list 0 $y] \
                -pin_size $bus_pin_size -force_to_die_boundary
            set east ""
            if {$slot < $east_slots} {
                set east [bus_bit $east_port $width $slot $bit]
                place_pin -pin_name $east -layer $bus_layer -location [list $die_width $y] \
                    -pin_size $bus_pin_size -force_to_die_boundary
            }
            puts $pin_file [format "%s,%d,%d,%s,%s,%.2f" $bus $slot $bit $west $east $y]
            incr index
        }
    }
}
close $pin_file

# -----------------------------------------------------------------------------
# Channel and control pins
# -----------------------------------------------------------------------------

# Channels spread evenly along the north edge, under their top-level pins
set channel_count [llength [get_ports channel_out*]]
set channel_step  [expr {$core_width / $channel_count}]
for {set bit 0} {$bit < $channel_count} {incr bit} {
    set x [expr {$left + ($bit + 0.5) * $channel_step}]
    place_pin -pin_name "channel_out\[$bit\]" -layer $north_layer \
        -location [list $x $die_height] -force_to_die_boundary
}

# Clock in the middle of the south edge, the rest to its west
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $south_layer -location [list $middle 0] -force_to_die_boundary
set x $middle
foreach name $south_pins {
    set x [expr {$x - $south_pin_step}]
    place_pin -pin_name $name -layer $south_layer -location [list $x 0] -force_to_die_boundary
}

write_pin_placement $build_dir/floorplan/pins.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell

puts [format "utilization after taps: %.1f%%" [expr {100.0 * [utilization]}]]

write_stage floorplan
