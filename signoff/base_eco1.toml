# Base revision with ECO 1, the I/Q swap, edited on the release 1.0 base layout
[frozen]
start = "$flow/base/unmended/final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_sequencer.swap$_DFFE_PP0P_", "u_regs.swap$_DFFE_PP0P_", "spare_20_sdfrtp_1", "spare_20_xor2_1"]
reason = "The ECO edits the routed release 1.0 layout and moves no cell of it. Its two new registers, the core's swap bit on the ungated core clock and the ring's copy on the register file's gated clock, are new sinks of the clock tree. ECO 3 adds two more: the spare flip-flop that samples the ring's view of the core reset on the falling edge of ring_clk, and the spare xor2 that inverts its clock."

# ECO figures, each bounded by the ECO's plan. It adds 32 multiplexers at most (one for each
# bit of the sum register that the revision keeps), 2 registers, 19 gates of decode, next state
# and read-back, and 10 repeaters on the three new nets that cross the die (the select, the
# symbol start and the read-back bit), 63 cells. Repair then buffers the nets that would miss
# their slew limit with 60% of it in hand: up to one buffer for each of the 32 D-side nets of the
# sum register, which gain a partner multiplexer, and up to two on each of the 14 other new and
# touched nets that leave their cluster, 60 at most. On the layouts with spare cells it added 49
# in the base revision and 52 in the final one (with 40% in hand, 14 and 24 on the layouts
# without spares, but a partner multiplexer's input then read 0.843 ns once routed).
[[goal]]
figure = "cells_added"
max = 123

# Nothing is left without a load by the change, and every release cell keeps its size and place
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit touches 139 nets (152 in the final revision). The router also moves neighbours aside
# along the channel to make way for them, which no wire type or dont_touch prevents, so the
# bound is 5% of the 17,921 nets of the base layout.
[[goal]]
figure = "nets_rerouted"
max = 900
