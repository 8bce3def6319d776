# Outline attempts

source [file join [file dirname [info script]] outline_arrangements.tcl]

foreach lef $::env(OUTLINE_LEFS) {
    read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL: $text"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Sum the cell area with every flip-flop as its scan equivalent, as the fit report does
proc scanned_area {master} {
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
        if {$master eq "NULL"} {
            error "no scan equivalent for $name"
        }
    }
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set cell_area 0.0
set banks {}
set coef {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        if {![regexp {__(tapvpwrvgnd|fill|decap|fakediode)} [$master getName]]} {
            set cell_area [expr {$cell_area + [scanned_area $master]}]
        }
        continue
    }

    # Find the macros by their masters, as the flow's macro placement does
    set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
    switch -glob [$master getName] {
        sky130_sram_1kbyte_* {
            regexp {(\d+)\D*$} [regsub {\.u_ram\.u_macro$} [$inst getName] ""] -> index
            lappend banks [list $index $inst]
            set bank_size $size
        }
        sky130_sram_2kbyte_* {
            lappend coef $inst
            set coef_size $size
        }
        default {
            error "unknown macro [$master getName] at [$inst getName]"
        }
    }
}
if {[llength $banks] != 8 || [llength $coef] != 1} {
    error "expected 8 bank RAMs and 1 coefficient RAM, found [llength $banks] and [llength $coef]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
puts [format "Scanned cell area %.0f um2, bank RAM %.2f x %.2f um, coefficient RAM %.2f x %.2f um" \
          $cell_area {*}$bank_size {*}$coef_size]

# Read the outline of make fit and the die area goal
set handle [open $::env(OUTLINE_FIT)]
set fit_text [read $handle]
close $handle
if {![regexp {CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)} $fit_text -> x0 y0 x1 y1]} {
    error "no CORE_AREA in $::env(OUTLINE_FIT)"
}
set fit_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
set handle [open $::env(OUTLINE_LIMITS)]
set limits_text [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s+max = (\d+)} $limits_text -> die_goal]} {
    error "no die_area_um2 goal in $::env(OUTLINE_LIMITS)"
}
lassign $::env(DIE_MARGIN) margin_x margin_y

# A height cut is taken off every core, which lets the must-fail target offer a core too low
set height_cut [expr {[info exists ::env(OUTLINE_HEIGHT_CUT)] ? $::env(OUTLINE_HEIGHT_CUT) : 0.0}]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc arrangement {attempt core} {
    upvar #0 bank_size bank_size coef_size coef_size
    if {$attempt eq "three_rows"} {
        return [three_row_arrangement $core $bank_size $coef_size]
    }
    macro_arrangement $core $bank_size $coef_size
}

# Lowest core height of an arrangement, from a lower bound up by rows, whose channels hold MIN_CHANNEL
proc least_height {attempt width height} {
    upvar #0 margin_x margin_x margin_y margin_y
    set height [snap_up $height 2.72]
    while 1 {
        set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
        set channels [lmap entry [port_clearances $core [arrangement $attempt $core]] { lindex $entry 1 }]
        if {[tcl::mathfunc::min {*}$channels] >= $::env(MIN_CHANNEL)} {
            return $height
        }
        set height [expr {$height + 2.72}]
    }
}

# Add up the macro rows, strips and channels, the lower bound of the core height
proc height_bound {attempt} {
    upvar #0 bank_size bank_size coef_size coef_size
    set tallest [expr {max([lindex $bank_size 1], [lindex $coef_size 1])}]
    set rows [expr {$attempt eq "three_rows" ? 2 * [lindex $bank_size 1] + $tallest : [lindex $bank_size 1] + $tallest}]
    set channels [expr {$attempt eq "three_rows" ? 2 : 1}]
    expr {$::env(STRIP_NORTH) + $rows + $channels * $::env(MIN_CHANNEL) + $::env(STRIP_SOUTH)}
}

set attempts {two_rows two_rows_2to1 three_rows}
if {[info exists ::env(OUTLINE_ATTEMPTS)]} {
    set attempts $::env(OUTLINE_ATTEMPTS)
}
set titles [dict create two_rows "Two rows, least outline (frozen)" \
                two_rows_2to1 "Two rows, 2:1 outline" three_rows "Three rows of three, least outline"]
