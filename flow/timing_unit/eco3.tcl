# -----------------------------------------------------------------------------
# eco3.tcl
# ECO 3: sync_lost flag in metal on release 1.2's spares
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/eco.tcl
source $repository/flow/common/clock.tcl

# Release 1.2's routed top, with release 1.2's partition views
set release_dir [file normalize $build_dir/../../eco2/timing_unit]
read_libraries [list $partition_lef] $partition_libs
read_db $release_dir/final/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $release_dir/final/final_$corner.spef
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set eco_dir $build_dir/eco
file mkdir $eco_dir
set log [open $eco_dir/eco3.txt w]
set units [[block] getDefUnits]

# Register and opcode values of the host interface
set status_address      3
set control_read_opcode 9

# Every cell of release 1.2, fill included, must stay as it is.
set release_cells {}
foreach inst [[block] getInsts] {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts $log "release cells with fill     [dict size $release_cells]"

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Flip-flops: a clock pin and a Q output, which leaves out clock gates
proc is_register {inst} {
    expr {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# The register that drives a net of the RTL's name
proc register_driving {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
        error "net $name is not driven by a register"
    }
    list [$driver getInst] $net
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Liberty function of an output pin as a Tcl expression over value(PIN)
proc pin_expression {master pin} {
    global expression_cache
    set key $master/$pin
    if {![info exists expression_cache($key)]} {
        set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        if {$function eq ""} {
            error "no function for $key"
        }
        regsub -all {[A-Za-z_][A-Za-z_0-9]*} $function {$value(&)} text
        set expression_cache($key) [string map {* && + ||} $text]
    }
    return $expression_cache($key)
}

# Registers and ports at the inputs of a net's logic cone
proc cone_leaves {net} {
    global leaf_cache
    set name [$net getName]
    if {[info exists leaf_cache($name)]} {
        return $leaf_cache($name)
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
        set leaves [list $name]
    } else {
        set leaves {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend leaves {*}[cone_leaves [$iterm getNet]]
            }
        }
        set leaves [lsort -unique $leaves]
    }
    set leaf_cache($name) $leaves
    return $leaves
}

# Value of a net for the given leaf values, by the cells' functions
proc net_value {net leaf_values} {
    set name [$net getName]
    if {[dict exists $leaf_values $name]} {
        return [dict get $leaf_values $name]
    }
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    set output [[[driver_of $net] getMTerm] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set value([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $leaf_values]
        }
    }
    expr [pin_expression $master $output] ? 1 : 0
}

# Nets of the combinational cones in front of some pins, to a depth
proc cone_nets {pins depth} {
    set found {}
    set front [lmap iterm $pins { $iterm getNet }]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $found [$net getName]]} continue
            set driver [driver_of $net]
            if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
            dict set found [$net getName] $net
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    dict values $found
}

# Nets of the cones whose leaves are exactly the given register nets and
# whose value is 1 for exactly one value of them, that one, in bit order
proc decode_nets {nets leaf_names wanted} {
    set found {}
    set count [llength $leaf_names]
    foreach net $nets {
        if {[lsort [cone_leaves $net]] ne [lsort $leaf_names]} continue
        set match 1
        for {set word 0} {$word < (1 << $count) && $match} {incr word} {
            set values {}
            for {set bit 0} {$bit < $count} {incr bit} {
                dict set values [lindex $leaf_names $bit] [expr {($word >> $bit) & 1}]
            }
            if {[net_value $net $values] != ($word == $wanted)} {
                set match 0
            }
        }
        if {$match} {
            lappend found $net
        }
    }
    return $found
}

proc nearest {objects point} {
    set best {}
    foreach object $objects {
        lassign $object item place
        set gap [distance $place $point]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $item]
        }
    }
    lindex $best 1
}

# -----------------------------------------------------------------------------
# Registers and nets that the fix reads and drives
# -----------------------------------------------------------------------------

