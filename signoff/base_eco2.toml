# Base revision with ECO 1 and ECO 2, the I/Q swap and the offset binary output, made with spare
# cells in metal only on the base_eco1 layout
[frozen]
start = "$flow/base_eco1/unmended/final.def"
keep = ["outline", "pins", "pin_order", "base_layers", "clock_tree"]
except = ["spare_20_sdfrtp_0", "spare_20_sdfrtp_1", "spare_30_sdfrtp_0", "spare_30_xor2_0"]
reason = "ECO 2 changes only metal and vias of the routed ECO 1 layout: every cell, spares and filler included, keeps its master and place. The two spare flip-flops that become the core's format register (on an ungated core_clk leaf) and the ring's copy (on the register file's gated clock) are new sinks of the clock tree. ECO 3 adds two more: the spare flip-flop that samples the ring's view of the core reset on the falling edge of ring_clk, and the spare xor2 that inverts its clock."

# ECO figures. A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# ECO 2 touches about 50 nets: the new ones, the tapped and rewired ones, the tie nets that lose
# pins, two clock leaves, two reset nets and the chains' scan nets. ECO 3 touches up to 25 more. The
# router also moves neighbours aside, about four for each touched net in ECO 1 (515 for 139), so the
# bound allows eight for each, 600.
[[goal]]
figure = "nets_rerouted"
max = 600
