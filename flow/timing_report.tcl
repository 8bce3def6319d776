# Placed timing report

package require json

foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary at the corner of the libraries read
puts "Timing of $::env(REPORT_DEF) with $::env(REPORT_SDC), placement parasitics"
puts [format "Setup: worst slack %.3f ns, total negative slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
          [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "Hold before the clock tree: worst slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "Setup: $failing endpoints below zero slack"

# Worst paths, one per endpoint, with their logic depth and the wire between their cells
with_output_to_variable text {
    report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -format json
}
set rows {}
foreach check [dict get [json::json2dict $text] checks] {
    set arrival 0.0
    set depth 0
    set wire 0.0
    set previous {}
    foreach point [dict get $check source_path] {
        set arrival [dict get $point arrival]
        set location [list [dict get $point x] [dict get $point y]]
        if {[dict exists $point capacitance]} {
            if {[dict get $point instance] ne ""} {
                incr depth
            }
        } elseif {[llength $previous]} {
            lassign $previous x0 y0
            lassign $location x1 y1
            set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) * 1e6}]
        }
        set previous $location
    }

    # The launching register's clock-to-output arc is no logic level
    set start [dict get $check startpoint]
    if {[string first / $start] >= 0} {
        incr depth -1
    }
    lappend rows [list [expr {[dict get $check slack] * 1e9}] $depth $wire $start [dict get $check endpoint] \
                      [dict get $check path_group]]
}
puts [format "%8s %5s %8s  %-11s %-48s %s" slack depth wire_um group startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$::env(REPORT_PATHS) - 1}]] {
    lassign $row slack depth wire start end group
    puts [format "%8.3f %5d %8.0f  %-11s %-48s %s" $slack $depth $wire $group $start $end]
}
