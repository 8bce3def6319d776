# Outline of the compact derivative
# Written by scripts/compact_outline.tcl (make fit REV=compact) from its netlist and macro arrangement
export DIE_AREA = 0.00 0.00 2190.06 1044.48
export CORE_AREA = 10.12 10.88 2179.94 1033.60
