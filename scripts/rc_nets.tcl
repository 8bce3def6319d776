# Net capacitance and slew, extracted or estimated

foreach lef [expr {[info exists ::env(RC_LEFS)] ? $::env(RC_LEFS) : {}}] {
    read_lef $lef
}
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(RC_DEF)] && $::env(RC_DEF) ne ""} {
    set layout $::env(RC_DEF)
    read_def $layout
} else {
    set layout $::env(RC_DB)
    read_db $layout
}

# Extract with the corner's rules and the sign-off cut resistances, or estimate with the layer values given
if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""} {
    foreach {layer ohms} $::env(RC_CUT_RES) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(RC_SPEF)
    read_spef $::env(RC_SPEF)
    set wires "extracted with [file tail $::env(RC_RULES)]"
} else {
    source $::env(RC_LAYER_FILE)
    estimate_parasitics -$::env(RC_ESTIMATE)
    set wires "estimated by $::env(RC_ESTIMATE) with [file tail $::env(RC_LAYER_FILE)]"
}
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
puts "Wires of [file tail $layout] $wires"

# Worst slew over the pins of a net
proc net_slew {net} {
    set worst 0.0
    set where ""
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

# Half perimeter of the pins of a net, in um
proc net_hpwl {net} {
    set xs {}
    set ys {}
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    return [expr {double($span) / [[ord::get_db_block] getDefUnits]}]
}

# Total wire capacitance of the signal nets
set scene [sta::cmd_scene]
set total 0.0
set count 0
foreach net [get_nets *] {
    set total [expr {$total + [$net wire_capacitance $scene max]}]
    incr count
}
puts [format "Wire capacitance of %d nets: %.2f pF" $count [expr {$total * 1e12}]]

# List the pins over their slew limit
with_output_to_variable text {
    report_check_types -max_slew -violators
}
set over {}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend over $pin $limit $slew
    }
}
set out [open $::env(RC_PINS) w]
puts $out "pin\tnet\tlimit_ns\tslew_ns"
set worst 0.0
foreach {pin limit slew} $over {
    puts $out "$pin\t[get_full_name [get_nets -of_objects [get_pins $pin]]]\t$limit\t$slew"
    set worst [expr {max($worst, $slew)}]
}
close $out
puts [format "%d pins over their slew limit, worst %.3f ns, listed in %s" [expr {[llength $over] / 3}] $worst $::env(RC_PINS)]

# Report the nets asked for, or else the nets of the pins over the limit
if {[info exists ::env(RC_OUT)] && $::env(RC_OUT) ne ""} {
    if {[info exists ::env(RC_NETS)] && $::env(RC_NETS) ne ""} {
        set in [open $::env(RC_NETS)]
        set names [split [string trim [read $in]] "\n"]
        close $in
    } else {
        set names [lsort -unique [lmap {pin limit slew} $over { get_full_name [get_nets -of_objects [get_pins $pin]] }]]
    }
    set out [open $::env(RC_OUT) w]
    puts $out "net\twire_ff\tpin_ff\tslew_ns\thpwl_um\tworst_pin"
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts $out "$name\t\t\t\tmissing"
            continue
        }
        lassign [net_slew $net] slew pin
        puts $out [format "%s\t%.3f\t%.3f\t%.4f\t%.1f\t%s" $name [expr {[$net wire_capacitance $scene max] * 1e15}] \
                       [expr {[$net pin_capacitance $scene max] * 1e15}] $slew [net_hpwl $net] $pin]
    }
    close $out
    puts "[llength $names] nets reported in $::env(RC_OUT)"

    # Write the global route's length and vias of every net by layer
    if {[info exists ::env(RC_GRT_LENGTHS)] && $::env(RC_GRT_LENGTHS) ne ""} {
        report_wire_length -net * -global_route -verbose -file $::env(RC_GRT_LENGTHS)
    }
}
