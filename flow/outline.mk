# Outline of limpet_sfb, frozen at RTL freeze for both revisions
# Written by scripts/fit_report.tcl (make fit REV=base) from the scanned base netlist and the macro arrangement
export DIE_AREA = 0.00 0.00 2659.26 1030.88
export CORE_AREA = 10.12 10.88 2649.14 1020.00
