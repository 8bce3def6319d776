# Macro arrangement

# Returns {slot x y orientation width height} for every macro slot of a core box, in um.
# The north row holds five banks in R0, flush with the west edge and below the north strip.
# The south row holds the coefficient RAM at the west end and three banks, all in MX,
# above the south strip, with wider gaps: the coefficient RAM's read port and each bank's
# write address leave the row through them. Each top edge sits MACRO_TOP_OFFSET above a
# global-route cell boundary, which kept the SRAM pins routable.
proc macro_arrangement {core bank_size coef_size} {
    lassign $core llx lly urx ury
    lassign $bank_size bank_width bank_height
    lassign $coef_size coef_width coef_height
    set gap $::env(MACRO_GAP)
    set south_gap $::env(MACRO_GAP_SOUTH)
    set pitch $::env(GCELL_PITCH)
    set offset $::env(MACRO_TOP_OFFSET)
    set slots {}

    # North row
    set top [expr {floor(($ury - $::env(STRIP_NORTH) - $offset) / $pitch) * $pitch + $offset}]
    set y [expr {$top - $bank_height}]
    for {set i 0} {$i < 5} {incr i} {
        set x [expr {$llx + $i * ($bank_width + $gap)}]
        lappend slots [list north_$i [snap_site $x] [snap_grid $y] R0 $bank_width $bank_height]
    }

    # South row
    set x $llx
    foreach {slot width height} [list coef $coef_width $coef_height south_0 $bank_width $bank_height \
                                     south_1 $bank_width $bank_height south_2 $bank_width $bank_height] {
        set top [expr {ceil(($lly + $::env(STRIP_SOUTH) + $height - $offset) / $pitch) * $pitch + $offset}]
        lappend slots [list $slot [snap_site $x] [snap_grid [expr {$top - $height}]] MX $width $height]
        set x [expr {$x + $width + $south_gap}]
    }
    return $slots
}

proc snap_site {value} {
    expr {round($value / 0.46) * 0.46}
}

proc snap_grid {value} {
    expr {round($value / 0.005) * 0.005}
}

# Area covered by a list of {llx lly urx ury} boxes, each counted once.
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box llx lly urx ury
            if {$llx <= $x0 && $urx >= $x1} {
                lappend spans [list $lly $ury]
            }
        }
        set covered 0.0
        set reach -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $reach} continue
            set covered [expr {$covered + $y1 - max($y0, $reach)}]
            set reach $y1
        }
        set area [expr {$area + $covered * ($x1 - $x0)}]
    }
    return $area
}

# Keep-out boxes of the macros, halo included, clipped to the core.
proc keepout_boxes {core slots} {
    lassign $core llx lly urx ury
    set halo $::env(MACRO_HALO)
    set boxes {}
    foreach slot $slots {
        lassign $slot name x y orientation width height
        lappend boxes [list [expr {max($llx, $x - $halo)}] [expr {max($lly, $y - $halo)}] \
                           [expr {min($urx, $x + $width + $halo)}] [expr {min($ury, $y + $height + $halo)}]]
    }
    return $boxes
}
