# ECO 1 edit: the I/Q swap on a routed release 1.0 layout

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Timing of the release layout with the sign-off parasitics
read_spef $::env(ECO_SPEF)
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    puts $text
}
note "# Release 1.0 layout with its sign-off parasitics, slow corner"
proc worst {args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    return [format %.3f [get_property $path slack]]
}
note "worst setup slack: [worst] ns"
note "worst setup slack into u_collect.sum: [worst -to [get_pins u_collect.sum*/D]] ns"
report_checks -path_delay max -to [get_pins u_collect.sum*/D] -format full_clock_expanded -digits 3

# Look up registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error ECO 1 "register $name is not in the layout"
    }
    return [dict get $::registers $name]
}
proc q_of {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 2 "register $name drives nothing"
    }
    return $net
}
proc pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 3 "pin $pin of register $name is not connected"
    }
    return $net
}
proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Names of the two new registers, as the reference netlist of the patched RTL gives them
set reference [read [open $::env(ECO_REFERENCE)]]
foreach base {u_sequencer.swap u_regs.swap} {
    if {![regexp "\\\\([string map {. \\.} $base]\\$\[A-Z0-9_\]+_) " $reference -> name]} {
        utl::error ECO 4 "the reference netlist has no register $base"
    }
    dict set new_register $base $name
}

# Take the filler out, so the new cells find free sites
remove_fillers

# Release cells and nets, before any edit
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] 1
}
set release_nets [lmap net [$block getNets] { $net getName }]

# Create a cell at a location, with its pins on the given nets
set added {}
set touched {}
proc add_cell {master name location connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
    if {$inst eq "NULL"} {
        utl::error ECO 5 "cannot create $name"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

# Move a pin to a new net, and note both nets
proc move_pin {iterm net} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# Carry a new net to a far location through a buf_4 every 400 um, ending on the given cell
proc repeat_to {net target last_master name} {
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [location_of [$iterm getInst]]
        }
    }
    lassign $source start_x start_y
    lassign $target end_x end_y
    set length [expr {hypot($end_x - $start_x, $end_y - $start_y)}]
    set count [expr {max(1, int(ceil($length / (400.0 * $::units))))}]
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / $count}]
        set location [list [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]]
        set next [new_net ${name}_$k]
        add_cell [expr {$k == $count ? $last_master : "buf_4"}] eco1_repeater_${name}_$k $location [list A $net X $next]
        set net $next
    }
    note "$name: [format %.0f [expr {$length / $::units}]] um, $count repeaters"
    return $net
}

# Core swap register beside the enable, on the enable's own clock leaf, which no gate stops
set enabled [register u_sequencer.enabled]
set clock_net [pin_net u_sequencer.enabled CLK]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        utl::error ECO 6 "the clock of u_sequencer.enabled comes from a clock gate"
    }
}
set here [location_of $enabled]
set swap [new_net u_sequencer.swap]
set command_idle [new_net eco1_command_idle]
set command_control [new_net eco1_command_control]
set control_write [new_net eco1_control_write]
set swap_next [new_net eco1_swap_next]
set swap_d [new_net eco1_swap_d]
add_cell nor4_1 eco1_gate_command_idle $here [list A [q_of u_bridge.acknowledge] B [q_of u_bridge.answer_count\[0\]] \
    C [q_of u_bridge.answer_count\[1\]] D [q_of u_bridge.cmd_op\[0\]] Y $command_idle]
add_cell nor2_1 eco1_gate_command_control $here [list A [q_of u_bridge.cmd_op\[1\]] B [q_of u_bridge.cmd_op\[2\]] \
    Y $command_control]
add_cell and3_1 eco1_gate_control_write $here [list A [q_of u_bridge.u_request_sync.second_stage] B $command_idle \
    C $command_control X $control_write]
