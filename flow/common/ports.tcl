# -----------------------------------------------------------------------------
# ports.tcl
# A buffer at the pin of every port
# -----------------------------------------------------------------------------

# A port wire that runs far inside on met3 or met4 broke the antenna rule at
# the top, once the top's wire was added to it, and loaded the neighbour's
# driver with tens of fF. Each port therefore gets a cell at its pin: an
# input's lone buffer or an output's lone gate is moved there, and other
# ports get a new buffer. Sign-off wants a buffer at every port, so outputs
# straight from a register or a macro get one too. Repair may neither remove
# nor shrink an input's buffer, and with keep_outputs an output's cell (at
# the top it had removed one). A partition leaves its output cells free,
# since a kept feedthrough driver cost a hold buffer on each of 312 bits.
proc buffer_every_port {port_buffer keep_outputs} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved {}

    # Input ports
    foreach port [get_ports -filter "direction == input"] {
        set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
        if {[get_full_name $port] eq "clk" || [llength $pins] != 1} continue
        set cell [get_cells -of_objects $pins]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            move_to_pin $block $cell $port
            dict set moved [get_full_name $cell] 1
        }
    }
    buffer_ports -inputs

    set kept {}
    foreach port [get_ports -filter "direction == input"] {
        set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
        if {[get_full_name $port] eq "clk" || [llength $pins] != 1} continue
        set cell [get_cells -of_objects $pins]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            replace_cell $cell $port_buffer
            lappend kept $cell
        }
    }

    # Output ports
    foreach port [get_ports -filter "direction == output"] {
        set net  [get_nets -quiet -of_objects $port]
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] == 0} continue
        set cell   [get_cells -of_objects [lindex $pins 0]]
        set master [[$block findInst [get_full_name $cell]] getMaster]
        set sequential [get_property [get_lib_cells -of_objects $cell] is_sequential]
        if {![$master isBlock] && !$sequential && [llength $pins] == 1
            && ![dict exists $moved [get_full_name $cell]]} {
            move_to_pin $block $cell $port
            dict set moved [get_full_name $cell] 1
            if {$keep_outputs} {
                lappend kept $cell
            }
            continue
        }

        # The new buffer drives the whole net at first, so the gates inside
        # are handed back to the net ahead of it.
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set buffer [insert_buffer -buffer_cell $port_buffer -net $net \
            -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]]
        set upstream [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
        foreach load $loads {
            set iterm [$block findITerm [get_full_name $load]]
            $iterm disconnect
            $iterm connect $upstream
        }
        if {$keep_outputs} {
            lappend kept [get_cells [get_full_name $buffer]]
        }
    }
    set_dont_touch $kept
}

proc move_to_pin {block cell port} {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    [$block findInst [get_full_name $cell]] setLocation [$box xCenter] [$box yCenter]
}