# The generator's synchronized register and the base bus register that STATUS
# bit 0 reads one cycle later. Their pair gives the fall of bit 0 without a
# second flip-flop.
lassign [register_driving u_angle_generator.synchronized] generator_register generator_net
lassign [register_driving {u_angle_generator.base_bus\[96\]}] base_register base_net

# STATUS bit 3 reaches the host through bit 3 of the response's second word.
lassign [register_driving {u_host_interface.response_word\[35\]}] capture_register capture_net
set capture_data   [$capture_register findITerm D]
set capture_enable [[$capture_register findITerm DE] getNet]
set read_bit_net   [$capture_data getNet]

# Address and opcode decodes in front of the response word's data pins
set response_pins {}
for {set bit 32} {$bit < 64} {incr bit} {
    lassign [register_driving "u_host_interface.response_word\\\[$bit\\\]"] register
    lappend response_pins [$register findITerm D]
}
set decode_cone [cone_nets $response_pins 12]
set address_names [lmap bit {0 1 2 3 4 5 6 7} { set name "u_host_interface.header\\\[$bit\\\]" }]
set opcode_names  [lmap bit {28 29 30 31} { set name "u_host_interface.header\\\[$bit\\\]" }]
set status_selects [decode_nets $decode_cone $address_names $status_address]
set read_selects   [decode_nets $decode_cone $opcode_names $control_read_opcode]
if {![llength $status_selects] || ![llength $read_selects]} {
    error "no net decodes the STATUS address ([llength $status_selects]) or the CONTROL_READ opcode ([llength $read_selects])"
}
puts $log "STATUS address decodes      [lmap net $status_selects { $net getName }]"
puts $log "CONTROL_READ decodes        [lmap net $read_selects { $net getName }]"

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# Groups whose cells are all unused: every input on the group's tie net and
# every output open
set groups {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_(r\d+_c\d+)_([a-z]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    dict set groups $group ${kind}_$index $inst
}
proc group_is_free {cells group} {
    set tie [[block] findNet spare_${group}_tie_low]
    dict for {key inst} $cells {
        if {$key eq "tie_0"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne $tie} {
                return 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}
proc free_groups {needed} {
    global groups
    set found {}
    dict for {group cells} $groups {
        if {![group_is_free $cells $group]} continue
        if {[llength [lmap key $needed { if {[dict exists $cells $key]} continue; set key }]]} continue
        lappend found [list $group [center_of [dict get $cells tie_0]]]
    }
    return $found
}

# The fall and the STATUS read select are made next to the generator's
# registers and the address decode. The flip-flop, its clear and the scan
# multiplexer go next to the response word, whose load enable clears the
# flag late in the cycle, and the read bit's gate in the next group to it.
set capture_place [center_of $capture_register]
set select_place  [mean_point [list [center_of $generator_register] [center_of $base_register] \
                                    {*}[lmap net $status_selects { center_of [[driver_of $net] getInst] }]]]
set enable_place  [mean_point [list $capture_place [center_of [[driver_of $capture_enable] getInst]]]]

proc other_groups {entries taken} {
    lmap entry $entries { if {[lindex $entry 0] in $taken} continue; set entry }
}
set select_group [nearest [free_groups {inv_0 inv_1 nor_0 nand_0}] $select_place]
set flag_group   [nearest [other_groups [free_groups {dff_0 mux_0 nand_0 ao_0}] [list $select_group]] $enable_place]
set read_group   [nearest [other_groups [free_groups {ao_0}] [list $select_group $flag_group]] $capture_place]
if {$select_group eq "" || $flag_group eq "" || $read_group eq ""} {
    error "no free spare groups near the generator and the response word"
}
set select_cells [dict get $groups $select_group]
set flag_cells   [dict get $groups $flag_group]
set read_cells   [dict get $groups $read_group]
set flag_place   [center_of [dict get $flag_cells dff_0]]

set status_select [nearest [lmap net $status_selects { list $net [center_of [[driver_of $net] getInst]] }] $select_place]
set read_select   [nearest [lmap net $read_selects { list $net [center_of [[driver_of $net] getInst]] }] $select_place]

puts $log [format "select group                %s, %.1f um from the generator registers and address decode" \
    $select_group [distance [center_of [dict get $select_cells nand_0]] $select_place]]
puts $log [format "flag group                  %s, %.1f um from the response word and its load enable" \
    $flag_group [distance $flag_place $enable_place]]
puts $log [format "read bit group              %s, %.1f um from the response word" \
    $read_group [distance [center_of [dict get $read_cells ao_0]] $capture_place]]

# The fall and the select cross about 400 um from the generator's side to
# the response word's, too far for a drive-1 gate: the first build's fall
# net took 108 fF against the NOR2's 50 fF limit at the slow corner, with a
# 3.1 ns slew. Each goes through an inverter pair of a free group on the
# way: the one nearest the driving gate, of those within 300 um of the
# loads, so that the weak gate drives the shorter leg. Group r6_c13 is left
# out: its inverters sit one above the other beside its NAND2, and three
# router calls with three seeds left shorts between their pins and the
# group's tie net, whichever signal passed through them.
set unroutable_groups {r6_c13}
proc relay_group {from to taken} {
    lappend taken {*}$::unroutable_groups
    set best {}
    foreach entry [other_groups [free_groups {inv_0 inv_1}] $taken] {
        lassign $entry group place
        if {[distance $place $to] > 300.0} continue
        set leg [distance $from $place]
        if {$best eq "" || $leg < [lindex $best 0]} {
            set best [list $leg $group]
        }
    }
    lindex $best 1
}
set select_place_cells [center_of [dict get $select_cells nand_0]]
set read_bit_place     [center_of [dict get $read_cells ao_0]]
set taken              [list $select_group $flag_group $read_group]
set fall_relay_group   [relay_group $select_place_cells $flag_place $taken]
lappend taken $fall_relay_group
set select_relay_group [relay_group $select_place_cells [mean_point [list $flag_place $read_bit_place]] $taken]
if {$fall_relay_group eq "" || $select_relay_group eq ""} {
    error "no free groups for the inverter pairs between the two sides"
}
set fall_relay_cells   [dict get $groups $fall_relay_group]
set select_relay_cells [dict get $groups $select_relay_group]
puts $log "fall relay group            $fall_relay_group"
puts $log "select relay group          $select_relay_group"

# -----------------------------------------------------------------------------
# Clock leaf
# -----------------------------------------------------------------------------

# The path from a clock net to the clock port, as driver masters, or an
# error if any driver is other than a buffer or an inverter, because a gated
# leaf would miss a one-cycle fall.
proc clock_source_path {net} {
    set path {}
    while {1} {
        if {[llength [$net getBTerms]]} {
            return $path
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set cell [lindex [get_lib_cells */$master] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            error "clock leaf is gated: [$net getName] is driven through [$inst getName] ($master)"
        }
        lappend path $master
        set net [[$inst findITerm A] getNet]
    }
}

proc clock_pin {inst} {
    get_pins [$inst getName]/CLK
}

# Ungated leaves with a register within reach of the flip-flop. The load
# enable's short path reaches D through three gates, so the leaf whose
# arrival at the fast corner is nearest that of the registers launching the
# enable takes the flip-flop, and hold needs no delay.
set leaf_reach 150.0
set enable_registers {}
foreach name [cone_leaves $capture_enable] {
    set driver [driver_of [[block] findNet $name]]
    if {$driver ne "NULL" && [is_register [$driver getInst]]} {
        lappend enable_registers [$driver getInst]
    }
}
set launch_arrival 0.0
foreach inst $enable_registers {
    set launch_arrival [expr {$launch_arrival + [lindex [clock_arrival [clock_pin $inst] ff_n40C_1v95] 1]}]
}
set launch_arrival [expr {$launch_arrival / [llength $enable_registers]}]
puts $log [format "load enable launched by     %d registers, mean arrival %.3f ns at ff" [llength $enable_registers] $launch_arrival]
set leaves {}
foreach inst [[block] getInsts] {
    if {![is_register $inst]} continue
    if {[distance [center_of $inst] $flag_place] > $leaf_reach} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]]} continue
    dict set leaves [$net getName] $inst
}
if {[info exists ::env(ECO3_CLOCK_LEAF)]} {
    set leaf_net [[block] findNet $::env(ECO3_CLOCK_LEAF)]
    if {$leaf_net eq "NULL"} {
        error "no clock net $::env(ECO3_CLOCK_LEAF)"
    }
    puts $log "clock leaf named            [$leaf_net getName]"
    clock_source_path $leaf_net
} else {
    set best {}
    dict for {name inst} $leaves {
        set net [[block] findNet $name]
        if {[catch {clock_source_path $net}]} {
            puts $log "gated leaf left out         $name"
            continue
        }
        set gap [expr {abs([lindex [clock_arrival [clock_pin $inst] ff_n40C_1v95] 1] - $launch_arrival)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "no ungated clock leaf within $leaf_reach um of $flag_group"
    }
    set leaf_net [lindex $best 1]
}
set leaf_path [clock_source_path $leaf_net]
puts $log "clock leaf                  [$leaf_net getName], [llength $leaf_path] buffers and inverters to clk"

# Arrival at the leaf's registers before the fix
set leaf_sinks {}
foreach iterm [$leaf_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
        lappend leaf_sinks [$iterm getInst]
    }
}
set arrivals_before {}
foreach inst $leaf_sinks {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        dict set arrivals_before [$inst getName] $corner [lindex [clock_arrival [clock_pin $inst] $corner] 1]
    }
}

# -----------------------------------------------------------------------------
# Scan link and reset
# -----------------------------------------------------------------------------

# The flip-flop enters a chain in front of a register of its own leaf: the
# spare multiplexer takes that register's scan data, the earlier register's
# output or a chain buffer's, in front of D, and the flag drives the
# register's scan input.
set link {}
foreach inst $leaf_sinks {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set driver [driver_of [$scan_data getNet]]
    if {$driver eq "NULL"} continue
    set gap [distance [center_of $inst] $flag_place]
    if {$link eq "" || $gap < [lindex $link 0]} {
        set link [list $gap $inst [$driver getInst]]
    }
}
if {$link eq ""} {
    error "no scan link between two registers of leaf [$leaf_net getName]"
}
lassign $link link_gap next_register previous_register
while {![is_register $previous_register]} {
    set previous_register [[driver_of [[$previous_register findITerm A] getNet]] getInst]
}
set scan_net   [[$next_register findITerm SCD] getNet]
set enable_net [[$next_register findITerm SCE] getNet]

# The control registers' own reset net nearest the flip-flop
set reset_net {}
foreach inst [[block] getInsts] {
    if {![string match u_host_interface.u_control_registers.* [$inst getName]]} continue
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set gap [distance [center_of $inst] $flag_place]
    if {$reset_net eq "" || $gap < [lindex $reset_net 0]} {
        set reset_net [list $gap [$reset getNet]]
    }
}
if {$reset_net eq ""} {
    error "no reset net of the control registers"
}
set reset_net [lindex $reset_net 1]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

global_route -start_incremental

# Spares and their tie nets are dont-touch. Each is freed for the move and
# held again after it.
set gained {}
set lost {}
proc reconnect {inst pin net} {
    global gained lost
    set iterm [$inst findITerm $pin]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set lost [$old getName] $old
    }
    set new_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_held
    $inst setDoNotTouch $held
    dict set gained [$net getName] $net
}
proc eco_net {name} {
    odb::dbNet_create [block] eco3_$name
}

