# Scan stitching by location

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place once without timing if the floorplan left every cell unplaced, as it does with fixed pins
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" 0]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
        }
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return [list "" 0]
        }
    }
    return [list "" 0]
}

# Collect the scan flip-flops by clock and edge
set domains [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__se?df(\w+)_\d+$} $master -> kind]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {$clock eq ""} {
        utl::error FLW 921 "cannot trace the clock of [$inst getName]"
    }
    if {[string index $kind end] eq "n"} {
        set inverted [expr {!$inverted}]
    }
    dict lappend domains $clock $inst
    if {$inverted} {
        dict set falling $inst 1
    }
}

# Keep each synchronizer's first stage just ahead of the stage that reads it, so no chain ends on it
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_q"]
        $iterm connect $net
    }
    return $net
}
set follower [dict create]
foreach inst [$block getInsts] {
    if {![string match *first_stage* [$inst getName]]} continue
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set next ""
    foreach iterm [[q_net $inst] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match *second_stage* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        utl::error FLW 922 "no second stage reads [$inst getName]"
    }
    dict set follower $inst $next
}
set followers [dict values $follower]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Order units along a slice: down its west half and back up its east half, in bands
proc serpentine {units} {
    set band [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set by_x [lsort -real -index 1 [lmap unit $units { list $unit {*}[location [lindex $unit 0]] }]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set rows [dict create]
        foreach entry $part {
            dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set west_first 1
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $rows $key]]
            if {!$west_first} {
                set row [lreverse $row]
            }
            set west_first [expr {!$west_first}]
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
        }
    }
    return $order
}

# Cut a clock's units into chains of equal length by location, each a slice from west to east
proc make_chains {insts count} {
    upvar follower follower followers followers falling falling
    set units {}
    set late {}
    foreach inst $insts {
        if {$inst in $followers} continue
        set unit [list $inst]
        if {[dict exists $follower $inst]} {
            lappend unit [dict get $follower $inst]
        }
        if {[dict exists $falling $inst]} {
            lappend late $unit
        } else {
            lappend units $unit
        }
    }
    set units [lsort -real -index 1 [lmap unit $units { list $unit {*}[location [lindex $unit 0]] }]]
    set units [lmap entry $units { lindex $entry 0 }]
    # Cut by flip-flops, not by units, since a synchronizer's two stages travel as one unit
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set slice {}
    set taken 0
    set k 0
    foreach unit $units {
        lappend slice $unit
        incr taken [llength $unit]
        if {$k < $count - 1 && $taken >= round(($k + 1) * double($total) / $count)} {
            lappend chains [serpentine $slice]
            set slice {}
            incr k
        }
    }
    lappend chains [serpentine $slice]

    # Falling-edge registers go last in their chain, so every shift stays a full cycle
    set index 0
    foreach unit $late {
        set k [expr {$index % $count}]
        lset chains $k [list {*}[lindex $chains $k] $unit]
        incr index
    }

    # A chain ends on a register that drives no port and has a reset, so that its scan output is
    # defined after a reset; without such a register it ends on any that drives no port
    set result {}
    foreach chain $chains {
        set end -1
        if {[llength $late] == 0} {
            for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
                set inst [lindex $chain $i end]
                if {[llength [[q_net $inst] getBTerms]] == 0 && [has_reset $inst]} {
                    set end $i
                    break
                }
            }
        }
        if {$end < 0} {
            for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
                if {[llength [[q_net [lindex $chain $i end]] getBTerms]] == 0} break
            }
            set end $i
        }
        if {$end < 0} {
            utl::error FLW 924 "every register of a chain drives a port"
        }
        lappend result [concat {*}[lreplace $chain $end $end] [lindex $chain $end]]
    }

    # A chain whose slice holds no register with a reset takes the nearest lone one from another
    # chain that keeps a register with a reset at its own end
    for {set k 0} {$k < [llength $result]} {incr k} {
        set chain [lindex $result $k]
        if {[has_reset [lindex $chain end]] || [llength $late] > 0} continue
        lassign [location [lindex $chain end]] x y
        set best ""
        for {set other_index 0} {$other_index < [llength $result]} {incr other_index} {
            if {$other_index == $k} continue
            set other [lindex $result $other_index]
            foreach inst [lrange $other 0 end-1] {
                if {[dict exists $follower $inst] || $inst in $followers} continue
                if {![has_reset $inst] || [llength [[q_net $inst] getBTerms]] > 0} continue
                lassign [location $inst] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other_index $inst]
                }
            }
        }
        if {$best eq ""} continue
        lassign $best distance other_index inst
        set other [lsearch -all -inline -not -exact [lindex $result $other_index] $inst]

        # Hand the taker's first register, with its second stage if it is a synchronizer's first,
        # to the head of the giver, so that the chains keep their lengths
        set count [expr {[dict exists $follower [lindex $chain 0]] ? 2 : 1}]
        set other [list {*}[lrange $chain 0 [expr {$count - 1}]] {*}$other]
        set chain [lrange $chain $count end]
        lset result $other_index $other
        lset result $k [list {*}$chain $inst]
    }
    return $result
}

# A register has a reset when its reset or set pin is driven by logic, not by a tie cell
proc has_reset {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && ![regexp {__conb_} [[[$candidate getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

set core_count $::env(SCAN_CHAINS_CORE)
if {![dict exists $domains core_clk] || ![dict exists $domains ring_clk] || [dict size $domains] != 2} {
    utl::error FLW 923 "scan flip-flops found on clocks [dict keys $domains], expected core_clk and ring_clk"
}
set chains [make_chains [dict get $domains core_clk] $core_count]
lappend chains {*}[make_chains [dict get $domains ring_clk] 1]

# Free the scan outputs from their ties
set ties {}
for {set k 0} {$k < [llength $chains]} {incr k} {
    set bterm [$block findBTerm "scan_out\[$k\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        lappend ties $net
    }
}
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__conb_} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Stitch scan_in[k], chain k, scan_out[k]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set last [lindex $chain end]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $chain {
        set iterm [$inst findITerm SCD]
        $iterm disconnect
        $iterm connect $net
        set net [q_net $inst]
        puts $report "$k [$inst getName]"
    }
    [$block findBTerm "scan_out\[$k\]"] connect $net
    utl::info FLW 925 "Scan chain $k: [llength $chain] flip-flops, [$last getName] last."
}
close $report