add_cell mux2_1 eco1_gate_swap_next $here [list A0 $swap A1 [q_of u_bridge.cmd_data\[1\]] S $control_write X $swap_next]
add_cell and2_1 eco1_gate_swap_d $here [list A $swap_next B [q_of u_bridge.u_ring_reset_sync.second_stage] X $swap_d]
set core_swap [add_cell sdfrtp_1 [dict get $new_register u_sequencer.swap] $here [list D $swap_d CLK $clock_net \
    RESET_B [pin_net u_sequencer.enabled RESET_B] SCE [pin_net u_sequencer.enabled SCE] Q $swap]]

# Ring copy of the bit beside ENABLE, on the register file's gated clock
set enable [register u_regs.enable]
set here [location_of $enable]
set ring_swap [new_net u_regs.swap]
set address_high [new_net eco1_address_high]
set address_low [new_net eco1_address_low]
set take_high [new_net eco1_take_high]
set control_write_ring [new_net eco1_control_write_ring]
set not_stale_enable [new_net eco1_not_stale_enable]
set bridge_free [new_net eco1_bridge_free]
set control_accepted [new_net eco1_control_accepted]
set ring_swap_next [new_net eco1_ring_swap_next]
set ring_swap_d [new_net eco1_ring_swap_d]
set core_running [q_of u_bridge.u_core_reset_sync.second_stage]

# Take the symbol start beside the ring pins, where its register stands, and carry it over
set start_copy [new_net eco1_symbol_start]
add_cell buf_1 eco1_gate_symbol_start [location_of [register u_ring_node.symbol_start]] \
    [list A [q_of u_ring_node.symbol_start] X $start_copy]
set symbol_start [repeat_to $start_copy $here buf_2 symbol_start]
add_cell nor4_1 eco1_gate_address_high $here [list A [q_of u_ring_node.register_address\[4\]] \
    B [q_of u_ring_node.register_address\[5\]] C [q_of u_ring_node.register_address\[6\]] \
    D [q_of u_ring_node.register_address\[7\]] Y $address_high]
add_cell nor4_1 eco1_gate_address_low $here [list A [q_of u_ring_node.register_address\[1\]] \
    B [q_of u_ring_node.register_address\[2\]] C [q_of u_ring_node.register_address\[3\]] \
    D $symbol_start Y $address_low]
add_cell and3_1 eco1_gate_take_high $here [list A [q_of u_ring_node.expected\[0\]] B [q_of u_ring_node.expected\[1\]] \
    C [q_of u_ring_node.packet_write] X $take_high]
add_cell and4_1 eco1_gate_control_write_ring $here [list A [q_of u_ring_node.register_address\[0\]] B $address_high \
    C $address_low D $take_high X $control_write_ring]
add_cell nand2_1 eco1_gate_not_stale_enable $here [list A [q_of u_ring_node.held_byte\[0\]] B [q_of u_regs.coef_stale] \
    Y $not_stale_enable]
add_cell nor2b_1 eco1_gate_bridge_free $here [list A [q_of u_bridge.busy] B_N $core_running Y $bridge_free]
add_cell and3_1 eco1_gate_control_accepted $here [list A $control_write_ring B $not_stale_enable C $bridge_free \
    X $control_accepted]
add_cell mux2_1 eco1_gate_ring_swap_next $here [list A0 $ring_swap A1 [q_of u_ring_node.held_byte\[1\]] \
    S $control_accepted X $ring_swap_next]
add_cell and2_1 eco1_gate_ring_swap_d $here [list A $ring_swap_next B $core_running X $ring_swap_d]
set copy_swap [add_cell sdfrtp_1 [dict get $new_register u_regs.swap] $here [list D $ring_swap_d \
    CLK [pin_net u_regs.enable CLK] RESET_B [pin_net u_regs.enable RESET_B] SCE [pin_net u_regs.enable SCE] \
    Q $ring_swap]]

# Read-back of CONTROL bit 1 in the low byte of a read response, where release 1.0 gave 0. It
# is decoded beside the register file and carried to the ring output register.
set read_control [new_net eco1_read_control]
set read_low [new_net eco1_read_low]
set read_swap [new_net eco1_read_swap]
add_cell nor3b_1 eco1_gate_read_low $here [list A [q_of u_ring_node.expected\[0\]] B [q_of u_ring_node.packet_write] \
    C_N [q_of u_ring_node.expected\[1\]] Y $read_low]
