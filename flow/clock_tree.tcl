# Clock tree completion and timing repair

# Give every gated branch its own tree. The tree builder can leave a gate that drives only a few
# registers wired straight to them, and sign-off takes such a branch for a missing tree.
set block [ord::get_db_block]
set branches 0
set buffered 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    incr branches
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set repeaters 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {__(clk)?(buf|inv|dlybuf)\w*_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            incr repeaters
        } else {
            incr sinks
        }
    }
    if {$sinks > 0 && $repeaters == 0} {
        set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
        insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_BRANCH_BUFFER) \
            -buffer_name ${name}_branch -net_name ${name}_branch
        incr buffered
    }
}
utl::info FLW 931 "Clock gates: $branches branches, $buffered given a buffer of their own."

# Read the constraints again, so the port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold at the slow and fast corners
estimate_parasitics -placement
repair_timing_helper

# Repair the resets' scan bypass, which the functional constraints leave untimed: with scan_mode
# at 1 the reset pins reach every register's reset through the bypass multiplexer, from the pin
# and not from a synchronizer. The bound is tightened for the routed wires while this repair runs;
# once routed, the final revision's bypass had missed it by 1.47 ns.
set resets [get_ports {core_rst_n ring_rst_n}]
set_case_analysis 1 [get_ports scan_mode]
set_max_delay [expr {$::env(RESET_MAX_DELAY) - $::env(RESET_BYPASS_MARGIN)}] -ignore_clock_latency -from $resets
estimate_parasitics -placement
repair_timing -setup -verbose
set_max_delay $::env(RESET_MAX_DELAY) -ignore_clock_latency -from $resets
set_case_analysis 0 [get_ports scan_mode]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