set inverter_base [dict get $select_cells inv_0]
set fall_gate     [dict get $select_cells nor_0]
set select_gate   [dict get $select_cells nand_0]
set select_buffer [dict get $select_cells inv_1]
set clear_gate    [dict get $flag_cells nand_0]
set next_gate     [dict get $flag_cells ao_0]
set scan_mux      [dict get $flag_cells mux_0]
set flag          [dict get $flag_cells dff_0]
set bit_gate      [dict get $read_cells ao_0]
set fall_first    [dict get $fall_relay_cells inv_0]
set fall_second   [dict get $fall_relay_cells inv_1]
set select_first  [dict get $select_relay_cells inv_0]
set select_second [dict get $select_relay_cells inv_1]

set base_low    [eco_net base_synchronized_n]
set fall        [eco_net fall]
set select_low  [eco_net status_read_n]
set select_high [eco_net status_read]
set clear_low   [eco_net clear_n]
set fall_low    [eco_net fall_n]
set fall_far    [eco_net fall_relayed]
set select_mid  [eco_net status_read_relay_n]
set select_far  [eco_net status_read_relayed]
set flag_next   [eco_net sync_lost_next]
set flag_data   [eco_net sync_lost_data]
# The flag's output net takes the RTL register's name, as synthesis names
# every register's output, while the instance keeps its spare name. That
# pairs the two for equivalence.
set flag_net    [odb::dbNet_create [block] u_host_interface.u_control_registers.sync_lost]
set read_bit    [eco_net status_bit3]