file mkdir $::env(OUTLINE_DIR)
set figures {}

foreach attempt $attempts {
    puts "\nAttempt $attempt: [dict get $titles $attempt]"

    # Size the core
    switch $attempt {
        two_rows {
            lassign $fit_size width height
            puts [format "  core from the fit's outline: %.2f x %.2f um, least height of its rows by search %.2f um" \
                      $width $height [least_height $attempt $width [height_bound $attempt]]]
        }
        two_rows_2to1 {
            set width [lindex $fit_size 0]
            set height [snap_up [expr {$width / 2}] 2.72]
            puts [format "  core of the fit's width at half that height: %.2f x %.2f um" $width $height]
        }
        three_rows {
            lassign $bank_size bank_width
            lassign $coef_size coef_width
            set width [snap_up [expr {max(3 * $bank_width + 2 * $::env(MACRO_GAP), \
                                          $coef_width + 2 * ($bank_width + $::env(MACRO_GAP_SOUTH)))}] 0.46]
            set height [least_height $attempt $width [height_bound $attempt]]
            puts [format "  least core of the three rows: %.2f x %.2f um" $width $height]
        }
        default {
            error "unknown attempt $attempt"
        }
    }
    if {$height_cut > 0} {
        set height [expr {$height - $height_cut}]
        puts [format "  core cut by %.2f um to %.2f um" $height_cut $height]
    }

    # Make the floorplan
    set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
    set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    initialize_floorplan -die_area $die -core_area $core -site unithd

    # Place the macros by query: the coefficient RAM takes its slot, the banks the others in order
    set core_box [$block getCoreArea]
    set core [list [microns [$core_box xMin]] [microns [$core_box yMin]] [microns [$core_box xMax]] [microns [$core_box yMax]]]
    set next_bank 0
    foreach slot [arrangement $attempt $core] {
        lassign $slot name x y orientation
        if {$name eq "coef"} {
            set inst [lindex $coef 0]
        } else {
            set inst [lindex $banks $next_bank]
            incr next_bank
        }
        # Release the macro first: place_macro will not move a FIRM instance, and sees a placed one overlap itself
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "  macro %-40s %-8s %-3s at %9.3f %9.3f" [$inst getName] $name $orientation \
                  [microns [$box xMin]] [microns [$box yMin]]]
    }

    # Measure the placed instances
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend placed [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] \
                            [microns [$box getDX]] [microns [$box getDY]]]
    }
    set boxes [keepout_boxes $core $placed]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    lassign $core llx lly urx ury
    set core_width [expr {$urx - $llx}]
    set core_height [expr {$ury - $lly}]
    set core_area [expr {$core_width * $core_height}]
    set placeable [expr {$core_area - [union_area $boxes]}]
    set die_box [$block getDieArea]
    set die_area [expr {[microns [$die_box dx]] * [microns [$die_box dy]]}]
    set utilization [expr {100.0 * $cell_area / $placeable}]
    # Cells fit when they fill the placeable area to at most the placement density
    set fits [expr {$cell_area <= $::env(PLACE_DENSITY) * $placeable ? "yes" : "no"}]

    # Check the macros against the arrangement rules
    set clearances [port_clearances $core $placed]
    set channel [tcl::mathfunc::min {*}[lmap entry $clearances { lindex $entry 1 }]]
    set read_side [tcl::mathfunc::min {*}[lmap entry $clearances { lindex $entry 2 }]]
    set gaps [lsort -real [lsearch -all -inline -not -exact [lmap entry $clearances { lindex $entry 3 }] {}]]
    set strip [expr {min($::env(STRIP_NORTH), $::env(STRIP_SOUTH))}]
    foreach slot $placed entry $clearances {
        lassign $slot name x y orientation width height
        lassign $entry - write read east
        if {$orientation ni {R0 R180 MX MY}} {
            fail "$attempt: macro $name is turned to $orientation"
        }
        if {$x < $llx - 1e-3 || $y < $lly - 1e-3 || $x + $width > $urx + 1e-3 || $y + $height > $ury + 1e-3} {
            fail "$attempt: macro $name lies outside the core"
        }
        set step [expr {($y + $height - $::env(MACRO_TOP_OFFSET)) / $::env(GCELL_PITCH)}]
        if {abs($step - round($step)) * $::env(GCELL_PITCH) > 0.05} {
            fail [format "%s: macro %s has its top edge at %.3f um, off the %s um grid" $attempt $name \
                      [expr {$y + $height}] $::env(GCELL_PITCH)]
        }
        if {$write < $::env(MIN_CHANNEL) - 1e-3} {
            fail [format "%s: the write port of %s faces %.2f um, less than the %s um channel" $attempt $name $write $::env(MIN_CHANNEL)]
        }
        if {$read < $strip - 1e-3} {
            fail [format "%s: the read port of %s faces %.2f um, less than the %s um strip" $attempt $name $read $strip]
        }
        # Allow one site under the gap, which the site grid can take off
        if {$east ne {} && $east < $::env(MACRO_GAP) - 0.46} {
            fail [format "%s: the gap east of %s is %.2f um, less than %s um" $attempt $name $east $::env(MACRO_GAP)]
        }
    }
    puts [format "  core %.2f x %.2f um, aspect ratio %.2f:1, core area %.0f um2, placeable area %.0f um2" \
              $core_width $core_height [expr {$core_width / $core_height}] $core_area $placeable]
    puts [format "  die area %.0f um2 (goal at most %d um2), starting utilization %.1f%% (target %.0f%%), cells fit at density %s: %s" \
              $die_area $die_goal $utilization [expr {100 * $::env(TARGET_UTILIZATION)}] $::env(PLACE_DENSITY) $fits]
    puts [format "  write ports face at least %.2f um, read ports at least %.2f um, gaps %.2f to %.2f um" \
              $channel $read_side [lindex $gaps 0] [lindex $gaps end]]

    # Write the floorplan
    set def_file [file join $::env(OUTLINE_DIR) $attempt.def]
    write_def $def_file
    puts "  floorplan written to $def_file"
    lappend figures [list $attempt $core_width $core_height $core_area $placeable $utilization $die_area $fits $channel $read_side \
                         [lindex $gaps 0] [lindex $gaps end]]
}

