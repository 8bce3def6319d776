# Base revision with ECO 3, the bridge's view of the core reset, made with spare cells in metal only
# on the routed base layout
[frozen]
start = "$flow/base/unmended/final.def"
keep = ["outline", "pins", "pin_order", "base_layers", "clock_tree"]
except = ["spare_20_sdfrtp_1", "spare_20_xor2_1"]
reason = "ECO 3 changes only metal and vias of the routed base layout: every cell, spares and filler included, keeps its master and place. The spare flip-flop that samples the ring's view of the core reset on the falling edge of ring_clk, and the spare xor2 that inverts its clock, join the clock tree."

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

# The edit touches 23 nets: the new ones, among them the four hops that carry scan_mode from its pin,
# the view and the reset nets it taps or moves, a clock leaf, a scan net and the tie nets of the
# clusters whose spares it takes. The router moves neighbours aside, about four for each touched net
# in ECO 1, so the bound allows eight for each of at most 25, 200.
[[goal]]
figure = "nets_rerouted"
max = 200

# The bench must catch a lost reset that shows only while core_clk is stopped in a core reset
[[fault]]
patch = "tests/cases/mutants/streaming_never_reset.patch"
build = "make --no-print-directory eco3-sources"
fails = "bench"