# fall = base_bus[96] and not synchronized
reconnect $inverter_base A $base_net
reconnect $inverter_base Y $base_low
reconnect $fall_gate A $base_low
reconnect $fall_gate B $generator_net
reconnect $fall_gate Y $fall
reconnect $fall_first A $fall
reconnect $fall_first Y $fall_low
reconnect $fall_second A $fall_low
reconnect $fall_second Y $fall_far

# select = CONTROL_READ of the STATUS address
reconnect $select_gate A $read_select
reconnect $select_gate B $status_select
reconnect $select_gate Y $select_low
reconnect $select_buffer A $select_low
reconnect $select_buffer Y $select_high
reconnect $select_first A $select_high
reconnect $select_first Y $select_mid
reconnect $select_second A $select_mid
reconnect $select_second Y $select_far

# clear = select while the response word loads
reconnect $clear_gate A $select_far
reconnect $clear_gate B $capture_enable
reconnect $clear_gate Y $clear_low

# sync_lost = fall or (sync_lost and not clear), scan data in front
reconnect $next_gate A1 $flag_net
reconnect $next_gate A2 $clear_low
reconnect $next_gate B1 $fall_far
reconnect $next_gate X $flag_next
reconnect $scan_mux A0 $flag_next
reconnect $scan_mux A1 $scan_net
reconnect $scan_mux S $enable_net
reconnect $scan_mux X $flag_data
reconnect $flag D $flag_data
reconnect $flag CLK $leaf_net
reconnect $flag RESET_B $reset_net
reconnect $flag Q $flag_net
reconnect $next_register SCD $flag_net

