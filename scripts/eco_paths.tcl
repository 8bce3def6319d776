# Paths of the ECO, before and after

foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
puts "path: [file tail [file dirname $::env(PATHS_DEF)]] at $corner, $check, with the sign-off parasitics"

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

# Worst path of each group, or a dash where the layout has none. ECO 2's groups are the output
# registers' bit 13 and the spare flip-flops, which are untimed while tied.
if {[info exists ::env(PATHS_GROUPS)] && $::env(PATHS_GROUPS) eq "eco2"} {
    set groups [list \
        "into u_collect.out_i\[13\]" [list -to [pins_like u_collect.out_i*/D {u_collect.out_i\[13\]*}]] \
        "into u_collect.out_q\[13\]" [list -to [pins_like u_collect.out_q*/D {u_collect.out_q\[13\]*}]] \
        "from a spare flip-flop" [list -from [get_pins -quiet spare_*_sdfrtp_*/CLK]] \
        "into a spare flip-flop" [list -to [get_pins -quiet spare_*_sdfrtp_*/D]]]
    set detailed 4
} else {
    set groups [list \
        "into u_collect.sum" [list -to [pins_like u_collect.sum*/D {u_collect.sum\[*}]] \
        "from u_sequencer.swap" [list -from [get_pins -quiet u_sequencer.swap*/CLK]] \
        "into u_sequencer.swap" [list -to [get_pins -quiet u_sequencer.swap*/D]] \
        "from u_regs.swap" [list -from [get_pins -quiet u_regs.swap*/CLK]] \
        "into u_regs.swap" [list -to [get_pins -quiet u_regs.swap*/D]] \
        "into u_ring_node.ring_out_data\[1\]" [list -to [pins_like u_ring_node.ring_out_data*/D {u_ring_node.ring_out_data\[1\]*}]]]
    set detailed 2
}
set untimed_allowed [expr {[info exists ::env(PATHS_UNTIMED)] && $::env(PATHS_UNTIMED)}]
set failed 0
foreach {name arguments} $groups {
    set pins [lindex $arguments 1]
    if {[llength $pins] == 0} {
        puts [format "path: %-36s %10s" $name "-"]
        continue
    }
    set path [lindex [find_timing_paths -path_delay $delay {*}$arguments] 0]
    if {$path eq "" && $untimed_allowed} {
        puts [format "path: %-36s %10s" $name "untimed"]
        continue
    }
    if {$path eq ""} {
        puts "FAIL: $name: no timed path"
        set failed 1
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "path: %-36s %10.3f ns  %s -> %s" $name $slack $start $end]
    if {$slack < 0} {
        puts "FAIL: $name: negative $check slack"
        set failed 1
    }
}

# The full paths of the change, for the record
foreach {name arguments} [lrange $groups 0 [expr {2 * $detailed - 1}]] {
    if {[llength [lindex $arguments 1]] == 0} continue
    if {[llength [find_timing_paths -path_delay $delay {*}$arguments]] == 0} continue
    puts "\n$name"
    report_checks -path_delay $delay {*}$arguments -fields {slew cap fanout} -digits 3
}
if {$failed} {
    exit 1
}
