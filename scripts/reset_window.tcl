# Window of a core reset's assertion at the ring's registers

foreach lef $::env(WINDOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(WINDOW_VERILOG)]} {
    read_verilog $::env(WINDOW_VERILOG)
    link_design limpet_sfb
} else {
    read_def $::env(WINDOW_DEF)
}

# Give the view's loads back to the synchronizer's second stage, as before the sample register,
# when asked: the check must then fail. The moved pins have no parasitics, so none are read, nor
# for a synthesized netlist.
set block [ord::get_db_block]
if {[info exists ::env(WINDOW_UNSAMPLED)] && $::env(WINDOW_UNSAMPLED)} {
    set second ""
    foreach inst [$block getInsts] {
        if {[string match {u_bridge.u_core_reset_sync.second_stage*} [string map {\\ {}} [$inst getName]]]} {
            set second $inst
        }
    }
    if {$second eq ""} {
        puts "FAIL: the layout has no u_bridge.u_core_reset_sync.second_stage"
        exit 1
    }
    set view [[$second findITerm Q] getNet]
    set moved 0
    foreach iterm [$view getITerms] {
        set sample [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D"} continue
        foreach load [[[$sample findITerm Q] getNet] getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
            $load disconnect
            $load connect $view
            incr moved
        }
    }
    puts "unsampled: $moved loads of the sample register given back to [$view getName]"
} elseif {[info exists ::env(WINDOW_SPEF)]} {
    read_spef $::env(WINDOW_SPEF)
}

# Time the assertion as data: clear arcs on, functional mode, only the ring clock and a virtual
# clock of the same period that launches the fall at core_rst_n. The SDC's exceptions on the reset
# pins are left out, since they bound the release and not this path.
set sta_preset_clear_arcs_enabled 1
set ring_period $::env(WINDOW_RING_PERIOD)
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name reset_fall -period $ring_period
set_propagated_clock [get_clocks ring_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock reset_fall [get_ports core_rst_n]
set view [get_pins -quiet u_bridge.u_core_reset_sync.second_stage*/Q]
if {[llength $view] != 1} {
    puts "FAIL: no single Q pin of u_bridge.u_core_reset_sync.second_stage"
    exit 1
}

# Sort the registers behind the view by the edge that takes it, from the required time of each
# path: near half the period for the falling edge, near the period for the rising one. Scan
# inputs are left out, since scan_en holds them off in functional mode.
set corner $::env(WINDOW_CORNER)
set falling {}
set rising {}
foreach path [find_timing_paths -from [get_ports core_rst_n] -through $view -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[string match */SCD [get_full_name $endpoint]]} continue
    set slack [get_property $path slack]
    set required [expr {$slack + [get_property [lindex [get_property $path points] end] arrival]}]
    set entry [list $slack $required [get_full_name $endpoint]]
    if {abs($required - $ring_period / 2.0) < $ring_period / 4.0} {
        lappend falling $entry
    } else {
        lappend rising $entry
    }
}
if {[llength $falling] + [llength $rising] == 0} {
    puts "FAIL: no timed path from core_rst_n through [get_full_name $view] at $corner"
    exit 1
}

# Report the fall that the ring's registers see at one edge, and how long the sample register's
# output has to settle before them
if {[llength $rising] > 0} {
    set rising [lsort -real -index 0 $rising]
    set spread [expr {[lindex $rising end 0] - [lindex $rising 0 0]}]
    puts [format "FAIL: window %s: %d registers take the view on the rising edge of ring_clk, so one fall can reach them at different edges (%.3f ns of spread, %s to %s)" \
        $corner [llength $rising] $spread [lindex $rising 0 2] [lindex $rising end 2]]
    exit 1
}
if {[llength $falling] != 1} {
    puts "FAIL: window $corner: [llength $falling] registers take the view on the falling edge of ring_clk, where one is expected"
    exit 1
}
lassign [lindex $falling 0] slack required endpoint
set sample [get_cells -of_objects [get_pins $endpoint]]
set settle [lindex [find_timing_paths -from [get_pins [get_full_name $sample]/CLK] -path_delay max] 0]
if {$settle eq ""} {
    puts "FAIL: window $corner: no timed path from the sample register [get_full_name $sample]"
    exit 1
}
puts [format "window %s: the view is taken by one register on the falling edge of ring_clk (%s); a fall more than %.3f ns before the falling edge, %.3f ns before the next rising edge, is seen by every ring register at that rising edge, and the sample leaves %.3f ns of setup slack to settle" \
    $corner $endpoint [expr {$ring_period / 2.0 - $slack}] [expr {$ring_period - $slack}] [get_property $settle slack]]
