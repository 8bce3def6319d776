# Compact outline fit report

source [file join [file dirname [info script]] .. flow compact arrangement.tcl]

foreach lef $::env(FIT_LEFS) {
    read_lef $lef
}
read_verilog $::env(FIT_NETLIST)
link_design $::env(FIT_TOP)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Count cell area, with every flip-flop as its scan equivalent
puts "Checking the compact outline of $::env(FIT_NETLIST)"
set cells 0
set flops 0
set area 0.0
set scanned_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_master $master
        continue
    }
    set name [$master getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap)} $name]} continue
    incr cells
    set scan $master
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} {
        incr flops
        set scan [$db findMaster sky130_fd_sc_hd__s$base]
        if {$scan eq "NULL"} {
            error "no scan equivalent for $name"
        }
    }
    set area [expr {$area + [master_area $master]}]
    set scanned_area [expr {$scanned_area + [master_area $scan]}]
}
if {[llength $macros] != 5 || [llength [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]] != 1} {
    error "expected five macros of one master, found [llength $macros]"
}
set width [microns [$macro_master getWidth]]
set height [microns [$macro_master getHeight]]
puts "Cells"
puts [format "  %d cells, %d flip-flops, %.0f um2, after scan replacement %.0f um2" $cells $flops $area $scanned_area]
puts [format "  five macros %s of %.2f x %.2f um, %.0f um2" [$macro_master getName] $width $height \
          [expr {5 * $width * $height}]]

# Core width: three macros and two gaps of whole sites
set site 0.46
set gap_sites [expr {int(ceil($::env(MACRO_GAP) / $site))}]
set core_width [expr {(3 * round($width / $site) + 2 * $gap_sites) * $site}]

# Core height: the least number of rows whose channel, between the snapped rows, is MIN_CHANNEL or more
lassign $::env(DIE_MARGIN) margin_x margin_y
set row 2.72
set rows [expr {int(ceil((2 * $height + $::env(STRIP_NORTH) + $::env(STRIP_SOUTH) + $::env(MIN_CHANNEL)) / $row))}]
while 1 {
    set core_height [expr {$rows * $row}]
    set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    set slots [compact_arrangement $core [list $width $height]]
    lassign [compact_channel $slots] south_top north_bottom open_slot
    if {$north_bottom - $south_top >= $::env(MIN_CHANNEL) - 1e-6} break
    incr rows
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
set channel [expr {$north_bottom - $south_top}]

puts "Outline"
puts [format "  core width 3 x %.2f + 2 x %.2f (gap of %d sites) = %.2f um" $width [expr {$gap_sites * $site}] \
          $gap_sites $core_width]
puts [format "  core height %d rows = %.2f um: strips %.2f and %.2f, macros 2 x %.2f, channel %.2f um (at least %.1f)" \
          $rows $core_height [expr {$margin_y + $core_height - $north_bottom - $height}] \
          [expr {$south_top - $height - $margin_y}] $height $channel $::env(MIN_CHANNEL)]
puts [format "  die %.2f x %.2f um, %.0f um2 (at most %s), aspect ratio %.2f:1, core %.2f:1" $die_width $die_height \
          $die_area $::env(DIE_AREA_LIMIT) [expr {$die_width / $die_height}] [expr {$core_width / $core_height}]]
puts [format "  channel at the area limit: %.1f um" [expr {$::env(DIE_AREA_LIMIT) / $die_width - 2 * $margin_y - \
          ($core_height - $channel)}]]
lassign $open_slot x0 y0 x1 y1
puts [format "  open south slot %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

# Starting utilization: scanned cells over the core less the macros and their halos
set keepouts [keepout_boxes $core $slots]
set placeable [expr {$core_width * $core_height - [union_area $keepouts]}]
puts [format "  placeable area %.0f um2 = core %.0f less keep-outs %.0f" $placeable \
          [expr {$core_width * $core_height}] [union_area $keepouts]]
puts [format "  starting utilization %.1f%% (%.0f um2 of scanned cells)" [expr {100 * $scanned_area / $placeable}] \
          $scanned_area]
set halo $::env(MACRO_HALO)
set central [expr {$core_width * ($channel - 2 * $halo) + ($x1 - $x0 - 2 * $halo) * ($y1 - $y0)}]
puts [format "  over the channel and the open slot alone, %.0f um2 less halos: %.1f%%" $central \
          [expr {100 * $scanned_area / $central}]]
foreach slot $slots {
    puts [format "  slot %-5s at %8.2f %8.2f %s" {*}[lrange $slot 0 3]]
}

# Loop wire of each pair: from dout1 bit i, around a free side of the macro, to din0 bit i,
# pin to pin along the macro edges; the worst bit counts
proc pin_x {master name} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    error "no pin $name on [$master getName]"
}
proc loop_wire {master orientation sides} {
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set worst 0.0
    for {set i 0} {$i < 32} {incr i} {
        set out [pin_x $master "dout1\[$i\]"]
        set in [pin_x $master "din0\[$i\]"]
        if {$orientation in {MY R180}} {
            set out [expr {$width - $out}]
            set in [expr {$width - $in}]
        }
        set best 1e30
        if {"west" in $sides} {
            set best [expr {min($best, $out + $in + $height)}]
        }
        if {"east" in $sides} {
            set best [expr {min($best, 2 * $width - $out - $in + $height)}]
        }
        set worst [expr {max($worst, $best)}]
    }
    return $worst
}
puts "Loop wires (worst bit, dout1 around the macro to din0)"
foreach sides {{west east} west east} {
    puts [format "  R0 with %-9s free: %.0f um" [join $sides +] [loop_wire $macro_master R0 $sides]]
}
foreach slot $slots {
    lassign $slot name x y orientation
    if {$name eq "coef"} continue
    set sides {}
    if {$x > $margin_x + 1.0} {
        lappend sides west
    }
    if {$x + $width < $margin_x + $core_width - 1.0} {
        lappend sides east
    }
    set choices [expr {$name in $::env(NORTH_ROW) ? {R0 MY} : {MX R180}}]
    set lengths [lmap choice $choices {format %.0f [loop_wire $macro_master $choice $sides]}]
    puts [format "  %s, %s free: %s %s um, %s %s um; placed %s, %.0f um" $name [join $sides +] \
              [lindex $choices 0] [lindex $lengths 0] [lindex $choices 1] [lindex $lengths 1] \
              $orientation [loop_wire $macro_master $orientation $sides]]
}

# Outline for the flow
if {[info exists ::env(FIT_OUTLINE)]} {
    set out [open $::env(FIT_OUTLINE) w]
    puts $out "export DIE_AREA = [lmap value [list 0 0 $die_width $die_height] {format %.2f $value}]"
    puts $out "export CORE_AREA = [lmap value $core {format %.2f $value}]"
    close $out
}
if {$die_area > $::env(DIE_AREA_LIMIT)} {
    puts "FAIL: die area [format %.0f $die_area] um2 exceeds $::env(DIE_AREA_LIMIT)"
    exit 1
}
