# Outline fit report

source [file join [file dirname [info script]] .. flow arrangement.tcl]

foreach lef $::env(FIT_LEFS) {
    read_lef $lef
}
if {[info exists ::env(FIT_DEF)]} {
    read_def $::env(FIT_DEF)
} else {
    read_verilog $::env(FIT_NETLIST)
    link_design $::env(FIT_TOP)
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set target $::env(TARGET_UTILIZATION)

# Count cells and area, with every flip-flop as its scan equivalent
proc scan_master {master} {
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} {
        return $master
    }
    set scan [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$scan eq "NULL"} {
        error "no scan equivalent for $name"
    }
    return $scan
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

set cells 0
set logic_cells 0
set flops 0
set scan_flops 0
set area 0.0
set scanned_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap|fakediode)} $name]} continue
    incr cells
    if {![regexp {__(buf|clkbuf|conb)_} $name]} {
        incr logic_cells
    }
    if {[regexp {__e?df} $name]} {
        incr flops
    }
    if {[regexp {__s(e?df)} $name]} {
        incr scan_flops
    }
    set area [expr {$area + [master_area $master]}]
    set scanned_area [expr {$scanned_area + [master_area [scan_master $master]]}]
}

puts "Cells"
puts [format "  cells %d, logic cells (buffers and ties aside) %d" $cells $logic_cells]
puts [format "  flip-flops %d plain, %d scan" $flops $scan_flops]
puts [format "  cell area %.0f um2, after scan replacement %.0f um2" $area $scanned_area]
puts [format "  macro area %.0f um2" $macro_area]

# Macro sizes by query
set bank_size {}
set coef_size {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
        switch -glob [$master getName] {
            sky130_sram_1kbyte_* { set bank_size $size }
            sky130_sram_2kbyte_* { set coef_size $size }
        }
    }
}

proc placeable_area {width height} {
    upvar bank_size bank_size coef_size coef_size
    set core [list 0.0 0.0 $width $height]
    set slots [macro_arrangement $core $bank_size $coef_size]
    expr {$width * $height - [union_area [keepout_boxes $core $slots]]}
}

# Least size of the arrangement
lassign $bank_size bank_width bank_height
lassign $coef_size coef_width coef_height
set gap $::env(MACRO_GAP)
set least_width [expr {max(5 * $bank_width + 4 * $gap, $coef_width + 3 * ($bank_width + $::env(MACRO_GAP_SOUTH)))}]
set least_height [expr {$::env(STRIP_NORTH) + $bank_height + $::env(MIN_CHANNEL) + $coef_height + $::env(STRIP_SOUTH) + 2 * $::env(GCELL_PITCH)}]

# Height at which the cells fill the target share of a given width
proc height_for {width cell_area} {
    upvar bank_size bank_size coef_size coef_size
    set low 100.0
    set high 20000.0
    for {set i 0} {$i < 60} {incr i} {
        set middle [expr {($low + $high) / 2}]
        if {$cell_area / [placeable_area $width $middle] > $::env(TARGET_UTILIZATION)} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $high
}

if {![info exists ::env(FIT_DEF)]} {
    # Outline for the scanned netlist
    set width $least_width
    set height [height_for $width $scanned_area]
    if {$height > $width / 2} {
        set low $least_width
        set high 20000.0
        for {set i 0} {$i < 60} {incr i} {
            set width [expr {($low + $high) / 2}]
            if {[height_for $width $scanned_area] > $width / 2} {
                set low $width
            } else {
                set high $width
            }
        }
        set width $high
        set height [height_for $width $scanned_area]
    }
    set height [expr {max($height, $least_height)}]
    set width [expr {ceil($width / 0.46) * 0.46}]
    set height [expr {ceil($height / 2.72) * 2.72}]
    set placeable [placeable_area $width $height]

    lassign $::env(DIE_MARGIN) margin_x margin_y
    set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
    set core [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
    set out [open $::env(FIT_OUTLINE) w]
    puts $out "export DIE_AREA = [lmap value $die {format %.2f $value}]"
    puts $out "export CORE_AREA = [lmap value $core {format %.2f $value}]"
    close $out
} else {
    set core_box [$block getCoreArea]
    set width [expr {[$core_box dx] / double($units)}]
    set height [expr {[$core_box dy] / double($units)}]
    set llx [expr {[$core_box xMin] / double($units)}]
    set lly [expr {[$core_box yMin] / double($units)}]
    set core [list $llx $lly [expr {$llx + $width}] [expr {$lly + $height}]]

    # Placeable area of the layout: core less macros with halos and hard blockages
    set halo $::env(MACRO_HALO)
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($units) - $halo}] [expr {[$box yMin] / double($units) - $halo}] \
                            [expr {[$box xMax] / double($units) + $halo}] [expr {[$box yMax] / double($units) + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend clipped [list [expr {max($x0, [lindex $core 0])}] [expr {max($y0, [lindex $core 1])}] \
                             [expr {min($x1, [lindex $core 2])}] [expr {min($y1, [lindex $core 3])}]]
    }
    set placeable [expr {$width * $height - [union_area $clipped]}]
}

puts "Outline"
puts [format "  core %.2f x %.2f um, aspect ratio %.2f:1" $width $height [expr {$width / $height}]]
puts [format "  core area %.0f um2, placeable area %.0f um2" [expr {$width * $height}] $placeable]
puts [format "  starting utilization %.1f%% (target %.0f%%)" [expr {100.0 * $scanned_area / $placeable}] [expr {100 * $target}]]
puts [format "  least size of the arrangement %.2f x %.2f um" $least_width $least_height]

# What a 2:1 outline at the target would need
set square_width [expr {max($least_width, 2 * $least_height)}]
set square_height [expr {$square_width / 2}]
set needed [expr {$target * [placeable_area $square_width $square_height]}]
puts "Outline of 2:1"
puts [format "  core %.2f x %.2f um needs %.0f um2 of scanned cells at %.0f%%, %.2f times the netlist's" \
          $square_width $square_height $needed [expr {100 * $target}] [expr {$needed / $scanned_area}]]