# STATUS bit 3 = (sync_lost and select) or the old bit 3. The response word
# takes D only while it loads, so the select needs no load enable here.
reconnect $bit_gate A1 $flag_net
reconnect $bit_gate A2 $select_far
reconnect $bit_gate B1 $read_bit_net
reconnect $bit_gate X $read_bit
reconnect $capture_register D $read_bit

set used [list $inverter_base $fall_gate $select_gate $select_buffer $fall_first $fall_second $select_first \
               $select_second $clear_gate $next_gate $scan_mux $flag $bit_gate]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# A net that lost a pin loses its wire, because the old wire still reaches
# that pin. The global router drops the wire of a net that gained a pin, and
# the router routes both kinds again in full.
set rerouted {}
dict for {name net} $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set rerouted $name $net
}
global_route -end_incremental

# The router keeps the wiring of every net that the fix does not touch. Each
# such wire is detached from its net, and its shapes are laid on the net as
# special wiring, which the router only keeps clear of. The wires go back
# unchanged after routing. Without this the router moved 231 other nets.
set touched [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held $net $wire $special
}
puts $log "nets held                   [expr {[llength $held] / 3}]"

# Four of the fix's nets run on met4 already: the STATUS address decode, a
# buffered copy of the opcode decode, the response word's load enable and
# base bus bit 96.
# A net whose pins change is routed again in full, and routing it below met4
# would only remove its met4 wires, so the fix routes on met1 to met4 and
# via4 and met5 stay as they are.
set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
proc violations_in {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}

