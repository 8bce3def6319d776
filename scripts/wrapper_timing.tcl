# Wrapper timing of the block views

set top limpet_sfb
set wrapper limpet_sfb_wrapper
set views $::env(WRAP_VIEWS)
set work $::env(WRAP_WORK)
set corner $::env(WRAP_CORNER)
set mode $::env(WRAP_MODE)
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

# Assemble the table of every finished session
if {$mode eq "table"} {
    set rows {}
    foreach path [glob -nocomplain $work/*.row] {
        set channel [open $path]
        lappend rows {*}[split [string trim [read $channel]] \n]
        close $channel
    }
    set rows [lsort -index 0 [lsort -index 1 -decreasing [lmap row $rows { split $row \t }]]]
    set rows [lmap row $rows { join $row \t }]
    set report [open $::env(WRAP_REPORT) w]
    foreach channel [list stdout $report] {
        puts $channel [format "%-6s %-13s %-7s %-6s %9s  %-44s %s" Mode Corner Pins Check Slack Start End]
        foreach row $rows {
            lassign [split $row \t] row_mode row_corner pins check slack start end
            puts $channel [format "%-6s %-13s %-7s %-6s %9s  %-44s %s" $row_mode $row_corner $pins $check $slack $start $end]
        }
    }
    close $report
    if {![llength $rows]} {
        puts "FAIL: no wrapper results in $work"
        exit 1
    }
    exit 0
}

puts "Wrapper timing of $views at $corner in $mode mode"

# Clocks, uncertainty and case analysis of the mode
proc mode_constraints {path} {
    set parser [interp create -safe]
    $parser eval {
        set found {clocks {} setup {} hold {} case {}}
        proc unknown {args} { return "" }
        proc source {args} {}
        proc get_ports {names} { return $names }
        proc create_clock {args} {
            global found
            set name [lindex $args [expr {[lsearch $args -name] + 1}]]
            set period [lindex $args [expr {[lsearch $args -period] + 1}]]
            dict set found clocks $name [list $period [lindex $args end]]
        }
        proc set_clock_uncertainty {args} {
            global found
            foreach side {setup hold} {
                set at [lsearch $args -$side]
                if {$at >= 0} { dict set found $side [lindex $args [expr {$at + 1}]] }
            }
        }
        proc set_case_analysis {value ports} {
            global found
            foreach port $ports { dict set found case $port $value }
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    $parser eval $text
    set found [$parser eval {set found}]
    interp delete $parser
    return $found
}
set constraints [mode_constraints $::env(WRAP_SDC)]

# Insertion delay of each clock at this corner, from the layout's clock report
set insertion {}
set channel [open $::env(WRAP_CLOCK_REPORT)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Clock arrival at (\S+),} $line -> section]} continue
    if {[regexp {^(\w+): period} $line -> clock]} continue
    if {$section eq $corner && [regexp {register mean ([\d.]+) ns} $line -> mean]} {
        dict set insertion $clock $mean
    }
}
close $channel

# Ports of the block and the clock of each, from its netlist and the mode's written SDC
set channel [open $::env(WRAP_NETLIST)]
set text [read $channel]
close $channel
set header [string range $text [string first "module $top " $text] [string first "endmodule" $text]]
set ports {}
foreach {-> direction msb lsb names} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $header] {
    foreach name [split $names ,] {
        dict set ports [string trim $name] [list $direction $msb $lsb]
    }
}
set port_clock {}
set channel [open $views/${top}_$mode.sdc]
set written [string map {"\\\n" " "} [read $channel]]
close $channel
set hold_dropped {}
foreach line [split $written \n] {
    if {[string match "set_false_path -hold*" $line] && [regexp {\-from (.*?)(?: -to |$)} $line -> source]} {
        foreach {-> name} [regexp -all -inline {\[get_ports \{?([^\{\}\s]+?)\}?\]} $source] { lappend hold_dropped $name }
    }
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?(\w+)} $line -> clock]
        && [regexp {\[get_ports \{?([^\{\}\s]+?)\}?\]$} $line -> port]} {
        dict set port_clock $port $clock
    }
}

# Wrapper netlist: every data bit registered on its own clock
set lines [list "module $wrapper (" "    core_clk," "    ring_clk,"]
set declarations {}
set instances {}
set block_pins {input {} output {} static {}}
set register_clock {}
foreach name [dict keys $ports] {
    lassign [dict get $ports $name] direction msb lsb
    if {[dict exists $constraints clocks $name] || $name in {core_clk ring_clk}} continue
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    set bits [list ""]
    if {$msb ne ""} {
        set bits {}
        for {set bit [expr {max($msb, $lsb)}]} {$bit >= min($msb, $lsb)} {incr bit -1} { lappend bits "\[$bit\]" }
    }
    lappend lines "    $name,"
    if {[dict exists $constraints case $name]} {
        lappend declarations "    input $name;"
        lappend instances "    .$name\($name\),"
        dict lappend block_pins static $name
        continue
    }
    lappend declarations "    $direction $range$name;" "    wire $range${name}_block;"
    lappend instances "    .$name\(${name}_block\),"
    foreach bit $bits {
        set bit_name "$name$bit"
        if {![dict exists $port_clock $bit_name]} {
            fail "$bit_name has no clock in the $mode SDC of the views"
            continue
        }
        set clock [dict get $port_clock $bit_name]
        set instance "${name}_[expr {$bit eq "" ? "reg" : "reg_[string range $bit 1 end-1]"}]"
        if {$direction eq "input"} {
            set wiring ".D($bit_name), .Q(${name}_block$bit)"
        } else {
            set wiring ".D(${name}_block$bit), .Q($bit_name)"
        }
        lappend declarations "    sky130_fd_sc_hd__dfxtp_1 $instance (.CLK($clock), $wiring);"
        dict lappend register_clock $clock $instance
        dict lappend block_pins $direction $bit_name
    }
}
set lines [lreplace $lines end end [string trimright [lindex $lines end] ,]]
lappend lines ");" "    input core_clk;" "    input ring_clk;" {*}$declarations
lappend lines "    $top block (" "    .core_clk(core_clk)," "    .ring_clk(ring_clk)," \
    {*}[lreplace $instances end end [string trimright [lindex $instances end] ,]] "    );" "endmodule"
file mkdir $work
set netlist $work/wrapper_${mode}_$corner.v
set channel [open $netlist w]
puts $channel [join $lines \n]
close $channel
puts "Wrapper $netlist: [llength [dict get $block_pins input]] block inputs and [llength [dict get $block_pins output]] outputs registered"

# Views of the kit and the block
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $views/$top.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The shift mode has timing models of its own, written from its SDC
if {$mode eq "shift"} {
    read_liberty $views/${top}_shift_$corner.lib
} else {
    read_liberty $views/${top}_$corner.lib
}
read_verilog $netlist
link_design $wrapper

# Clocks of the mode
dict for {clock entry} [dict get $constraints clocks] {
    lassign $entry period port
    create_clock -name $clock -period $period [get_ports $port]
    puts "Clock $clock: period $period ns from port $port"
}
# Propagate the clocks. With ideal clocks OpenSTA takes the Liberty's clock tree paths off the
# clock-to-output arcs and the checks, which suits a model with its tree outside the arcs, and
# this model has it inside.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup [dict get $constraints setup] [all_clocks]
set_clock_uncertainty -hold [dict get $constraints hold] [all_clocks]
dict for {port value} [dict get $constraints case] {
    set_case_analysis $value [get_ports $port]
}

# The wrapper's registers sit at the end of a tree balanced to the block's, so they get its
# insertion delay as latency. The block's clock pins stay at zero.
dict for {clock registers} $register_clock {
    if {![dict exists $insertion $clock]} {
        fail "the clock report gives no register mean of $clock at $corner"
        continue
    }
    set latency [dict get $insertion $clock]
    set_clock_latency $latency [get_pins [lmap register $registers { string cat $register /CLK }]]
    puts [format "Clock %s: %.3f ns latency on %d wrapper registers" $clock $latency [llength $registers]]
}

# Static pins and pins without hold
foreach pin [dict get $block_pins static] {
    puts "Block pin $pin held at [dict get $constraints case $pin] by case analysis, not timed"
}
foreach pin $hold_dropped {
    puts "Block pin $pin has no hold check: the $mode SDC drops it for the asynchronous reset"
}

# Every block pin and wrapper register on a constrained path
set checks {input {max min} output {max min}}
foreach side {input output} {
    foreach port [dict get $block_pins $side] {
        set pin [get_pins block/$port]
        foreach delay [dict get $checks $side] {
            set slack [get_property $pin slack_$delay]
            if {$slack eq "" || abs($slack) > 1e20} {
                if {$delay eq "min" && $port in $hold_dropped} continue
                fail "block $side $port has no [expr {$delay eq "max" ? "setup" : "hold"}] path"
            }
        }
    }
}
foreach register [concat {*}[dict values $register_clock]] {
    set slack [get_property [get_pins $register/D] slack_max]
    set from [string match *_block* [get_full_name [get_nets -of_objects [get_pins $register/D]]]]
    if {$from && ($slack eq "" || abs($slack) > 1e20)} {
        fail "wrapper register $register is not constrained"
    }
}

# Worst paths into and out of the block
set rows {}
foreach side {input output} {
    set pins [get_pins [lmap port [dict get $block_pins $side] { string cat block/ $port }]]
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$side eq "input"} {
            set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        if {![llength $ends]} {
            fail "no $check path at the block ${side}s"
            continue
        }
        set worst [lindex [lsort -real -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $ends] 0]
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts [format "Block %ss, %s: worst slack %.3f ns from %s to %s" $side $check $slack $start $end]
        if {$slack < 0} {
            fail [format "block %ss violate %s by %.3f ns" $side $check [expr {-$slack}]]
        }
        lappend rows [join [list $mode $corner ${side}s $check [format %.3f $slack] $start $end] \t]
    }
}
report_checks -path_delay max -through [get_pins block/*] -format full_clock -digits 3
report_checks -path_delay min -through [get_pins block/*] -format full_clock -digits 3

set channel [open $work/${mode}_$corner.row w]
puts $channel [join $rows \n]
close $channel

if {$failures} {
    puts "Wrapper timing at $corner in $mode mode FAILED: $failures findings"
    exit 1
}
puts "Wrapper timing at $corner in $mode mode passed"
