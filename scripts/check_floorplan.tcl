# Floorplan and scan check

source [file join [file dirname [info script]] .. flow arrangement.tcl]

if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}
puts "Checking [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $::env(CHECK_DEF)}] after $stage"

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# Keys of the project's own open items in the sign-off pending list
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

# Report a miss that the pending list names as open, and fail any other
proc miss {key text} {
    if {$key in $::pending_keys} {
        puts "OPEN: $text (listed in signoff/pending as $key)"
    } else {
        fail $text
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

set core_box [box_of [$block getCoreArea]]
set die_box [box_of [$block getDieArea]]
lassign $core_box llx lly urx ury
set halo $::env(MACRO_HALO)

# Macros: unturned, in their rows, top edges on the global-route grid
set macros {}
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    lappend macros [list $inst $box]
    lassign $box x0 y0 x1 y1
    lappend halo_boxes [list [expr {max($llx, $x0 - $halo)}] [expr {max($lly, $y0 - $halo)}] \
                            [expr {min($urx, $x1 + $halo)}] [expr {min($ury, $y1 + $halo)}]]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro [$inst getName] is turned to [$inst getOrient]; only R0, R180, MX and MY keep its met4 straps under met5"
    }
    set top [expr {$y1 - $::env(MACRO_TOP_OFFSET)}]
    set step [expr {$top / $::env(GCELL_PITCH)}]
    if {abs($step - round($step)) * $::env(GCELL_PITCH) > 0.05} {
        fail [format "macro %s has its top edge at %.3f um, not %s um above a multiple of %s um" \
                  [$inst getName] $y1 $::env(MACRO_TOP_OFFSET) $::env(GCELL_PITCH)]
    }
}
if {[info exists ::env(NORTH_ROW)]} {
    # Rows of a derivative with its own arrangement: slots by name, west to east, in their given
    # orientations, every write port (din0) on the edge that faces the channel
    set middle [expr {($lly + $ury) / 2}]
    set rows [dict create north {} south {}]
    foreach macro $macros {
        lassign $macro inst box
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^gen_pair\[(\d)\]\.u_pair\.u_ram\.u_macro$} $name -> index]} {
            set slot pair$index
        } elseif {$name eq "u_coef.u_ram.u_macro"} {
            set slot coef
        } else {
            fail "macro $name fills no slot of the arrangement"
            continue
        }
        dict lappend rows [expr {[lindex $box 1] > $middle ? "north" : "south"}] [list $slot [lindex $box 0] $inst $box]
        lassign $box x0 y0 x1 y1
        if {$x0 < $llx - 1e-3 || $y0 < $lly - 1e-3 || $x1 > $urx + 1e-3 || $y1 > $ury + 1e-3} {
            fail "macro $name reaches outside the core"
        }
    }
    foreach row {north south} allowed {{R0 MY} {MX R180}} {
        set found [lmap entry [lsort -real -index 1 [dict get $rows $row]] {lindex $entry 0}]
        set wanted $::env([string toupper $row]_ROW)
        if {$found ne $wanted} {
            fail "the $row row holds [join $found {, }] from west to east, not [join $wanted {, }]"
        }
        foreach entry [dict get $rows $row] {
            lassign $entry slot x inst box
            set orient [$inst getOrient]
            set given [dict get $::env(MACRO_ORIENTATIONS) $slot]
            if {$orient ne $given} {
                fail "$slot macro [$inst getName] is $orient, not $given"
            }
            if {$orient ni $allowed} {
                fail "$slot macro [$inst getName] is $orient, which the $row row does not allow ([join $allowed { or }])"
            }
            set pin [box_of [[$inst findITerm "din0\[0\]"] getBBox]]
            set facing [expr {$row eq "north" ? abs([lindex $pin 1] - [lindex $box 1]) : abs([lindex $pin 3] - [lindex $box 3])}]
            if {$facing > 1e-3} {
                fail "the write port of $slot macro [$inst getName] does not face the channel"
            }
        }
    }
    puts "Macros: [join [lmap row {north south} {format {%s %s} $row [join [lmap entry [lsort -real -index 1 \
        [dict get $rows $row]] {format {%s %s} [lindex $entry 0] [[lindex $entry 2] getOrient]}] {, }]}] {; }]"

    # Outline as the derivative's outline file gives it, within its area limit
    set outline [file join [file dirname [info script]] .. flow $::env(DESIGN_NICKNAME) outline.mk]
    set handle [open $outline]
    set text [read $handle]
    close $handle
    regexp -line {^export DIE_AREA = (.*)$} $text -> die_wanted
    regexp -line {^export CORE_AREA = (.*)$} $text -> core_wanted
    foreach kind {die core} {
        set have [set ${kind}_box]
        foreach value $have wanted [set ${kind}_wanted] {
            if {abs($value - $wanted) > 1e-3} {
                fail "the $kind is [join $have { }] um, not [join [set ${kind}_wanted] { }] as the outline gives"
                break
            }
        }
    }
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
    puts [format "Die: %.2f x %.2f um, %.0f um2 (at most %s)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
              $die_area $::env(DIE_AREA_LIMIT)]
    if {$die_area > $::env(DIE_AREA_LIMIT)} {
        fail [format "the die area %.0f um2 exceeds %s um2" $die_area $::env(DIE_AREA_LIMIT)]
    }
} else {
    set middle [expr {($lly + $ury) / 2}]
    set north {}
    set south {}
    foreach macro $macros {
        lassign $macro inst box
        if {[lindex $box 1] > $middle} {
            lappend north $macro
        } else {
            lappend south $macro
        }
    }
    set north_masters [lsort [lmap macro $north { [[lindex $macro 0] getMaster] getName }]]
    if {[llength $north] != 5 || [lsort -unique $north_masters] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        fail "the north row holds [llength $north] macros ($north_masters), not five bank RAMs"
    }
    foreach macro $north {
        if {[[lindex $macro 0] getOrient] ne "R0"} {
            fail "north macro [[lindex $macro 0] getName] is [[lindex $macro 0] getOrient], not R0"
        }
    }
    set south [lsort -real -index {1 0} $south]
    set south_masters [lmap macro $south { [[lindex $macro 0] getMaster] getName }]
    if {[llength $south] != 4 || [lindex $south_masters 0] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        fail "the south row ($south_masters) does not start with the coefficient RAM followed by three bank RAMs"
    }
    foreach macro $south {
        if {[[lindex $macro 0] getOrient] ne "MX"} {
            fail "south macro [[lindex $macro 0] getName] is [[lindex $macro 0] getOrient], not MX"
        }
    }
    puts "Macros: [llength $north] north, [llength $south] south"
}

