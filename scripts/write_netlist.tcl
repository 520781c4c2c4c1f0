# -----------------------------------------------------------------------------
# write_netlist.tcl
# Gate netlist of one stage's database
# -----------------------------------------------------------------------------

set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_OUT)
set removed  [expr {[info exists ::env(NETLIST_REMOVED_PORTS)] ? $::env(NETLIST_REMOVED_PORTS) : ""}]
set antennas [expr {[info exists ::env(NETLIST_KEEP_ANTENNAS)] && $::env(NETLIST_KEEP_ANTENNAS)}]

read_db $database
set block [ord::get_db_block]

# Ports left out of the comparison, with every bit of a bus
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $removed {
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}

# Taps, fill and other cells without logic. A timing netlist keeps the
# antenna diodes, because each loads its net and the SPEF has its node.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]
            || (!$antennas && [string match CORE_ANTENNACELL* $type])} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
