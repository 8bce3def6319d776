# Stage checks

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# Read the constraints with every object query watched, so a name that matches nothing fails
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::watched_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::watched_$command ::$command
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}
puts "Constraints: [llength $unmatched] queries match nothing"

# Tell an unused spare's pin, which its cluster's tie net holds, from the design's own
proc tied_spare_pin {pin} {
    if {![regexp {^(spare_\d+)_[^/]+/(\w+)$} $pin -> cluster terminal]} {
        return 0
    }
    set inst [$::block findInst [lindex [split $pin /] 0]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    return [expr {[[$iterm getNet] getName] eq "${cluster}_tie_low"}]
}

# Every endpoint constrained, every clock and delay given. The unused spare flip-flops are
# unclocked by design, since their clock pins are tied low, so they are counted apart.
set tied_spares 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set pins {}
    foreach pin [lrange $error 1 end] {
        if {[tied_spare_pin $pin]} {
            incr tied_spares
        } else {
            lappend pins $pin
        }
    }
    if {[llength $error] > 1 && [llength $pins] == 0} continue
    lappend failures "timing setup: [lindex $error 0] [lrange $pins 0 9]"
    puts "Timing setup: [lindex $error 0]"
}
puts "Timing setup: $tied_spares pins of unused spares held by their tie nets, counted apart"

# Macros: placed, fixed, in the core, on the grid, unturned and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
        lappend failures "macro $name is off the 5 nm grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $i] a ax0 ay0 ax1 ay1
        lassign [lindex $macros $j] b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $a and $b overlap"
        }
    }
}
puts "Macros: [llength $macros] checked"

# Supplies: every supply pin on its net, and each net in one piece from its pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open
            if {$open <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply net $net: $message"
    }
}
puts "Supplies: $open supply pins unconnected"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    puts "Stage checks failed: [llength $failures] faults in $::env(CHECK_DEF)"
    exit 1
}
puts "Stage checks passed for $::env(CHECK_DEF)"
