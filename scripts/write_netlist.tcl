# -----------------------------------------------------------------------------
# write_netlist.tcl
# Gate netlist of one stage's database
# -----------------------------------------------------------------------------

set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_OUT)
set removed  [expr {[info exists ::env(NETLIST_REMOVED_PORTS)] ? $::env(NETLIST_REMOVED_PORTS) : ""}]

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

# Taps, fill and other cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]
            || [string match ENDCAP* [$master getType]] || [string match CORE_ANTENNACELL* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
