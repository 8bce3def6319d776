# Outline attempts: macro arrangements

source [file join [file dirname [info script]] .. flow arrangement.tcl]

# Returns {slot x y orientation width height} for three rows of three macros, none turned: banks 0
# to 2 in R0 under the north strip, the coefficient RAM and banks 3 and 4 in MX in the middle, and
# banks 5 to 7 in MX over the south strip, so that every write port faces one of the two channels.
# The middle row takes the coefficient RAM's 90 um gaps and keeps its top edges in line, halfway
# between the other rows.
proc three_row_arrangement {core bank_size coef_size} {
    lassign $core llx lly urx ury
    lassign $bank_size bank_width bank_height
    lassign $coef_size coef_width coef_height
    set pitch $::env(GCELL_PITCH)
    set offset $::env(MACRO_TOP_OFFSET)
    set slots {}

    # North row under the north strip
    set north_top [expr {floor(($ury - $::env(STRIP_NORTH) - $offset) / $pitch) * $pitch + $offset}]
    for {set i 0} {$i < 3} {incr i} {
        set x [expr {$llx + $i * ($bank_width + $::env(MACRO_GAP))}]
        lappend slots [list north_$i [snap_site $x] [snap_grid [expr {$north_top - $bank_height}]] R0 $bank_width $bank_height]
    }

    # Middle row, top edges on one grid line halfway between the rows
    set south_top [expr {ceil(($lly + $::env(STRIP_SOUTH) + $bank_height - $offset) / $pitch) * $pitch + $offset}]
    set tallest [expr {max($coef_height, $bank_height)}]
    set middle [expr {($north_top - $bank_height + $south_top + $tallest) / 2}]
    set middle_top [expr {floor(($middle - $offset) / $pitch) * $pitch + $offset}]
    set x $llx
    foreach {slot width height} [list coef $coef_width $coef_height middle_0 $bank_width $bank_height \
                                     middle_1 $bank_width $bank_height] {
        lappend slots [list $slot [snap_site $x] [snap_grid [expr {$middle_top - $height}]] MX $width $height]
        set x [expr {$x + $width + $::env(MACRO_GAP_SOUTH)}]
    }

    # South row over the south strip
    for {set i 0} {$i < 3} {incr i} {
        set x [expr {$llx + $i * ($bank_width + $::env(MACRO_GAP))}]
        lappend slots [list south_$i [snap_site $x] [snap_grid [expr {$south_top - $bank_height}]] MX $bank_width $bank_height]
    }
    return $slots
}

# Free distance from each macro's port 0 edge (write) and port 1 edge (read) to the next macro or
# the core edge, and from its east edge to the next macro in its row. Returns
# {slot write read east} for every slot; east is empty for the last macro of a row.
proc port_clearances {core slots} {
    lassign $core llx lly urx ury
    set result {}
    foreach slot $slots {
        lassign $slot name x y orientation width height
        set x1 [expr {$x + $width}]
        set y1 [expr {$y + $height}]
        set below [expr {$y - $lly}]
        set above [expr {$ury - $y1}]
        set east {}
        foreach other $slots {
            lassign $other other_name ox oy orientation_other ow oh
            if {$other_name eq $name} continue
            set ox1 [expr {$ox + $ow}]
            set oy1 [expr {$oy + $oh}]
            if {$ox < $x1 && $ox1 > $x} {
                if {$oy1 <= $y} {
                    set below [expr {min($below, $y - $oy1)}]
                } elseif {$oy >= $y1} {
                    set above [expr {min($above, $oy - $y1)}]
                }
            }
            if {$oy < $y1 && $oy1 > $y && $ox >= $x1} {
                set distance [expr {$ox - $x1}]
                if {$east eq {} || $distance < $east} {
                    set east $distance
                }
            }
        }
        if {$orientation in {R0 MY}} {
            lappend result [list $name $below $above $east]
        } else {
            lappend result [list $name $above $below $east]
        }
    }
    return $result
}
