# Window of a core reset's assertion at the ring's registers

foreach lef $::env(WINDOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
    read_liberty $lib
}
read_def $::env(WINDOW_DEF)
read_spef $::env(WINDOW_SPEF)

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

# Each ring register behind the view: how long before its edge a fall must come to be seen at it
# (setup side), and how long before its edge a fall can come and still leave it untouched at that
# edge (hold side, negative after the edge)
set corner $::env(WINDOW_CORNER)
set latest ""
set earliest ""
set count 0
foreach path [find_timing_paths -from [get_ports core_rst_n] -through $view -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
    set before [expr {$ring_period - [get_property $path slack]}]
    if {$latest eq "" || $before > [lindex $latest 0]} {
        set latest [list $before [get_full_name [get_property $path endpoint]]]
    }
    incr count
}
foreach path [find_timing_paths -from [get_ports core_rst_n] -through $view -path_delay min \
        -group_path_count 10000 -endpoint_path_count 1] {
    set untouched [get_property $path slack]
    if {$earliest eq "" || $untouched < [lindex $earliest 0]} {
        set earliest [list $untouched [get_full_name [get_property $path endpoint]]]
    }
}
if {$count == 0 || $latest eq "" || $earliest eq ""} {
    puts "FAIL: no timed path from core_rst_n through [get_full_name $view] at $corner"
    exit 1
}
puts [format "window %s: %d registers; a fall more than %.3f ns before a ring_clk edge is seen at it by all (%s), one less than %.3f ns before it by none (%s)" \
    $corner $count [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
