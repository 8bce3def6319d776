# Ring output registers beside a spare cluster

# Move the ring output registers, once globally placed, to the spare cluster nearest their pins.
# The spare check wants this ECO group within SPARE_ANCHOR_REACH of a cluster, and global
# placement left it 110.8 um away. A fence before global placement held the registers there
# too, but it made the placer's result 11 to 29% longer in wire, so only these nine move.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the middle of the ring output pins on the north edge
set pin_x {}
foreach bterm [$block getBTerms] {
    if {[string match ring_out_* [$bterm getName]]} {
        set box [$bterm getBBox]
        if {[$box yMin] < [$core yMax]} {
            error "ring output pin [$bterm getName] is not on the north edge"
        }
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $pin_x] == 0} {
    error "no ring_out_* pin found"
}
set x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]

# Find the nearest cluster by the mean of its cells' origins
set sums [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
        lassign [$inst getOrigin] origin_x origin_y
        if {![dict exists $sums $cluster]} {
            dict set sums $cluster {0 0 0}
        }
        lassign [dict get $sums $cluster] total_x total_y cells
        dict set sums $cluster [list [expr {$total_x + $origin_x}] [expr {$total_y + $origin_y}] [expr {$cells + 1}]]
    }
}
set nearest ""
dict for {cluster entry} $sums {
    lassign $entry total_x total_y cells
    set cluster_x [expr {$total_x / $cells}]
    set cluster_y [expr {$total_y / $cells}]
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - [$core yMax])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $cluster $cluster_x $cluster_y]
    }
}
lassign $nearest distance cluster cluster_x cluster_y

# Line the registers up from the cluster toward the pins, one step apart
set step [expr {round($::env(RING_OUTPUT_STEP) * $units) * ($x >= $cluster_x ? 1 : -1)}]
set next [expr {$cluster_x + 2 * $step}]
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_ring_node\.ring_out_(data|start)\M} [$inst getName]]} {
        $inst setLocation $next $cluster_y
        set next [expr {$next + $step}]
        incr count
    }
}
puts [format "Ring output registers: %d moved beside %s at %.2f %.2f um" $count $cluster \
    [expr {double($cluster_x) / $units}] [expr {double($cluster_y) / $units}]]
if {$count != $::env(RING_OUTPUT_REGISTERS)} {
    error "moved $count ring output registers, not $::env(RING_OUTPUT_REGISTERS)"
}
