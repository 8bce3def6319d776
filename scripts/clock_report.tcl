# Clock skew and insertion delay

foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set corner $::env(REPORT_CORNER)

# Extract routed wires with the corner's rules for the timer, or estimate them before routing
if {$::env(REPORT_RC_RULES) ne ""} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(REPORT_RC_RULES)
    write_spef $::env(REPORT_SPEF)
    read_spef $::env(REPORT_SPEF)
    set wires "extracted with [file tail $::env(REPORT_RC_RULES)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
puts "Clock arrival at $corner, wires $wires, [file tail $::env(REPORT_DEF)], [file tail $::env(REPORT_SDC)]"

# Registers next to the ports, through buffers and inverters
proc is_repeater {inst} {
    regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {__s?e?df\w+_\d+$} [[$inst getMaster] getName]
}

# The database escapes the brackets of names that the timer gives plain
proc sta_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc register_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[register_loads [$out getNet]]
                }
            }
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [sta_name $inst]
        }
    }
    return $found
}

proc register_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [sta_name $inst]
        }
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [register_driver [$input getNet]]
                }
            }
        }
    }
    return ""
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta_name $inst]
    }
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_registers {*}[register_loads $net]
    } else {
        lappend port_registers [register_driver $net]
    }
}
set port_registers [lsort -unique $port_registers]

# Latency of a clock pin's active edge, midway between its early and late arrival
proc latency {pin} {
    set edge [expr {[string match */CLK_N [get_full_name $pin]] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq ""} {
        return ""
    }

    # Give no latency to a pin that no clock reaches, whose arrivals are infinite
    if {[catch {expr {($early + $late) / 2.0}} value] || abs($value) > 1e6} {
        return ""
    }

    # Count a sink of the inverted clock, whose active edge comes half a period late, from the
    # falling edge of its clock
    set name [get_full_name $pin]
    if {[dict exists $::sink_periods $name] && $value >= [dict get $::sink_periods $name] / 2.0} {
        set value [expr {$value - [dict get $::sink_periods $name] / 2.0}]
    }
    return $value
}

# Period of the clock at every register's clock pin
set sink_periods [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        dict set sink_periods [get_full_name $pin] [get_property $clock period]
    }
}