puts "\nWidths assumed: strips $::env(STRIP_NORTH) um north and $::env(STRIP_SOUTH) um south, gaps $::env(MACRO_GAP) um\
      ($::env(MACRO_GAP_SOUTH) um in the coefficient RAM's row), channels at least $::env(MIN_CHANNEL) um,\
      halo $::env(MACRO_HALO) um, top edges $::env(MACRO_TOP_OFFSET) um above a multiple of $::env(GCELL_PITCH) um"
puts [format "Scanned cells %.0f um2, target %.0f%%, die area goal at most %d um2\n" \
          $cell_area [expr {100 * $::env(TARGET_UTILIZATION)}] $die_goal]
set header [format "%-14s %-18s %-7s %-10s %-10s %-6s %-10s %-8s %-5s %-8s %-9s %s" Attempt "Core (um)" Aspect "Core um2" \
                "Place um2" Util "Die um2" "Die goal" Fit Channel "Read side" Gaps]
puts $header
puts [string repeat - [string length $header]]
foreach row $figures {
    lassign $row attempt width height core_area placeable utilization die_area fits channel read_side gap_low gap_high
    puts [format "%-14s %-18s %-7s %-10.0f %-10.0f %-6s %-10.0f %-8s %-5s %-8.2f %-9.2f %.2f-%.2f" $attempt \
              [format "%.2f x %.2f" $width $height] [format "%.2f:1" [expr {$width / $height}]] $core_area $placeable \
              [format "%.1f%%" $utilization] $die_area [expr {$die_area <= $die_goal ? "met" : "missed"}] $fits \
              $channel $read_side $gap_low $gap_high]
}
if {$failures > 0} {
    puts "$failures arrangement rules broken"
    exit 1
}
puts "Every attempt keeps the arrangement rules"