# A further call goes on from the wires that the last one left, so the
# route runs again while violations remain, three times at most, each with
# a seed of its own.
set routes 0
set violations 1
while {$violations > 0 && $routes < 3} {
    detailed_route {*}$route_options -or_seed $routes -output_drc $eco_dir/drc_eco3.rpt
    set violations [violations_in $eco_dir/drc_eco3.rpt]
    incr routes
}
puts $log "router calls                $routes"

foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}

# Touched nets, for the wiring comparison with release 1.2
set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join $touched \n]
close $channel
puts $log "nets touched                [llength $touched], routed again in full [dict size $rerouted]"
puts $log "router drc violations       $violations"

write_stage eco
extract_routed $eco_dir/eco.def $eco_dir/eco
foreach corner [dict keys $corners] {
    read_spef -corner $corner $eco_dir/eco_$corner.spef
}

# -----------------------------------------------------------------------------
# Spares used
# -----------------------------------------------------------------------------

set functions [dict create \
    [$inverter_base getName] "not base_bus\[96\] (STATUS bit 0)" \
    [$fall_gate getName]     "fall = base_bus\[96\] and not synchronized" \
    [$select_gate getName]   "not select, select = CONTROL_READ and STATUS address" \
    [$select_buffer getName] "select" \
    [$fall_first getName]    "fall, inverter pair on the way" \
    [$fall_second getName]   "fall, inverter pair on the way" \
    [$select_first getName]  "select, inverter pair on the way" \
    [$select_second getName] "select, inverter pair on the way" \
    [$clear_gate getName]    "not clear, clear = select and response load" \
    [$next_gate getName]     "sync_lost next = fall or (sync_lost and not clear)" \
    [$scan_mux getName]      "scan data in front of the flag" \
    [$flag getName]          "sync_lost register" \
    [$bit_gate getName]      "STATUS bit 3 = (sync_lost and select) or old bit 3"]
set channel [open $eco_dir/spares_used.csv w]
puts $channel "instance,master,x_um,y_um,function"
foreach inst $used {
    lassign [center_of $inst] x y
    puts $channel [format "%s,%s,%.2f,%.2f,\"%s\"" [$inst getName] [[$inst getMaster] getName] $x $y \
        [dict get $functions [$inst getName]]]
}
close $channel

# -----------------------------------------------------------------------------
# Clock, reset and scan figures
# -----------------------------------------------------------------------------

puts $log "reset net                   [$reset_net getName]"
puts $log "scan link                   [$previous_register getName] -> flag -> [$next_register getName]"
puts $log "                            [format %.1f $link_gap] um from the flag"

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set flag_arrival [lindex [clock_arrival [clock_pin $flag] $corner] 1]
    puts $log [format "%-14s flag insertion %.3f ns" $corner $flag_arrival]
    foreach {role inst} [list generator $generator_register base $base_register response $capture_register \
                              "scan next" $next_register "scan previous" $previous_register] {
        set arrival [lindex [clock_arrival [clock_pin $inst] $corner] 1]
        puts $log [format "%-14s   %-14s %.3f ns, flag minus it %+.3f ns" $corner $role $arrival \
            [expr {$flag_arrival - $arrival}]]
    }
    set shift 0.0
    foreach inst $leaf_sinks {
        set after [lindex [clock_arrival [clock_pin $inst] $corner] 1]
        set change [expr {$after - [dict get $arrivals_before [$inst getName] $corner]}]
        if {abs($change) > abs($shift)} {
            set shift $change
        }
    }
    puts $log [format "%-14s   leaf's other %d sinks shifted by at most %+.4f ns" $corner [llength $leaf_sinks] $shift]
}

