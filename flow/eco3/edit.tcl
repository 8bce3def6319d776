# ECO 3 edit: the bridge's synchronizer of the core reset, reset by either reset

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
