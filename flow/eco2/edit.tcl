# ECO 2 edit: the offset binary format, made of spare cells on a routed ECO 1 layout

source [file join [file dirname [info script]] .. eco1 load.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Timing of the ECO 1 layout with its sign-off parasitics
read_spef $::env(ECO_SPEF)
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    puts $text
}
proc worst {args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    return [format %.3f [get_property $path slack]]
}
note "# ECO 1 layout with its sign-off parasitics, slow corner"
note "worst setup slack: [worst] ns"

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
        utl::error ECO 21 "register $name is not in the layout"
    }
    return [dict get $::registers $name]
}
proc pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 22 "pin $pin of register $name is not connected"
    }
    return $net
}
proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 23 "the ECO 1 layout has no net $name"
    }
    return $net
}
proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc microns {value} {
    format %.1f [expr {$value / double($::units)}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error ECO 24 "net [$net getName] has no driver"
}

# Unused spares by kind: every output open
set spares [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {$kind eq "conb"} {
        dict set ties $cluster [[$inst findITerm LO] getNet]
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend spares $kind $inst
    }
}
note "# Unused spares"
dict for {kind insts} $spares {
    note "$kind: [llength $insts]"
}

# Take the unused spare of a kind nearest a location, and free it from its tie net
set touched {}
set mapping {}
set clock_sinks {}
proc take {kind location function} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        set gap [distance [location_of $inst] $location]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    if {$best eq ""} {
        utl::error ECO 25 "no unused $kind spare is left for $function"
    }
    set inst [lindex $best 1]
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $inst]
    $inst setDoNotTouch 0
    lappend ::mapping [list $inst $function]
    return $inst
}

# Connect a spare's pins, each input taken off the tie net, each output on a new net
proc hook {inst connections} {
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            lappend ::touched $old
            $iterm disconnect
        }
        if {$net eq "new"} {
            set net [odb::dbNet_create $::block "eco2_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_$pin"]
        }
        $net setDoNotTouch 0
        $iterm connect $net
        lappend ::touched $net
    }
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Move a register's pin onto a new net, and note both nets
proc move_pin {iterm net} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
}

# Take a net that the change taps through a spare buffer beside its driver, where the new load
# stands far from it, so that a weak driver keeps its slew
set tapped [dict create]
proc tap {net location} {
    set driver [driver_of $net]
    if {[distance [location_of $driver] $location] <= $::env(ECO_TAP_REACH) * $::units} {
        return $net
    }
    if {[dict exists $::tapped [$net getName]]} {
        return [dict get $::tapped [$net getName]]
    }
    set buffer [take buf [location_of $driver] "buffer of [$net getName] beside its driver"]
    hook $buffer [list A $net X new]
    note "tapped [$net getName] through [$buffer getName], [microns [distance [location_of $driver] [location_of $buffer]]] um from its driver"
    dict set ::tapped [$net getName] [output_of $buffer]
    return [output_of $buffer]
}

# Carry a net to a far location through spare buf_4 cells, each hop within the antenna reach
proc repeat_to {net target name} {
    set here [location_of [driver_of $net]]
    set hop [expr {$::env(ECO_HOP) * $::units}]
    set count 0
    while {[distance $here $target] > $hop} {
        set best ""
        foreach inst [dict get $::spares buf] {
            set place [location_of $inst]
            if {[distance $here $place] > $hop} continue
            set left [distance $place $target]
            if {$left >= [distance $here $target]} continue
            if {$best eq "" || $left < [lindex $best 0]} {
                set best [list $left $inst]
            }
        }
        if {$best eq ""} {
            utl::error ECO 26 "no spare buf_4 within [microns $hop] um on the way of $name"
        }
        set inst [take buf [location_of [lindex $best 1]] "repeater of $name"]
        hook $inst [list A $net X new]
        set net [output_of $inst]
        set here [location_of $inst]
        incr count
    }
    note "$name: $count repeaters, last [microns [distance $here $target]] um from its loads"
    return $net
}