# Keep-outs: no row and no cell within a macro's halo
set intruders 0
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    foreach keepout $halo_boxes {
        if {[overlaps $box $keepout]} {
            incr intruders
            if {$intruders <= 5} {
                fail "row [$row getName] enters a macro halo"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {$stage ne "placed" || [[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach keepout $halo_boxes {
        if {[overlaps $box $keepout]} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies within a macro halo"
            }
        }
    }
}
puts "Keep-outs: $intruders rows or cells within the $halo um halos"

# Starting utilization, measured on the floorplan: scanned cells over the core less keep-outs
if {$stage eq "floorplan"} {
    set cell_area 0.0
    set spare_area 0.0
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} continue
        if {[regexp {__e?df} [$master getName]]} {
            incr plain_flops
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set keepouts $halo_boxes
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend keepouts [box_of [$blockage getBBox]]
        }
    }
    set placeable [expr {($urx - $llx) * ($ury - $lly) - [union_area $keepouts]}]
    set utilization [expr {100.0 * $cell_area / $placeable}]
    lassign $::env(UTILIZATION_RANGE) low high
    puts [format "Starting utilization: %.0f um2 of cells over %.0f um2 placeable, %.2f%% (allowed %s to %s%%)" \
              $cell_area $placeable $utilization $low $high]
    puts [format "Spare cells, apart from it: %.0f um2, %.2f%% of the placeable area, %.2f%% of the cell area" \
              $spare_area [expr {100.0 * $spare_area / $placeable}] [expr {100.0 * $spare_area / $cell_area}]]
    if {$utilization < $low || $utilization > $high} {
        miss floorplan_utilization [format "starting utilization %.2f%% lies outside %s to %s%%" $utilization $low $high]
    }
    if {$plain_flops > 0} {
        fail "$plain_flops flip-flops are not replaced by scan flip-flops"
    }
}
set aspect [expr {($urx - $llx) / ($ury - $lly)}]
puts [format "Outline: core %.2f x %.2f um, aspect ratio %.2f:1" [expr {$urx - $llx}] [expr {$ury - $lly}] $aspect]
lassign $::env(ASPECT_RANGE) low high
if {$aspect < $low || $aspect > $high} {
    miss floorplan_aspect [format "aspect ratio %.2f:1 lies outside %s to %s:1" $aspect $low $high]
}

# Pins: each on its edge and layer, nothing on the south edge, the core clock in the middle of the north edge
lassign $die_box die_x0 die_y0 die_x1 die_y1
set signal_layers {met2 met3}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
                    fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    switch -glob $name {
        in_* { set edge west }
        out_* { set edge east }
        default { set edge north }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
    }
    foreach shape [[lindex $pins 0] getBoxes] {
        set layer [[$shape getTechLayer] getName]
        lassign [box_of $shape] x0 y0 x1 y1
        set found [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" : \
                             $y1 >= $die_y1 - 1e-3 ? "north" : $y0 <= $die_y0 + 1e-3 ? "south" : "inside"}]
        if {$found ne $edge} {
            fail "port $name lies on the $found edge, not the $edge edge"
        }
        if {$layer ni $signal_layers} {
            fail "port $name is on $layer, not on [join $signal_layers { or }]"
        }
        if {$name eq "core_clk" && abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) > 0.02 * ($die_x1 - $die_x0)} {
            fail [format "core_clk lies at %.1f um, away from the middle of the north edge" [expr {($x0 + $x1) / 2}]]
        }
    }
}
puts "Pins: [llength [$block getBTerms]] ports checked"