set window_share 0.03
set window_least 0.5
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set registers {}
    set rams {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set instance [get_full_name [$pin instance]]
        set value [latency $pin]
        if {$value eq ""} continue
        if {$instance in $macros} {
            lappend rams [list [get_full_name $pin] $value]
        } elseif {![string match *sdlclkp* [get_property [$pin instance] ref_name]]} {
            lappend registers [list $instance $value]
        }
    }
    set values [lmap entry $registers { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set all [concat $values [lmap entry $rams { lindex $entry 1 }]]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set window [expr {max($window_share * $period, $window_least)}]

    puts ""
    puts [format "%s: period %.2f ns, %d registers, %d macro clock pins" $name $period [llength $registers] [llength $rams]]
    puts [format "  insertion delay %.3f to %.3f ns, register mean %.3f ns, skew %.3f ns (registers alone %.3f ns)" \
              $low $high $mean [expr {$high - $low}] \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

    # Macro clock pins against the register mean
    foreach entry [lsort -real -index 1 $rams] {
        lassign $entry pin value
        set offset [expr {$value - $mean}]
        set mark [expr {abs($offset) > $window ? "OUTSIDE" : "within"}]
        if {abs($offset) > $window} {
            incr failures
        }
        puts [format "  %-52s %7.3f ns  %+7.3f ns from the mean, %s %.3f ns" $pin $value $offset $mark $window]
    }

    # Port registers against the register mean
    set worst ""
    set worst_offset 0.0
    set count 0
    foreach entry $registers {
        lassign $entry instance value
        if {$instance ni $port_registers} continue
        incr count
        set offset [expr {$value - $mean}]
        if {abs($offset) >= abs($worst_offset)} {
            set worst_offset $offset
            set worst $instance
        }
    }
    if {$count > 0} {
        set mark [expr {abs($worst_offset) > $window ? "OUTSIDE" : "within"}]
        if {abs($worst_offset) > $window} {
            incr failures
        }
        puts [format "  %d port registers, farthest %s at %+.3f ns from the mean, %s %.3f ns" \
                  $count $worst $worst_offset $mark $window]
    }
}

# Bank loop: its launch registers against the clock pin of the RAM's write port, which takes din0.
# A launch later than the RAM pin costs the loop setup slack.
puts ""
puts "Bank loop launch registers against the write port's clock pin:"
set ram_pins [lmap pin [get_pins -quiet {*u_bank.u_ram.u_macro/clk0 *u_pair.u_ram.u_macro/clk0}] { list [get_full_name $pin] $pin }]
if {[llength $ram_pins] == 0} {
    puts "  FAIL: no bank RAM clock pin found"
    incr failures
}
foreach entry [lsort -index 0 $ram_pins] {
    lassign $entry ram_name ram_pin
    regexp {^(gen_(?:bank|pair)\[(\d+)\]\.u_(?:bank|pair))\.} $ram_name -> bank index
    set ram_value [latency $ram_pin]
    set launch {}
    set low [expr {$index * 32}]
    foreach pin [all_registers -clock_pins] {
        set instance [get_full_name [$pin instance]]
        set rest [expr {[string first "$bank." $instance] == 0 ? [string range $instance [string length "$bank."] end] : ""}]
        if {[regexp {^(select_|read_data|recent_value|older_value)} $rest]
                || ([regexp {^u_crossbar\.bank_products\[(\d+)\]} $instance -> bit] && $bit >= $low && $bit < $low + 32)} {
            set value [latency $pin]
            if {$value ne ""} {
                lappend launch $value
            }
        }
    }
    if {$ram_value eq "" || [llength $launch] == 0} {
        puts "  $bank: FAIL: no launch register or no RAM clock arrival found"
        incr failures
        continue
    }
    set early [tcl::mathfunc::min {*}$launch]
    set late [tcl::mathfunc::max {*}$launch]
    puts [format "  %-22s %3d launch registers %.3f to %.3f ns, RAM clk0 %.3f ns, latest launch %+.3f ns from the RAM pin" \
              $bank [llength $launch] $early $late $ram_value [expr {$late - $ram_value}]]
}

# Sinks that stay clocked with scan_en and scan_mode at 1, as the shift mode holds them. The timer
# takes a clock gate whose enable is held at 0 as closed, though its test enable is 1, so in shift it
# carries no clock to the pins behind the SRAM gates, which are deselected there.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
puts ""
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    set register_values {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set value [latency $pin]
        if {$value eq "" || [string match *sdlclkp* [get_property [$pin instance] ref_name]]} continue
        lappend values $value
        if {[get_full_name [$pin instance]] ni $macros} {
            lappend register_values $value
        }
    }
    if {[llength $register_values] == 0} {
        puts "$name in shift: FAIL: no clocked register"
        incr failures
        continue
    }
    puts [format "%s in shift: sinks at %.3f to %.3f ns, register mean %.3f ns, %d of them macro clock pins" $name \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
              [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}] \
              [expr {[llength $values] - [llength $register_values]}]]
}
set_case_analysis 0 [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Read ports: the registers that take dout1 launch nothing here, but a read port clock later than
# theirs shortens the half-cycle read window by the difference.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Registers whose data inputs a net reaches through at most a few cells
proc register_takers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
            lappend found [sta_name $inst]
        } elseif {$depth > 0} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[register_takers [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set register_latency [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        set value [latency $pin]
        if {$value ne ""} {
            dict set register_latency [get_full_name [$pin instance]] $value
        }
    }
}

puts ""
puts "Read port clock pins against the registers that take dout1:"
foreach macro [lsort $macros] {
    set clock_pin [get_pins -quiet [escaped $macro]/clk1]
    set takers {}
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $macro]]
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach instance [register_takers [$iterm getNet] 4] {
            if {[dict exists $register_latency $instance]} {
                lappend takers [dict get $register_latency $instance]
            }
        }
    }
    set clock_value [expr {[llength $clock_pin] ? [latency $clock_pin] : ""}]
    if {$clock_value eq "" || [llength $takers] == 0} {
        puts "  $macro: FAIL: no clk1 arrival or no register taking dout1 found"
        incr failures
        continue
    }
    set early [tcl::mathfunc::min {*}$takers]
    set late [tcl::mathfunc::max {*}$takers]
    puts [format "  %-36s clk1 %.3f ns, registers taking dout1 %.3f to %.3f ns, clk1 %+.3f ns from the earliest" \
              $macro $clock_value $early $late [expr {$clock_value - $early}]]
}

# Hold at every macro input, worst path into each group of pins
puts ""
puts "Hold slack at the macro inputs:"
foreach macro [lsort $macros] {
    set line [format "  %-36s" $macro]
    set worst ""
    foreach group {addr0 addr1 csb0 csb1 web0 wmask0 din0} {
        set pins [get_pins -quiet [escaped $macro]/$group*]
        if {[llength $pins] == 0} continue
        set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
        if {[llength $ends] == 0} {
            append line [format " %s untimed" $group]
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        append line [format " %s %+.3f" $group $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts "$line FAIL: no timed input"
        incr failures
        continue
    }
    puts [format "%s, worst %+.3f ns" $line $worst]
}

puts ""
if {$failures > 0} {
    puts "Clock report at $corner: $failures sinks outside the window of the mean"
    exit 1
}
puts "Clock report at $corner: every macro clock pin and port register within the window of the mean"
