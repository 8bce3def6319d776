# Compact macro arrangement

source [file join [file dirname [info script]] .. arrangement.tcl]

# Returns {slot x y orientation width height} for the five macro slots of a core box, in um.
# The north row holds pairs 0, 1 and 2 from the west edge to the east edge, below the north strip.
# The south row holds the coefficient RAM at the west end and pair 3 at the east end, above the
# south strip, with the open slot between them. Gaps are whole sites, so both north gaps come out
# equal, and each top edge sits MACRO_TOP_OFFSET above a global-route cell boundary.
proc compact_arrangement {core size} {
    lassign $core llx lly urx ury
    lassign $size width height
    set site 0.46
    set gap [expr {ceil($::env(MACRO_GAP) / $site) * $site}]
    set pitch $::env(GCELL_PITCH)
    set offset $::env(MACRO_TOP_OFFSET)
    set orientations $::env(MACRO_ORIENTATIONS)

    # North row
    set top [expr {floor(($ury - $::env(STRIP_NORTH) - $offset) / $pitch) * $pitch + $offset}]
    set y [snap_grid [expr {$top - $height}]]
    set slots {}
    set x $llx
    foreach slot $::env(NORTH_ROW) {
        lappend slots [list $slot [snap_site $x] $y [dict get $orientations $slot] $width $height]
        set x [expr {$x + $width + $gap}]
    }

    # South row, flush with both core edges
    set top [expr {ceil(($lly + $::env(STRIP_SOUTH) + $height - $offset) / $pitch) * $pitch + $offset}]
    set y [snap_grid [expr {$top - $height}]]
    lassign $::env(SOUTH_ROW) west east
    lappend slots [list $west [snap_site $llx] $y [dict get $orientations $west] $width $height]
    lappend slots [list $east [snap_site [expr {$urx - $width}]] $y [dict get $orientations $east] $width $height]
    return $slots
}

# Channel between the rows and the open south slot, as {llx lly urx ury} boxes in um
proc compact_channel {slots} {
    set north_bottom 1e30
    set south_top 0
    set south_boxes {}
    foreach slot $slots {
        lassign $slot name x y orientation width height
        if {$name in $::env(NORTH_ROW)} {
            set north_bottom [expr {min($north_bottom, $y)}]
        } else {
            set south_top [expr {max($south_top, $y + $height)}]
            lappend south_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        }
    }
    lassign [lsort -real -index 0 $south_boxes] west east
    list $south_top $north_bottom [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}