# Slack at the pins that the fix drives, in the constraints' mode
set worst_hold 1e9
foreach pin [list [$flag getName]/D [$flag getName]/RESET_B [$capture_register getName]/D [$next_register getName]/SCD] {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -to [get_pins $pin] -corner $corner -group_path_count 1]
            if {![llength $ends]} {
                puts $log [format "%-14s %-5s %-60s unconstrained in %s" $corner $kind $pin $::SIGNOFF_MODE]
                continue
            }
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            puts $log [format "%-14s %-5s %-60s %.3f ns" $corner $kind $pin $slack]
            if {$kind eq "hold"} {
                set worst_hold [expr {min($worst_hold, $slack)}]
            }
        }
    }
}
lassign [eco_slacks] setup hold
puts $log [format "after routing               setup %.3f ns  hold %.3f ns" $setup $hold]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chain that the flag joined, found by following scan data from the flag
# to a scan output, gets one more register. Chain links and the scan outputs
# may pass through buffers and inverter pairs.
proc scan_successor {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list net [[[$iterm getInst] findITerm Q] getNet]]
        }
    }
    if {$depth >= 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {[get_property $cell is_buffer]} {
            set output X
        } elseif {[get_property $cell is_inverter]} {
            set output Y
        } else {
            continue
        }
        set found [scan_successor [[$inst findITerm $output] getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
            return $found
        }
    }
    return {}
}
proc chain_output {net} {
    for {set step 0} {$step < 100000} {incr step} {
        lassign [scan_successor $net 0] kind next
        if {$kind eq "port"} {
            return $next
        }
        if {$kind ne "net"} {
            error "the chain from the flag ends at [$net getName]"
        }
        set net $next
    }
    error "the chain from the flag does not end"
}
set chain_port [chain_output $flag_net]
set channel [open $build_dir/../../timing_unit/place/scan_chains.csv]
set records [split [string trim [read $channel]] \n]
close $channel
set channel [open $eco_dir/scan_chains.csv w]
puts $channel [lindex $records 0]
foreach record [lrange $records 1 end] {
    set fields [split $record ,]
    if {[lindex $fields 2] eq $chain_port} {
        lset fields 3 [expr {[lindex $fields 3] + 1}]
        puts $log "scan chain                  [lindex $fields 0] ($chain_port), [lindex $fields 3] registers"
    }
    puts $channel [join $fields ,]
}
close $channel

# -----------------------------------------------------------------------------
# Frozen cells
# -----------------------------------------------------------------------------

set moved 0
set resized 0
set removed 0
dict for {name before} $release_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $before 0]} {
        incr resized
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $before 1 2]} {
        incr moved
    }
}
set added [expr {[llength [[block] getInsts]] - [dict size $release_cells] + $removed}]
puts $log "cells added                 $added"
puts $log "cells moved                 $moved"
puts $log "cells resized               $resized"
puts $log "cells removed               $removed"
close $log

report_stage eco
set channel [open $eco_dir/eco.rpt a]
puts $channel "router drc violations      $violations"
close $channel

if {$violations > 0 || $added > 0 || $moved > 0 || $resized > 0 || $removed > 0} {
    error "ECO 3 leaves $violations routing violations, $added added, $moved moved, $resized resized, $removed removed cells"
}
if {$worst_hold < $eco_hold_margin} {
    error [format "ECO 3 hold at the fix's pins is %.3f ns, under the %.3f ns margin" $worst_hold $eco_hold_margin]
}