# Routing layers: the flow's range, and no signal wire above it
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
    fail "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not met1 to met4"
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set item [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met5"} {
            incr high_wires
        }
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal wire shapes lie on met5"
}
puts "Routing layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high_wires signal shapes above"

# Scan chains, traced from each scan input through buffers to its scan output
# A spare stands unused while none of its outputs has a load
proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
        return [list X 0]
    }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        return [list Y 1]
    }
    return ""
}

# Loads of a net behind buffers and inverters, each as {kind object inversions}
proc loads_through_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set repeater [repeater_output $inst]
        if {$repeater ne ""} {
            lassign $repeater pin inverts
            set out [[$inst findITerm $pin] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_through_buffers $out [expr {$inverted ^ $inverts}]]
            }
        } else {
            lappend loads [list pin $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm $inverted]
    }
    return $loads
}

proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

if {$stage ne "floorplan"} {
    set core_chains $::env(SCAN_CHAINS_CORE)
    set seen [dict create]
    set lengths {}
    for {set k 0} {$k <= $core_chains} {incr k} {
        set clock [expr {$k < $core_chains ? "core_clk" : "ring_clk"}]
        set bterm [$block findBTerm "scan_in\[$k\]"]
        set net [$bterm getNet]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL"} {
            set next ""
            foreach entry [loads_through_buffers $net] {
                lassign $entry kind load inverted
                if {$kind eq "port"} {
                    if {[$load getName] eq "scan_out\[$k\]"} {
                        set ended 1
                    }
                } elseif {[[$load getMTerm] getName] eq "SCD"} {
                    lappend next [$load getInst]
                } else {
                    continue
                }
                if {$inverted} {
                    fail "chain $k inverts its data after $length flip-flops"
                }
            }
            if {$ended} break
            if {[llength $next] != 1} {
                fail "chain $k splits or stops after $length flip-flops ([llength $next] scan inputs follow)"
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $seen $inst]} {
                fail "chain $k meets [$inst getName] twice"
                break
            }
            dict set seen $inst $k
            if {[clock_of $inst] ne $clock} {
                fail "chain $k holds [$inst getName] on [clock_of $inst], not $clock"
            }
            incr length
            set last $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {!$ended} {
            fail "chain $k does not reach scan_out\[$k\]"
        }
        if {$last ne "" && [string match *first_stage* [$last getName]]} {
            fail "chain $k ends on the synchronizer first stage [$last getName]"
        }
        if {$k < $core_chains} {
            lappend lengths $length
        }
        puts "Scan chain $k: $length flip-flops on $clock"
    }
    set flops 0
    set enabled 0
    set enable_loads {}
    foreach entry [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
        lassign $entry kind load inverted
        if {$kind eq "pin" && [[$load getMTerm] getName] eq "SCE" && !$inverted} {
            lappend enable_loads [$load getInst]
        }
    }
    set enable_loads [lsort $enable_loads]
    set unchained {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || [unused_spare $inst]} continue
        incr flops
        if {![dict exists $seen $inst]} {
            lappend unchained [$inst getName]
        }
        if {[lsearch -sorted $enable_loads $inst] < 0} {
            incr enabled
        }
    }
    if {[llength $unchained] > 0} {
        fail "[llength $unchained] scan flip-flops are on no chain, such as [lrange $unchained 0 2]"
    }
    if {$enabled > 0} {
        fail "$enabled scan flip-flops get no shift enable from scan_en"
    }
    set lengths [lsort -integer $lengths]
    if {[lindex $lengths end] - [lindex $lengths 0] > 2} {
        fail "core chains range from [lindex $lengths 0] to [lindex $lengths end] flip-flops"
    }
    puts "Scan: $flops scan flip-flops, [dict size $seen] on chains"

    # The shift enable reaches every scan flip-flop through a buffer tree
    set widest 0
    set repeaters 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set repeater [repeater_output [$iterm getInst]]
            if {$repeater ne ""} {
                incr repeaters
                set out [[[$iterm getInst] findITerm [lindex $repeater 0]] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "Shift enable: $repeaters buffers and inverters, at most $widest loads on one net"
    if {$widest > $::env(SCAN_ENABLE_MAX_FANOUT)} {
        fail "the shift enable tree has a net with $widest loads, more than $::env(SCAN_ENABLE_MAX_FANOUT)"
    }
}

# Spare clusters: names, count and mix, ties, protection and clocks
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind k]} {
        fail "spare $name does not follow spare_<cluster>_<cell>_<k>"
        continue
    }
    dict lappend clusters [scan $cluster %d] $inst
}
set mix [dict create conb [list sky130_fd_sc_hd__conb_1 1]]
set per_cluster 1
foreach {master count} $::env(SPARE_CELLS) {
    regexp {^(.*)_\d+$} $master -> kind
    dict set mix $kind [list sky130_fd_sc_hd__$master $count]
    incr per_cluster $count
}
set expected ""
if {[info exists ::env(CHECK_SPARE_REPORT)]} {
    set handle [open $::env(CHECK_SPARE_REPORT)]
    set expected [llength [regexp -all -inline -line {^spare_\d+ } [read $handle]]]
    close $handle
    if {[dict size $clusters] != $expected} {
        fail "the layout holds [dict size $clusters] spare clusters, the spare step placed $expected"
    }
}
for {set cluster 0} {$cluster < [dict size $clusters]} {incr cluster} {
    if {![dict exists $clusters $cluster]} {
        fail [format "spare cluster %02d is missing" $cluster]
    }
}
set spare_cells 0
set unused_count 0
set protected 1
set centres {}
dict for {cluster insts} $clusters {
    set found [dict create]
    set tie ""
    set x 0.0
    set y 0.0
    foreach inst $insts {
        regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
        set master [[$inst getMaster] getName]
        if {![dict exists $mix $kind] || [lindex [dict get $mix $kind] 0] ne $master} {
            fail "spare [$inst getName] is a $master, which the cluster mix does not hold"
        }
        dict incr found $kind
        if {$kind eq "conb"} {
            set tie [[$inst findITerm LO] getNet]
        }
        set box [box_of [$inst getBBox]]
        set x [expr {$x + ([lindex $box 0] + [lindex $box 2]) / 2.0 / [llength $insts]}]
        set y [expr {$y + ([lindex $box 1] + [lindex $box 3]) / 2.0 / [llength $insts]}]
        if {[info exists ::env(CHECK_DB)] && ![$inst isDoNotTouch]} {
            fail "spare [$inst getName] is not dont_touch"
            set protected 0
        }
    }
    lappend centres [list $cluster $x $y]
    dict for {kind entry} $mix {
        set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$count != [lindex $entry 1]} {
            fail [format "spare cluster %02d holds %d %s, not %d" $cluster $count $kind [lindex $entry 1]]
        }
    }
    if {$tie eq "" || $tie eq "NULL"} {
        fail [format "spare cluster %02d has no tie net" $cluster]
        continue
    }
    if {[info exists ::env(CHECK_DB)] && ![$tie isDoNotTouch]} {
        fail "tie net [$tie getName] is not dont_touch"
        set protected 0
    }
    foreach inst $insts {
        incr spare_cells
        if {![unused_spare $inst]} continue
        incr unused_count
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm getNet] ne $tie} {
                fail "input [[$iterm getMTerm] getName] of unused spare [$inst getName] is not on its cluster's tie net"
            }
        }
        # A spare that a chain passes through drives the next scan input, so it counts as used.
        # One hung on a chain's scan net is refused above, since its SCD leaves the tie net, and
        # by the chain walk, which then splits.
        if {[is_scan_flop $inst]} {
            if {[clock_of $inst] ne ""} {
                fail "unused spare [$inst getName] is clocked by [clock_of $inst]"
            }
        }
    }
}
puts [format "Spares: %d clusters of %d cells, %d cells, %d unused and tied" \
          [dict size $clusters] $per_cluster $spare_cells $unused_count]