add_cell and4_1 eco1_gate_read_control $here [list A [q_of u_ring_node.register_address\[0\]] B $address_high \
    C $address_low D $read_low X $read_control]
add_cell and2_1 eco1_gate_read_swap $here [list A $read_control B $ring_swap X $read_swap]
set output [register u_ring_node.ring_out_data\[1\]]
set read_far [repeat_to $read_swap [location_of $output] buf_2 read_swap]
set read_iterm [$output findITerm D]
set read_old [$read_iterm getNet]
set read_d [new_net eco1_read_d]
move_pin $read_iterm $read_d
add_cell or2_1 eco1_gate_read_d [location_of $output] [list A $read_old B $read_far X $read_d]

# Swap multiplexers on the D side of the sum register, each beside its bit. Bits that nothing
# reads were left out by synthesis, in the layout and the reference alike, with their partners.
set sum_nets [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set in_layout [dict exists $registers u_collect.sum\[$bit\]]
    set in_reference [regexp "\\\\u_collect\\.sum\\\[$bit\\\]\\$" $reference]
    if {$in_layout != $in_reference} {
        utl::error ECO 8 "u_collect.sum\[$bit\] stands in only one of the layout and the reference"
    }
    if {$in_layout} {
        dict set sum_nets $bit [pin_net u_collect.sum\[$bit\] D]
    }
}
set loads {}
foreach bit [dict keys $sum_nets] {
    set partner [expr {($bit + 16) % 32}]
    if {![dict exists $sum_nets $partner]} {
        utl::error ECO 9 "u_collect.sum\[$bit\] has no partner u_collect.sum\[$partner\]"
    }
    set target [register u_collect.sum\[$bit\]]
    set iterm [$target findITerm D]
    set swapped [new_net eco1_swapped_$bit]
    move_pin $iterm $swapped
    lappend loads [add_cell mux2_1 eco1_swap_mux_$bit [location_of $target] [list A0 [dict get $sum_nets $bit] \
        A1 [dict get $sum_nets $partner] X $swapped]]
}
note "multiplexers: [llength $loads] sum bits, the others unread in this revision"

# Buffer the select east along the channel, ending on a buf_8 at the centre of the multiplexers,
# which drives the select net itself
set sum_x 0
set sum_y 0
foreach inst $loads {
    lassign [location_of $inst] x y
    set sum_x [expr {$sum_x + $x / double([llength $loads])}]
    set sum_y [expr {$sum_y + $y / double([llength $loads])}]
}
set select_far [repeat_to $swap [list $sum_x $sum_y] buf_8 select]
foreach inst $loads {
    [$inst findITerm S] connect $select_far
}

