# Synthesis of limpet_sfb

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the technology and libraries
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}

# Read the macros' views last, since the first library sets the units.
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source and its polarity, so sign-off can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
link_design $top

# Keep the instantiated clock gates, also those held open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build and report
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_design_area
report_cell_usage
write_netlist $out
write_register_record $::env(SYNTH_REGISTERS)
