# Spare cell clusters

# The flow sources this file inside a procedure, so what the procedures below share is global
global block units site_width taken open covers gain samples limit
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::units)}
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Regions: runs of abutting rows with the same span, which the macros and their halos cut
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $row]
}
set regions {}
dict for {span entries} $spans {
    lassign $span x0 x1
    set run {}
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry y0 y1 row
        if {[llength $run] > 0 && $y0 != [lindex $run end 1]} {
            lappend regions [list $x0 [lindex $run 0 0] $x1 [lindex $run end 1] [lmap item $run { lindex $item 2 }]]
            set run {}
        }
        lappend run [list $y0 $y1 $row]
    }
    lappend regions [list $x0 [lindex $run 0 0] $x1 [lindex $run end 1] [lmap item $run { lindex $item 2 }]]
}
set regions [lsort -integer -index 1 [lsort -integer -index 0 $regions]]
utl::info FLW 951 "Spare clusters: [llength $regions] standard-cell regions found from [llength [$block getRows]] rows."

# Sample every region on a grid of at most 20 x 10.88 um, so that every site lies within 16 um
# of a sample, and let a cluster cover the samples within its reach less that
set step_x 20.0
set step_y 10.88
set allowance 16.0
set samples {}
set index 0
foreach region $regions {
    lassign $region x0 y0 x1 y1 rows
    set width [expr {[um $x1] - [um $x0]}]
    set height [expr {[um $y1] - [um $y0]}]
    set count_x [expr {int(ceil($width / $step_x))}]
    set count_y [expr {int(ceil($height / $step_y))}]
    for {set i 0} {$i < $count_x} {incr i} {
        for {set j 0} {$j < $count_y} {incr j} {
            lappend samples [list [expr {[um $x0] + ($i + 0.5) * $width / $count_x}] \
                                 [expr {[um $y0] + ($j + 0.5) * $height / $count_y}] $index]
        }
    }
    incr index
}
utl::info FLW 952 "Spare clusters: [llength $samples] sample points."

# Clusters along the middle of every region that spans the core, the channel and both access
# strips, evenly spaced so that each covers its share of the region to its corners
set reach $::env(SPARE_REACH)
set limit [expr {$reach - $allowance}]
set core [$block getCoreArea]
set centres {}
set index 0
foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x0 == [$core xMin] && $x1 == [$core xMax]} {
        set width [expr {[um $x1] - [um $x0]}]
        set height [expr {[um $y1] - [um $y0]}]
        set count [expr {int(ceil($width / (2 * $limit - $height)))}]
        for {set i 0} {$i < $count} {incr i} {
            lappend centres [list [expr {[um $x0] + ($i + 0.5) * $width / $count}] [expr {([um $y0] + [um $y1]) / 2}] \
                                 $index band]
        }
    }
    incr index
}

# Then the samples still open, in the gaps and the free corner, each time with the cluster that
# covers the most of them
set candidates [dict create]
set covers [dict create]
for {set c 0} {$c < [llength $samples]} {incr c} {
    lassign [lindex $samples $c] cx cy
    set list {}
    for {set s 0} {$s < [llength $samples]} {incr s} {
        lassign [lindex $samples $s] x y
        if {abs($x - $cx) + abs($y - $cy) <= $limit} {
            lappend list $s
            dict lappend covers $s $c
        }
    }
    dict set candidates $c $list
}
set open [dict create]
for {set s 0} {$s < [llength $samples]} {incr s} {
    dict set open $s 1
}
set gain [dict create]
dict for {c list} $candidates {
    dict set gain $c [llength $list]
}
proc close_samples {list} {
    foreach s $list {
        if {![dict exists $::open $s]} continue
        dict unset ::open $s
        foreach c [dict get $::covers $s] {
            dict incr ::gain $c -1
        }
    }
}
proc covered_by {centre} {
    lassign $centre cx cy
    set list {}
    for {set s 0} {$s < [llength $::samples]} {incr s} {
        lassign [lindex $::samples $s] x y
        if {abs($x - $cx) + abs($y - $cy) <= $::limit} {
            lappend list $s
        }
    }
    return $list
}
foreach centre $centres {
    close_samples [covered_by $centre]
}
while {[dict size $open] > 0} {
    set best -1
    set most 0
    dict for {c count} $gain {
        if {$count > $most} {
            set most $count
            set best $c
        }
    }
    lappend centres [list {*}[lrange [lindex $samples $best] 0 2] cover]
    close_samples [dict get $candidates $best]
}

# Drop each cluster, the last found first, whose samples the others all cover
set count [dict create]
foreach centre $centres {
    foreach s [covered_by $centre] {
        dict incr count $s
    }
}
set kept {}
foreach centre [lreverse $centres] {
    set needed 0
    foreach s [covered_by $centre] {
        if {[dict get $count $s] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept $centre
    } else {
        foreach s [covered_by $centre] {
            dict incr count $s -1
        }
    }
}
utl::info FLW 959 "Spare clusters: [expr {[llength $centres] - [llength $kept]}] clusters found redundant and dropped."
set centres [lreverse $kept]
utl::info FLW 956 "Spare clusters: [llength $centres] clusters, reach $reach um."

# Occupied stretches of each row: taps, and each placed spare with a site of room on both sides
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Place one cell of a cluster at the free sites nearest the centre, in the centre's region
proc place_spare {inst region cx cy} {
    lassign $region x0 y0 x1 y1 rows
    set width [[$inst getMaster] getWidth]
    set room $::site_width
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set origin [$box xMin]
        set y [$box yMin]
        set busy [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
        set dy [expr {abs(([um $y] + [um [$box yMax]]) / 2.0 - $cy)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set start [expr {$origin + int(round(($cx * $::units - $width / 2.0 - $origin) / $::site_width)) * $::site_width}]
        set found ""
        for {set offset 0} {$offset < 400 && $found eq ""} {incr offset} {
            foreach x [list [expr {$start + $offset * $::site_width}] [expr {$start - $offset * $::site_width}]] {
                if {$x - $room < $origin || $x + $width + $room > $x1} continue
                set free 1
                foreach stretch $busy {
                    lassign $stretch b0 b1
                    if {$x - $room < $b1 && $x + $width + $room > $b0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $x
                    break
                }
            }
        }
        if {$found eq ""} continue
        set distance [expr {$dy + abs([um $found] + [um $width] / 2.0 - $cx)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $found $y [$row getOrient]]
        }
    }
    if {$best eq ""} {
        utl::error FLW 957 "no free site for [$inst getName] near [format {%.1f %.1f} $cx $cy]"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
}

# Build each cluster around its centre: the tie cell first, then the spares, every input on the
# tie cell's low output and every output open
set report [open $::env(REPORTS_DIR)/spare_clusters.txt w]
set spare_area 0.0
set cluster 0
foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
    lassign $centre cx cy region_index reason
    set region [lindex $regions $region_index]
    set prefix [format spare_%02d $cluster]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_conb_0]
    place_spare $tie $region $cx $cy
    set low [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set cells [list $tie]
    foreach {master count} $::env(SPARE_CELLS) {
        regexp {^(.*)_\d+$} $master -> kind
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${prefix}_${kind}_$k]
            place_spare $inst $region $cx $cy
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
            lappend cells $inst
        }
    }
    $low setDoNotTouch 1
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set spare_area [expr {$spare_area + $area}]
    puts $report [format "%s %.2f %.2f %s %d cells %.1f um2" $prefix $cx $cy $reason [llength $cells] $area]
    incr cluster
}
close $report
utl::info FLW 958 [format "Spare clusters: %d placed, %.0f um2 of spare cells." $cluster $spare_area]