# Sweep the cells that the edit leaves without a load, and what drove only them
set removed 0
set sweep 1
while {$sweep} {
    set sweep 0
    foreach net [lsort -unique $touched] {
        if {[catch {$net getName}]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $added || [[$inst getMaster] isBlock] || [string match {*$*} [$inst getName]]} continue
            set loads 0
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set out_net [$output getNet]
                incr loads [llength [$out_net getBTerms]]
                foreach sink [$out_net getITerms] {
                    if {[$sink isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$loads > 0} continue
            note "removed [$inst getName] [[$inst getMaster] getName], which drives nothing after the edit"
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin isInputSignal]} {
                    lappend touched [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set sweep 1
        }
    }
}
note "cells removed: $removed"

# Supplies of the new cells
global_connect

# Stitch each new register into the nearest chain of its clock that is not among its longest,
# after a register that ends no chain and is no synchronizer's first stage, so that no chain
# ends on a first stage
set chains [dict create]
set order {}
set file [open $::env(ECO_CHAINS_IN)]
while {[gets $file line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain [string map {\\ {}} $name]
}
close $file
proc stitch {inst domain_chains} {
    lassign [location_of $inst] x y

    # Leave the longest chains of the clock alone, so that the chains stay within two
    # flip-flops of each other
    set longest 0
    foreach chain $domain_chains {
        set longest [expr {max($longest, [llength [dict get $::chains $chain]])}]
    }
    set shorter [lmap chain $domain_chains {
        expr {[llength [dict get $::chains $chain]] < $longest ? $chain : [continue]}
    }]
    if {[llength $shorter] > 0} {
        set domain_chains $shorter
    }
    set best ""
    foreach chain $domain_chains {
        set names [dict get $::chains $chain]
        for {set i 0} {$i < [llength $names] - 1} {incr i} {
            set name [lindex $names $i]
            if {[string match *first_stage* $name]} continue
            set candidate [$::block findInst $name]
            if {$candidate eq "NULL"} {
                set candidate [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
            }
            if {$candidate eq "NULL"} {
                utl::error ECO 7 "chain $chain names $name, which the layout lacks"
            }
            lassign [location_of $candidate] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $i]
            }
        }
    }
    lassign $best distance chain i
    set names [dict get $::chains $chain]
    set next [$::block findInst [lindex $names [expr {$i + 1}]]]
    if {$next eq "NULL"} {
        set next [$::block findInst [string map {\[ \\\[ \] \\\]} [lindex $names [expr {$i + 1}]]]]
    }
    set next_scan [$next findITerm SCD]
    [$inst findITerm SCD] connect [$next_scan getNet]
    move_pin $next_scan [[$inst findITerm Q] getNet]
    dict set ::chains $chain [linsert $names [expr {$i + 1}] [string map {\\ {}} [$inst getName]]]
    note "scan: [$inst getName] into chain $chain after [lindex $names $i], [format %.0f [expr {$distance / double($::units)}]] um away"
}
stitch $core_swap {0 1 2 3 4 5 6 7}
stitch $copy_swap {8}
set file [open $::env(ECO_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $file "$chain $name"
    }
}
close $file

# Place the new cells in free sites beside their loads, every other cell held where it is. The
# held cells are FIXED, not LOCKED: the placer moved a LOCKED tie cell whose padding an antenna
# diode of the release layout broke (final_eco1 on the layout with spares).
proc place_new {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {$inst in $::added} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
source $::env(ECO_PADDING)
place_new

# Repair slew, capacitance and fanout of the new nets and of the release nets that gained a
# load, at the slow corner, and place what the repair adds. Release cells and untouched nets
# are held, so the repair can only buffer and size what the ECO adds.
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
foreach name $release_nets {
    if {![dict exists $touched_names $name]} {
        set_dont_touch [get_nets -quiet [string map {\\ {}} $name]]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]] && $inst ni $added} {
        lappend added $inst
        note "repair added [$inst getName] [[$inst getMaster] getName]"
    }
}
place_new
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}

# Check the rows without the padding, which the release layout's antenna diodes beside tie cells
# do not keep, as they were added after its placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Estimated timing of the new paths
estimate_parasitics -placement
note "# After the edit, new nets estimated from the placement, slow corner"
note "worst setup slack into u_collect.sum: [worst -to [get_pins u_collect.sum*/D]] ns"
note "worst setup slack from u_sequencer.swap: [worst -from [get_pins u_sequencer.swap*/CLK]] ns"
note "worst setup slack from u_regs.swap: [worst -from [get_pins u_regs.swap*/CLK]] ns"
note "worst setup slack into u_regs.swap: [worst -to [get_pins u_regs.swap*/D]] ns"
note "worst setup slack into u_ring_node.ring_out_data\[1\]: [worst -to [get_pins u_ring_node.ring_out_data\\\[1\\\]*/D]] ns"
report_checks -path_delay max -from [get_pins u_sequencer.swap*/CLK] -format full_clock_expanded -digits 3

# Record the edit
foreach inst $added {
    lassign [location_of $inst] x y
    note "added [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [expr {$x / double($units)}] [expr {$y / double($units)}]]"
}
set touched [lsort -unique [lmap net $touched { $net getName }]]
note "cells added: [llength $added]"
note "nets touched: [llength $touched]"
set file [open $::env(ECO_NETS) w]
puts $file [join $touched \n]
close $file
close $report

write_db $::env(ECO_DB_OUT)
