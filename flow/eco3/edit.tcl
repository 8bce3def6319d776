# ECO 3 edit: the bridge's view of the core reset

source [file join [file dirname [info script]] .. eco1 load.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    puts $text
}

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
        utl::error ECO 41 "register $name is not in the layout"
    }
    return [dict get $::registers $name]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 42 "pin $pin of [$inst getName] is not connected"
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
    utl::error ECO 43 "net [$net getName] has no driver"
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Unused spares by kind: every output open
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
    if {$kind eq "conb"} continue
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

# Take the unused spare of a kind nearest a location
set touched {}
set mapping {}
proc take {kind location function} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        set gap [distance [location_of $inst] $location]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    if {$best eq ""} {
        utl::error ECO 44 "no unused $kind spare is left for $function"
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
            set net [odb::dbNet_create $::block "eco3_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_$pin"]
        }
        $net setDoNotTouch 0
        $iterm connect $net
        lappend ::touched $net
    }
}

# Take a net through a spare buffer beside its driver when the new load stands far from it
proc tap {net location} {
    set driver [driver_of $net]
    set gap [distance [location_of $driver] $location]
    if {$gap <= $::env(ECO_TAP_REACH) * $::units} {
        note "[$net getName]: driver [$driver getName] [microns $gap] um from the new load"
        return $net
    }
    set buffer [take buf [location_of $driver] "buffer of [$net getName] beside its driver"]
    hook $buffer [list A $net X new]
    note "[$net getName]: tapped through [$buffer getName] beside [$driver getName], [microns $gap] um from the new load"
    return [output_of $buffer]
}

# The two stages and the nets of both resets at them: the ring reset at the first stage's reset
# pin (the second stage's may be another branch of the same tree), the core reset at its data pin
set first [register u_bridge.u_core_reset_sync.first_stage]
set second [register u_bridge.u_core_reset_sync.second_stage]
set ring_reset [pin_net $first RESET_B]
set second_ring_reset [pin_net $second RESET_B]
set core_reset [pin_net $first D]
note "# Before the edit"
foreach stage [list $first $second] {
    set net [pin_net $stage RESET_B]
    note "ring reset at [$stage getName]: [$net getName], driven by [[driver_of $net] getName]"
}
note "core reset at the first stage: [$core_reset getName], driven by [[driver_of $core_reset] getName]"

# Reset both stages by the AND of the two resets, a spare nand2 and inv between them
lassign [location_of $first] x1 y1
lassign [location_of $second] x2 y2
set here [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
set nand [take nand2 $here "either reset, inverted"]
set inv [take inv $here "reset of u_bridge.u_core_reset_sync"]
hook $nand [list A [tap $ring_reset [location_of $nand]] B [tap $core_reset [location_of $nand]] Y new]
hook $inv [list A [output_of $nand] Y new]
foreach stage [list $first $second] {
    set iterm [$stage findITerm RESET_B]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [output_of $inv]
}

# Net of an input port, or of its buffer tree the driver nearest a location
proc port_net {port location} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error ECO 45 "the layout has no port $port"
    }
    set nets [list [$bterm getNet]]
    set best ""
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
            set next [output_of $inst]
            lappend nets $next
            set gap [distance [location_of $inst] $location]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $next]
            }
        }
    }
    if {$best eq ""} {
        return [$bterm getNet]
    }
    return [lindex $best 1]
}

# Carry a net from a location to a far one through spare buf_4 cells, each hop within ECO_HOP, so
# that no span of wire into a gate breaks the antenna rules
proc repeat_from {net here target name} {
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
            utl::error ECO 46 "no spare buf_4 within [microns $hop] um on the way of $name"
        }
        set inst [take buf [location_of [lindex $best 1]] "repeater of $name"]
        hook $inst [list A $net X new]
        set net [output_of $inst]
        set here [location_of $inst]
        incr count
    }
    note "$name: $count repeaters, last [microns [distance $here $target]] um from its load"
    return $net
}

# Sample register of the view on the falling edge of the ring clock, beside the second stage, on
# the second stage's own clock leaf through a spare xor2 that the inverted scan_mode controls
set view [pin_net $second Q]
set leaf [pin_net $second CLK]
set sample [take sdfrtp [location_of $second] "u_bridge.core_running"]
set invert [take xor2 [location_of $sample] "u_bridge.u_sample_clock"]
set mode [take inv [location_of $invert] "scan_mode, inverted"]
set mode_net [port_net scan_mode [location_of $mode]]
if {[llength [$mode_net getBTerms]] == 0} {
    set mode_net [tap $mode_net [location_of $mode]]
} else {
    set pin [[lindex [$mode_net getBTerms] 0] getBBox]
    set start [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set mode_net [repeat_from $mode_net $start [location_of $mode] scan_mode]
}
hook $mode [list A $mode_net Y new]
hook $invert [list A $leaf B [output_of $mode] X new]
note "clock leaf of the sample register: [$leaf getName], driven by [[driver_of $leaf] getName]"

# Move every load of the view onto the sample register, the scan path with the rest, since the
# register follows the second stage in its chain. Loads that stand farther than the tap reach take
# a spare buf_4 beside the register, so that the spare's weaker output keeps the slew of the wire
# it takes over.
if {[llength [$view getBTerms]] > 0} {
    utl::error ECO 49 "the view [$view getName] drives a port"
}
hook $sample [list Q new]
set loads {}
set farthest 0
foreach iterm [$view getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    set farthest [expr {max($farthest, [distance [location_of [$iterm getInst]] [location_of $sample]])}]
}
set driven [output_of $sample]
if {$farthest > $::env(ECO_TAP_REACH) * $units} {
    set buffer [take buf [location_of $sample] "buffer of u_bridge.core_running"]
    hook $buffer [list A $driven X new]
    set driven [output_of $buffer]
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
}
lappend touched $view
hook $sample [list D $view CLK [output_of $invert] RESET_B $second_ring_reset]
note "view [$view getName]: [llength $loads] loads moved onto [$driven getName], the farthest [microns $farthest] um from the sample register"

# Stitch the sample register into the chain right after the second stage: it shifts in the view,
# and the second stage's successor, whose scan input moved with the loads, shifts in its output
hook $sample [list SCD $view]
set chains [dict create]
set file [open $::env(ECO_CHAINS_IN)]
while {[gets $file line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain [string map {\\ {}} $name]
}
close $file
set chain ""
dict for {number members} $chains {
    set position [lsearch -glob $members *u_core_reset_sync.second_stage*]
    if {$position >= 0} {
        set chain $number
        set names $members
        break
    }
}
if {$chain eq ""} {
    utl::error ECO 48 "no chain holds u_bridge.u_core_reset_sync.second_stage"
}
dict set chains $chain [linsert $names [expr {$position + 1}] [$sample getName]]
note "scan: [$sample getName] into chain $chain after [lindex $names $position]"

# Take the scan enable of the nearest scan flip-flop, whose branch of the scan enable tree runs
# beside the register
set best ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match *sdf* [[$inst getMaster] getName]]} continue
    set gap [distance [location_of $inst] [location_of $sample]]
    if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $inst]
    }
}
hook $sample [list SCE [pin_net [lindex $best 1] SCE]]
note "scan enable of [$sample getName] from [[lindex $best 1] getName], [microns [lindex $best 0]] um away"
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

# Slew and capacitance of the change, estimated from the placement at the slow corner
set touched [lsort -unique [lmap net $touched { $net getName }]]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
note "nets touched: [llength $touched]"
set file [open $::env(ECO_NETS) w]
puts $file [join $touched \n]
close $file
close $report

write_db $::env(ECO_DB_OUT)