# Carry a register's output far through a spare buffer beside it, then repeaters, so that the
# register itself drives only short wires
proc carry {net target name} {
    set driver [driver_of $net]
    set launch [take buf [location_of $driver] "buffer of $name beside [$driver getName]"]
    hook $launch [list A $net X new]
    return [repeat_to [output_of $launch] $target $name]
}

# Ungated leaf of the core clock tree for a new sink: of the leaves whose buffer stands within
# reach, the one with the lowest slew at its sinks, since the new sink's wire adds to it
proc ungated {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set inst [driver_of $net]
    }
    return 0
}
proc clock_leaf {location} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        if {[distance [location_of $inst] $location] > 2 * $::env(ECO_TAP_REACH) * $::units} continue
        if {![ungated $inst]} continue
        set net [[$inst findITerm X] getNet]
        set slew 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$best eq "" || $slew < [lindex $best 0]} {
            set best [list $slew $net]
        }
    }
    if {$best eq ""} {
        utl::error ECO 27 "no ungated leaf of core_clk within reach"
    }
    note [format "clock leaf %s, slew %.3f ns before the new sink" [[lindex $best 1] getName] [lindex $best 0]]
    return [lindex $best 1]
}

# Core format register beside the ECO 1 swap register, on an ungated leaf of the core clock
set swap [register u_sequencer.swap]
set here [location_of $swap]
set core_register [take sdfrtp $here "u_sequencer.offset_binary"]
set core_next [take mux2 $here "u_sequencer.offset_binary next state"]
hook $core_register [list Q new]
set core_format [output_of $core_register]
hook $core_next [list A0 $core_format A1 [tap [pin_net u_bridge.cmd_data\[2\] Q] [location_of $core_next]] \
    S [tap [named_net eco1_control_write] [location_of $core_next]] X new]
hook $core_register [list D [output_of $core_next] CLK [clock_leaf [location_of $core_register]] \
    RESET_B [pin_net u_sequencer.swap RESET_B] SCE [pin_net u_sequencer.swap SCE]]
lappend clock_sinks $core_register

# Invert bit 13 of each output register's next value while a sample loads: the register then
# takes the new sample's bit inverted and holds its value between samples as before
set output_i [register u_collect.out_i\[13\]]
set output_q [register u_collect.out_q\[13\]]
lassign [location_of $output_i] xi yi
lassign [location_of $output_q] xq yq
set outputs [list [expr {($xi + $xq) / 2}] [expr {($yi + $yq) / 2}]]
set load [take mux2 $outputs "offset binary while a sample loads"]
set format_far [carry $core_format [location_of $load] format]
hook $load [list S $format_far A1 [tap [pin_net u_collect.out_valid D] [location_of $load]] X new]
foreach register [list $output_i $output_q] {
    set flip [take xor2 [location_of $register] "bit 13 of [$register getName]"]
    set iterm [$register findITerm D]
    hook $flip [list A [$iterm getNet] B [output_of $load] X new]
    move_pin $iterm [output_of $flip]
}

# Ring copy beside the ECO 1 ring swap copy, on the register file's gated clock, cleared while
# the core is in reset
set ring_swap [register u_regs.swap]
set here [location_of $ring_swap]
set ring_register [take sdfrtp $here "u_regs.offset_binary"]
set ring_next [take mux2 $here "u_regs.offset_binary next state"]
set ring_clear [take mux2 $here "u_regs.offset_binary cleared while the core is in reset"]
hook $ring_register [list Q new]
set ring_format [output_of $ring_register]
hook $ring_next [list A0 $ring_format A1 [tap [pin_net u_ring_node.held_byte\[2\] Q] [location_of $ring_next]] \
    S [tap [named_net eco1_control_accepted] [location_of $ring_next]] X new]
hook $ring_clear [list S [tap [pin_net u_bridge.u_core_reset_sync.second_stage Q] [location_of $ring_clear]] \
    A1 [output_of $ring_next] X new]
