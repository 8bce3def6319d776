# Repair of the routed layout

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(ECO_CELL_LEF)
foreach lef $::env(ECO_MACRO_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_ROUTE_SETTINGS)
set_dont_use $::env(ECO_DONT_USE)

# Extract, then read the constraints, so the port delays count from the tree's mean arrival
set extract [list -ext_model_file $::env(ECO_RC_RULES)]
extract_parasitics {*}$extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Repair slew, setup and hold on extracted wires, routing each round
set route [list -droute_end_iter 64]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -extract_args $extract -route_args $route -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)] \
    -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair the resets' scan bypass, timed from the pins with scan_mode at 1
set resets [get_ports {core_rst_n ring_rst_n}]
set_case_analysis 1 [get_ports scan_mode]
set_max_delay $::env(RESET_MAX_DELAY) -ignore_clock_latency -from $resets
repair_routed_timing -extract_args $extract -route_args $route -skip_hold -skip_design -setup_margin $::env(ECO_BYPASS_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# Report and save
extract_parasitics {*}$extract
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_DB_OUT)
