# -----------------------------------------------------------------------------
# pdn.tcl
# Top-level power grid: rails, straps and edge feeds
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_libraries [list $partition_lef] $partition_libs
read_db $build_dir/floorplan/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

# The SRAM's vccd1 and vssd1 join the core supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# A met5 strap that straddles a partition's lower or upper edge gets no via
# there, so the offset moves by met5 tracks until every strap clears both.
set units     [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0   [expr {[[[block] getCoreArea] yMin] / double($units)}]
set first     [lindex [instances_of $partition] 0]
set edges     [list [expr {[[$first getBBox] yMin] / double($units)}] \
                    [expr {[[$first getBBox] yMax] / double($units)}]]
set clearance [expr {$top_strap_width / 2.0 + 1.0}]
set half      [expr {$top_strap_pitch / 2.0}]
for {set tries 0} {$tries < 30} {incr tries} {
    set clear 1
    foreach edge $edges {
        set gap [expr {fmod($edge - $core_y0 - $top_strap_offset, $half)}]
        if {$gap < 0} { set gap [expr {$gap + $half}] }
        if {$gap < $clearance || $half - $gap < $clearance} { set clear 0 }
    }
    if {$clear} break
    set top_strap_offset [expr {$top_strap_offset + 3.40}]
}
puts [format "met5 strap offset %.2f um" $top_strap_offset]

# met1 rails and met4 straps serve the top's own rows. The met5 straps run
# across the whole die, over the SRAMs and partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# Via4 where the met5 straps cross the SRAMs' vertical met4 supply bars
define_pdn_grid -name sram -macro -cells $sram_name -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Via4 where the met5 straps cross the partitions' met4 supply pins
define_pdn_grid -name partition -macro -cells $partition -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

# The straps reach the die edge, where the grid's supply pins are made, so
# the die is fed at both ends of every met5 strap and nowhere else.
pdngen

write_stage pdn
