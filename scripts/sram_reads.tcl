# SRAM read paths

foreach lef $::env(READS_LEFS) {
    read_lef $lef
}
foreach lib $::env(READS_LIBS) {
    read_liberty $lib
}
read_def $::env(READS_DEF)
read_sdc $::env(READS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READS_SPEF)

set clock [get_clocks core_clk]
set period [get_property $clock period]
set other_period $::env(READS_OTHER_PERIOD)
puts "SRAM read paths in $::env(READS_DEF) with $::env(READS_SDC) and $::env(READS_SPEF)"
puts [format "core_clk at %.2f ns, tolerances also at %.2f ns" $period $other_period]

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

# Registers that take each macro's read data: a bank's own read_data, every lane's taps
set failed 0
set reads {}
foreach macro [lsort [lmap cell [get_cells -quiet *u_macro] {get_full_name $cell}]] {
    if {[regexp {^(gen_(?:bank|pair)\[[0-9]+\]\.u_(?:bank|pair))\.} $macro -> bank]} {
        set registers {}
        foreach pin [pins_like */D {gen_*.u_*.read_data*}] {
            if {[string first "$bank." [get_full_name $pin]] == 0} {
                lappend registers $pin
            }
        }
    } elseif {[string match u_coef.* $macro]} {
        set registers [pins_like */D {gen_lane*.u_lane.tap*}]
    } else {
        continue
    }
    lappend reads $macro $registers
}
if {[llength $reads] / 2 != $::env(READS_MACROS)} {
    puts "FAIL: [expr {[llength $reads] / 2}] SRAMs found, not $::env(READS_MACROS)"
    set failed 1
}

# Time every read data bit to its register
package require json
set rows {}
foreach {macro registers} $reads {
    puts "Timing the reads of $macro"
    set dout [pins_like */dout1* "[string map {[ \\[ ] \\]} $macro]/dout1*"]
    if {[llength $dout] == 0 || [llength $registers] == 0} {
        puts "FAIL: $macro: no dout1 pin or no read register found"
        set failed 1
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from $dout -to $registers -group_path_count 1000 -endpoint_path_count 1 \
        -format json
    set text [sta::redirect_string_end]
    set checks {}
    if {[string trim $text] ne ""} {
        set checks [dict get [json::json2dict $text] checks]
    }
    if {[llength $checks] == 0} {
        puts "FAIL: $macro: no timed read path"
        set failed 1
        continue
    }

    # Read data must leave on the falling edge and be taken at the next rising edge
    set worst ""
    set tolerance ""
    set bits {}
    foreach check $checks {
        set launch [dict get $check source_clock_edge]
        set capture [dict get $check target_clock_edge]
        if {$launch ne "fall" || $capture ne "rise"} {
            puts "FAIL: $macro: [dict get $check startpoint] launched at the $launch edge, taken at the $capture edge"
            set failed 1
        }
        set clock_pin [lindex [dict get $check source_clock_path] end]
        set output_pin [lindex [dict get $check source_path] 0]
        set delay [expr {([dict get $output_pin arrival] - [dict get $clock_pin arrival]) * 1e9}]
        set slack [expr {[dict get $check slack] * 1e9}]
        if {$worst eq "" || $slack < [dict get $worst slack]} {
            set worst [dict create slack $slack delay $delay launch $launch \
                launch_time [expr {[dict get [lindex [dict get $check source_clock_path] 0] arrival] * 1e9}] \
                start [dict get $check startpoint] end [dict get $check endpoint]]
        }
        if {$tolerance eq "" || $delay + $slack < $tolerance} {
            set tolerance [expr {$delay + $slack}]
        }
        dict set bits [dict get $check startpoint] 1
    }
    lappend rows $macro [dict merge $worst [dict create tolerance $tolerance bits [dict size $bits] \
        pins [llength $dout] paths [llength $checks]]]
}

# The window runs from the falling edge to the next rising edge, so it grows by half the change of period
set window_change [expr {($other_period - $period) / 2.0}]
create_clock -name core_clk -period $other_period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# Retime the worst path of each macro at the other period as a cross-check of that derivation
foreach {macro row} $rows {
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_pins [dict get $row start]] -to [get_pins [dict get $row end]] -format json
    set text [sta::redirect_string_end]
    set retimed [expr {[dict get [lindex [dict get [json::json2dict $text] checks] 0] slack] * 1e9}]
    if {abs($retimed - [dict get $row slack] - $window_change) > 0.002} {
        puts [format "FAIL: %s: slack at %.2f ns is %.3f ns, not the derived %.3f ns" $macro $other_period $retimed \
            [expr {[dict get $row slack] + $window_change}]]
        set failed 1
    }
}

# Report each macro's worst read path and the access time it tolerates
puts ""
puts [format "%-34s %5s %6s %8s %8s %9s %9s  %s" macro bits launch slack delay tolerance "at [format %.2f $other_period]" \
    "worst path"]
foreach {macro row} $rows {
    puts [format "%-34s %2d/%-2d %6s %8.3f %8.3f %9.3f %9.3f  %s -> %s" $macro [dict get $row bits] [dict get $row pins] \
        [format "%s@%.2f" [dict get $row launch] [dict get $row launch_time]] [dict get $row slack] [dict get $row delay] \
        [dict get $row tolerance] [expr {[dict get $row tolerance] + $window_change}] [dict get $row start] [dict get $row end]]
}
puts ""
puts [format "Delay is clock-to-dout1 at the macro with the SDC's late derate, tolerance the least delay + slack over\
the macro's bits, and the tolerance at %.2f ns adds half the change of period, %.3f ns." $other_period $window_change]
if {$failed} {
    puts "SRAM reads FAILED"
    exit 1
}
puts "SRAM reads: [expr {[llength $rows] / 2}] macros, every read launched at the falling edge and timed"
