# -----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid: met1 rails, met4 straps and pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $build_dir/floorplan/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The met4 straps are the supply pins. The top's met5 straps cross them and
# feed the partition through via4 where they meet.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}

pdngen

write_stage pdn
