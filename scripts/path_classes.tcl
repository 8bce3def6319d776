# Worst path of each class

foreach lef $::env(CLASS_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLASS_LIBS) {
    read_liberty $lib
}
read_def $::env(CLASS_DEF)

# Read the routed layout's parasitics before the constraints, so the port delays count from the
# tree's mean arrival
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CLASS_SDC)
    set_propagated_clock [all_clocks]
    set source "sign-off parasitics, propagated clocks"
} else {
    read_sdc $::env(CLASS_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set source "placement parasitics, ideal clocks"
}
puts "Worst setup path of each class in $::env(CLASS_DEF) with $::env(CLASS_SDC), $source"

# Pins whose full names match a glob, brackets taken as they stand
proc pins_like {pattern glob} {
    set found {}
    foreach pin [get_pins -quiet $pattern] {
        if {[string match $glob [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# Bank RAM pins apart from the write data, which ends the bank loop. The compact derivative has
# pair units instead, each timed on its own.
set unit [expr {[llength [pins_like */din0* {gen_pair*u_macro/din0*}]] ? "pair" : "bank"}]
set bank_din [pins_like */din0* "gen_${unit}*u_macro/din0*"]
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells *u_macro]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input" && ![string match {*/clk*} $name]
            && ![string match "gen_${unit}*/din0*" $name]} {
        lappend macro_inputs $pin
    }
}

if {$unit eq "bank"} {
    set classes [list \
        "bank loop, into din0" [list -to $bank_din] \
        "bank loop, into recent_value" [list -to [pins_like */D {gen_bank*u_bank.recent_value*}]] \
        "bank loop, into completion_sum" [list -to [pins_like */D {gen_bank*u_bank.completion_sum*}]] \
        "SRAM reads, bank dout1" [list -from [pins_like */dout1* {gen_bank*u_macro/dout1*}]]]
} else {
    set classes {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lappend classes "pair $pair loop, into din0" [list -to [pins_like */din0* "gen_pair*${pair}*.u_pair.u_ram.u_macro/din0*"]] \
            "pair $pair reads, dout1" [list -from [pins_like */dout1* "gen_pair*${pair}*.u_pair.u_ram.u_macro/dout1*"]]
    }
    lappend classes "pair loop, into recent_value" [list -to [pins_like */D {gen_pair*u_pair.recent_value*}]] \
        "pair loop, into completion_sum" [list -to [pins_like */D {gen_pair*u_pair.completion_sum*}]]
}
lappend classes \
    "SRAM reads, coefficient dout1" [list -from [pins_like */dout1* {u_coef*u_macro/dout1*}]] \
    "SRAM inputs" [list -to $macro_inputs] \
    "lanes" [list -to [pins_like */D {gen_lane*}]] \
    "correction" [list -to [pins_like */D {u_correct.*}]] \
    "crossbar, into bank_products" [list -to [pins_like */D {u_crossbar.bank_products*}]] \
    "collection, into u_collect" [list -to [pins_like */D {u_collect.*}]] \
    "east outputs" [list -to [get_ports {out_valid out_i[*] out_q[*]}]] \
    "west inputs" [list -from [get_ports {in_valid in_start in_i[*] in_q[*]}]] \
    "in_ready" [list -to [get_ports in_ready]] \
    "ring crossings, core to ring" [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
    "ring crossings, ring to core" [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
    "ring ports" [list -from [get_ports {ring_in_data[*] ring_in_start}]]

# SRAM clock gates, where a layout has them
set sram_gates [pins_like */GATE {*u_ram.u_gate*/GATE}]
if {[llength $sram_gates]} {
    lappend classes "SRAM clock gate enables" [list -to $sram_gates]
}
lappend classes "every path" {}

# Report each class's worst path, its logic depth and its wire
package require json
set failed 0
puts [format "%-34s %8s %5s %8s  %-48s %s" class slack depth wire_um startpoint endpoint]
foreach {name arguments} $classes {
    if {[llength $arguments] && [llength [lindex $arguments end]] == 0} {
        puts "FAIL: $name: no pin of the class found"
        set failed 1
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format json {*}$arguments
    set text [sta::redirect_string_end]
    set checks {}
    if {[string trim $text] ne ""} {
        set checks [dict get [json::json2dict $text] checks]
    }
    if {[llength $checks] == 0} {
        puts "FAIL: $name: no timed path"
        set failed 1
        continue
    }
    set check [lindex [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $checks] 0]
    set depth 0
    set wire 0.0
    set previous {}
    foreach point [dict get $check source_path] {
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
    set start [dict get $check startpoint]
    if {[string first / $start] >= 0} {
        incr depth -1
    }
    puts [format "%-34s %8.3f %5d %8.0f  %-48s %s" $name [expr {[dict get $check slack] * 1e9}] $depth $wire $start \
              [dict get $check endpoint]]
}
if {$failed} {
    exit 1
}