hook $ring_register [list D [output_of $ring_clear] CLK [pin_net u_regs.swap CLK] \
    RESET_B [pin_net u_regs.swap RESET_B] SCE [pin_net u_regs.swap SCE]]
lappend clock_sinks $ring_register

# Read-back of CONTROL bit 2, decoded beside the register file and carried to the ring output
# register of bit 2, where it joins the old next value
set read_nand [take nand2 $here "read-back of CONTROL bit 2, inverted"]
set read_inv [take inv $here "read-back of CONTROL bit 2"]
hook $read_nand [list A [tap [named_net eco1_read_control] [location_of $read_nand]] B $ring_format Y new]
hook $read_inv [list A [output_of $read_nand] Y new]
set output [register u_ring_node.ring_out_data\[2\]]
set join [take mux2 [location_of $output] "read-back joined to ring_out_data\[2\]"]
set read_far [repeat_to [output_of $read_inv] [location_of $join] read_back]
set iterm [$output findITerm D]
set old [$iterm getNet]
hook $join [list S $old A1 $old A0 $read_far X new]
move_pin $iterm [output_of $join]

# Stitch each new register into the nearest chain of its clock that is not among its longest,
# after a register that ends no chain and is no synchronizer's first stage
set chains [dict create]
set file [open $::env(ECO_CHAINS_IN)]
while {[gets $file line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain [string map {\\ {}} $name]
}
close $file
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error ECO 28 "chain member $name is not in the layout"
    }
    return $inst
}
proc stitch {inst domain_chains} {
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
            set gap [distance [location_of [find_inst $name]] [location_of $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain $i]
            }
        }
    }
    lassign $best gap chain i
    set names [dict get $::chains $chain]
    set next [find_inst [lindex $names [expr {$i + 1}]]]
    set next_scan [$next findITerm SCD]
    hook $inst [list SCD [$next_scan getNet]]
    set scan_net [[$inst findITerm Q] getNet]
    if {[distance [location_of $next] [location_of $inst]] > $::env(ECO_TAP_REACH) * $::units} {
        set scan_net [carry $scan_net [location_of $next] "scan path of [$inst getName]"]
    }
    move_pin $next_scan $scan_net
    dict set ::chains $chain [linsert $names [expr {$i + 1}] [$inst getName]]
    note "scan: [$inst getName] into chain $chain after [lindex $names $i], [microns $gap] um away"
}
stitch $core_register {0 1 2 3 4 5 6 7}
stitch $ring_register {8}
set file [open $::env(ECO_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $file "$chain $name"
    }
}
close $file

# Record the mapping
note "# Spares used"
foreach entry $mapping {
    lassign $entry inst function
    lassign [location_of $inst] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
    note "[$inst getName] [[$inst getMaster] getName] at [microns $x] [microns $y]: $function; [join $nets { }]"
}
note "spares used: [llength $mapping]"
note "clock sinks: [join [lmap inst $clock_sinks { $inst getName }] { }]"

# Slew, capacitance and fanout of the change, estimated from the placement at the slow corner
set touched [lsort -unique [lmap net $touched { $net getName }]]
estimate_parasitics -placement
note "# After the edit, nets estimated from the placement, slow corner"
note "worst setup slack: [worst] ns"
note "worst setup slack from u_sequencer.offset_binary: [worst -from [get_pins [$core_register getName]/CLK]] ns"
note "worst setup slack from u_regs.offset_binary: [worst -from [get_pins [$ring_register getName]/CLK]] ns"
set worst_slew {0 {}}
foreach name $touched {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[catch {get_property $pin slew_max} slew]} {
            set slew ""
        }
        if {$slew ne "" && $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew [get_full_name $pin]]
        }
    }
}
note [format "largest slew on a touched net: %.3f ns at %s" {*}$worst_slew]
report_check_types -max_slew -max_capacitance -max_fanout -violators
note "nets touched: [llength $touched]"
set file [open $::env(ECO_NETS) w]
puts $file [join $touched \n]
close $file
close $report

write_db $::env(ECO_DB_OUT)
