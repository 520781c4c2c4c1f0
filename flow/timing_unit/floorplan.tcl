# -----------------------------------------------------------------------------
# floorplan.tcl
# Top-level die, macro placement, pins and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_libraries [list $partition_lef] $partition_libs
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

set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::units}
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The partitions span the core height less the north and south strips, and
# the width follows from the top's utilization.
set partition_master [[ord::get_db] findMaster $partition]
set sram_master      [[ord::get_db] findMaster $sram_name]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_width       [microns [$sram_master getWidth]]
set sram_height      [microns [$sram_master getHeight]]

set partitions [instances_of $partition]
set srams      [instances_of $sram_name]

lassign [instance_areas] top_cells macros
set core_height [expr {$partition_height + $north_strip + $south_strip}]
set core_width  [snap_up [expr {[top_core_area $top_cells $macros] / $core_height}] $site_width]

# The strips and the macro block must fit whatever the utilization allows.
set columns       [expr {[llength $srams] / 2}]
set sram_block    [expr {$columns * $sram_width + ($columns - 1) * $sram_gap}]
set partition_row [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $partition_channel}]
set least_width   [expr {$west_strip + $sram_block + $east_strip_least + $partition_row + $east_margin}]
if {$core_width < $least_width} {
    puts "floorplan: core widened from $core_width to $least_width um; utilization falls below target"
    set core_width [snap_up $least_width $site_width]
}

lassign $top_core_space bottom top left right
set die_width  [expr {$core_width + $left + $right}]
set die_height [expr {$core_height + $bottom + $top}]
set core_x0    $left
set core_y0    $bottom
set core_x1    [expr {$left + $core_width}]
set core_y1    [expr {$bottom + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

set die_area [expr {$die_width * $die_height}]
puts [format "outline: die %.2f x %.2f um (%.3f mm2, aspect %.2f), top cells %.0f um2" \
    $die_width $die_height [expr {$die_area / 1e6}] [expr {$die_width / $die_height}] $top_cells]
if {$die_area > $die_area_limit} {
    puts "floorplan: die area passes the [expr {$die_area_limit / 1e6}] mm2 limit"
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# West to east in instance order, the last one the east margin from the
# core edge. Origins and the partition pitch stay on the 0.92 um grid, which
# holds the met2, met3 and met4 tracks of both levels in step, so channels
# come out at 20 um or a little less.
proc fix_macro {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus FIRM
}

set count  [llength $partitions]
set pitch  [snap_down [expr {$partition_width + $partition_channel}] 0.92]
set last_x [snap_down [expr {$core_x1 - $east_margin - $partition_width}] 0.92]
set y      [snap_up [expr {$core_y0 + $south_strip}] 0.68]
set index  0
set partition_x {}
foreach inst $partitions {
    set x [expr {$last_x - ($count - 1 - $index) * $pitch}]
    fix_macro $inst $x $y R0
    lappend partition_x $x
    puts [format "partition %s at (%.2f, %.2f), channel %.2f um" [$inst getName] $x $y \
        [expr {$pitch - $partition_width}]]
    incr index
}
set partition_west [lindex $partition_x 0]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# Bank b is column b from the west. The low word is in the south row (R0) and
# the high word in the north row (MX), so both read ports face the middle
# channel. The macros are never turned, because their met4 supply bars must
# cross the met5 straps.
proc sram_place {inst} {
    global sram_bank_pattern sram_high_pattern
    set name [$inst getName]
    if {![regexp -nocase $sram_bank_pattern $name -> bank]} {
        error "no bank number in SRAM instance $name"
    }
    set high [regexp -nocase $sram_high_pattern $name]
    list $bank $high
}

proc gcell_top {top} {
    global gcell_pitch gcell_offset
    expr {[snap_down [expr {$top - $gcell_offset}] $gcell_pitch] + $gcell_offset}
}

set south_y [expr {[gcell_top [expr {$core_y0 + $sram_strip + $sram_height}]] - $sram_height}]
set north_y [expr {[gcell_top [expr {$core_y1 - $sram_strip}]] - $sram_height}]
if {$south_y < $core_y0 + $sram_strip - $gcell_pitch} {
    set south_y [expr {$south_y + $gcell_pitch}]
}

set east_strip_start 0
foreach inst $srams {
    lassign [sram_place $inst] bank high
    set x [snap_down [expr {$core_x0 + $west_strip + $bank * ($sram_width + $sram_gap)}] 0.92]
    if {$high} {
        fix_macro $inst $x $north_y MX
    } else {
        fix_macro $inst $x $south_y R0
    }
    set east_strip_start [expr {max($east_strip_start, $x + $sram_width)}]
    puts [format "sram %s bank %d %s at (%.2f, %.2f)" [$inst getName] $bank \
        [expr {$high ? "high MX" : "low R0"}] $x [expr {$high ? $north_y : $south_y}]]
}
puts [format "east strip: %.2f um from the SRAM block to partition 0" [expr {$partition_west - $east_strip_start}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each channel leaves straight above its partition's pin on the north edge.
foreach inst $partitions x $partition_x {
    regexp {(\d+)$} [$inst getName] -> number
    for {set bit 0} {$bit < 16} {incr bit} {
        set mterm [$partition_master findMTerm "channel_out\[$bit\]"]
        set box   [$mterm getBBox]
        set pin_x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_pin -pin_name "channel_out\[[expr {16 * $number + $bit}]\]" -layer $pin_layer_horizontal \
            -location [list $pin_x $die_height] -force_to_die_boundary
    }
}

# Crank and cam at the west end of the north edge, by their synchronizers
set x [expr {$core_x0 + $engine_pin_step}]
foreach name {crank_in cam_in[0] cam_in[1]} {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $die_height] \
        -force_to_die_boundary
    set x [expr {$x + $engine_pin_step}]
}

# The clock enters on the south edge at the east corner.
place_pin -pin_name clk -layer $pin_layer_horizontal \
    -location [list [expr {$core_x1 - $clock_pin_inset}] 0] -force_to_die_boundary

# Host streams, reset and scan on the west edge, centred, in bus order
set names {}
foreach group $west_pins {
    set ports [concat [get_ports -quiet $group] [get_ports -quiet "$group\[*\]"]]
    lappend names {*}[lsort -dictionary -unique [lmap port $ports { get_full_name $port }]]
}
set y [snap_down [expr {($die_height - ([llength $names] - 1) * $west_pin_step) / 2.0}] 0.68]
foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list 0 [expr {$y + 0.34}]] \
        -force_to_die_boundary
    set y [expr {$y + $west_pin_step}]
}

write_pin_placement $build_dir/floorplan/pins.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# The halo leaves no rows in the channels between partitions.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

puts [format "utilization after taps: %.1f%%" [expr {100.0 * [utilization]}]]

write_stage floorplan
