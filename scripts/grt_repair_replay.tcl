# Slews of listed nets through the repairs of the global route stage

define_corners slow fast
foreach lib $::env(RC_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(RC_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)
set platform_file $::env(PLATFORM_DIR)/setRC.tcl
set layer_file [expr {[info exists ::env(RC_LAYER_FILE)] && $::env(RC_LAYER_FILE) ne "" ? $::env(RC_LAYER_FILE) : $platform_file}]
source $layer_file
puts "Layer values of $layer_file"
source $::env(RC_ROUTE_SETTINGS)

set in [open $::env(RC_NETS)]
set names [split [string trim [read $in]] "\n"]
close $in

# Estimate from the global routes, then count the listed nets' pins over the limit and their length
proc report_stage {stage} {
    global names
    estimate_parasitics -global_routing
    set over 0
    set worst 0.0
    set length 0.0
    set found {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            continue
        }
        lappend found $name
        foreach pin [get_pins -of_objects $net] {
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $::env(RC_SLEW_LIMIT)} {
                incr over
            }
        }
    }
    set file $::env(RC_REPLAY_DIR)/replay_$stage.csv
    report_wire_length -net $found -global_route -file $file
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[lindex $line 0] eq "grt:"} {
            set length [expr {$length + [lindex $line 2]}]
        }
    }
    close $in
    puts [format "Stage %-22s %2d of %d listed nets routed %7.0f um, %2d of their pins over %.2f ns (worst %.3f ns), %d pins in all" \
              $stage [llength $found] [llength $names] $length $over $::env(RC_SLEW_LIMIT) $worst [sta::max_slew_violation_count]]
}

# Route as the stage does, then repair as it does, routing the changed nets again after each repair
pin_access
global_route -congestion_iterations 30
report_stage first_route

repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_stage after_repair_design

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_stage after_repair_timing

# Count with the platform's values where the repairs used others, or else repair slew once more,
# which the stage does not
if {$layer_file ne $platform_file} {
    source $platform_file
    report_stage platform_values
} else {
    repair_design -slew_margin $::env(SLEW_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    report_stage second_repair_design
}