if {[dict size $clusters] == 0} {
    fail "the layout holds no spare cluster"
}
if {[info exists ::env(CHECK_DB)]} {
    puts "Spare protection: [expr {$protected ? {every spare and tie net dont_touch} : {incomplete}}]"
} else {
    puts "Spare protection: not judged, since a DEF holds no dont_touch"
}

# Spread, on a legal placement only: every flip-flop of the design within the reach of a
# cluster, and a cluster within the nearer reach of each group that the ECOs edit (the least
# distance between the two). Global placement still leaves cells over halos and macros.
proc nearest_cluster {x y} {
    set best ""
    foreach centre $::centres {
        lassign $centre cluster cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cluster]
        }
    }
    return $best
}
proc middle {inst} {
    set box [box_of [$inst getBBox]]
    list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
}
proc register_behind {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_scan_flop $driver]} {
            return $driver
        }
        set repeater [repeater_output $driver]
        if {$repeater eq ""} {
            return ""
        }
        set net [[$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "A_N"}]] getNet]
    }
    return ""
}
if {$stage eq "placed" && [llength $centres] > 0} {
    set farthest {0 {}}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
        lassign [middle $inst] x y
        set near [nearest_cluster $x $y]
        if {[lindex $near 0] > [lindex $farthest 0]} {
            set farthest [list [lindex $near 0] [$inst getName]]
        }
    }
    puts [format "Spare spread: every flip-flop within %.1f um of a cluster (%s the farthest), reach %s um" \
              {*}$farthest $::env(SPARE_REACH)]
    if {[lindex $farthest 0] > $::env(SPARE_REACH)} {
        fail [format "flip-flop %s stands %.1f um from the nearest spare cluster, more than %s um" \
                  [lindex $farthest 1] [lindex $farthest 0] $::env(SPARE_REACH)]
    }
    set groups [dict create outputs {} sequencer {} registers {} ring_outputs {}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set group [expr {[regexp {^out_(i|q|valid)} $name] ? "outputs" : [string match ring_out_* $name] ? "ring_outputs" : ""}]
        if {$group eq ""} continue
        set register [register_behind [$bterm getNet]]
        if {$register ne ""} {
            dict lappend groups $group $register
        }
    }
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match u_regs.* $name]} {
            dict lappend groups registers $inst
        } elseif {[string match u_sequencer.* $name] || ([string match u_bridge.* $name] && [clock_of $inst] eq "core_clk")} {
            dict lappend groups sequencer $inst
        }
    }
    dict for {group insts} $groups {
        if {[llength $insts] == 0} {
            fail "no register found for the spare group $group"
            continue
        }
        set best ""
        set closest ""
        foreach inst $insts {
            lassign [middle $inst] x y
            set total 0.0
            foreach other $insts {
                lassign [middle $other] ox oy
                set total [expr {$total + abs($ox - $x) + abs($oy - $y)}]
            }
            if {$best eq "" || $total < [lindex $best 0]} {
                set best [list $total $inst $x $y]
            }
            set near [nearest_cluster $x $y]
            if {$closest eq "" || [lindex $near 0] < [lindex $closest 0]} {
                set closest [list {*}$near $inst]
            }
        }
        lassign $best total centre x y
        lassign [nearest_cluster $x $y] distance cluster
        lassign $closest nearest nearest_cluster nearest_register
        puts [format "Spare spread: %s, %d registers, cluster %02d %.1f um from %s (centre %s, %.1f um from cluster %02d)" \
                  $group [llength $insts] $nearest_cluster $nearest [$nearest_register getName] [$centre getName] \
                  $distance $cluster]
        if {$nearest > $::env(SPARE_ANCHOR_REACH)} {
            fail [format "the %s stand %.1f um from the nearest spare cluster, more than %s um" \
                      $group $nearest $::env(SPARE_ANCHOR_REACH)]
        }
    }
}

if {[llength $failures]} {
    puts "Floorplan check FAILED: [llength $failures] faults"
    exit 1
}
puts "Floorplan check passed"
