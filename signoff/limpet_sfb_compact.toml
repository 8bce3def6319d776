# Limpet-SFB sign-off of the compact derivative
include = ["signoff/limpet_sfb_compact.limits.toml", "signoff/limpet_sfb_block.toml"]
name = "limpet_sfb-compact"
design = "designs/compact.json"

[vars]
flow = "build/flow"

# Routed layout
[files]
synth = "$flow/compact/eco3/synth.v"
def = "$flow/compact/final.def"
gds = "$flow/compact/final.gds"

# Released views, committed in views/compact/ and written again by every layout build
[[rebuilt]]
committed = "views/compact/*.lef"
built = "$flow/compact/handoff/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "$flow/compact/handoff/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built = "$flow/compact/handoff/*.sdc"

# Supply: the top's horizontal met5 straps run on through the block's met5 pins, so each strap
# is fed at both ends, on the west and east edges of the die (2,190.06 x 1,044.48 um). The grid
# keeps the top's strap positions, which give this die the 23 straps of the base outline.
[power]
sources.VDD = [
    ["met5", 1.0, 67.5], ["met5", 2189.06, 67.5], ["met5", 1.0, 157.5], ["met5", 2189.06, 157.5],
    ["met5", 1.0, 247.5], ["met5", 2189.06, 247.5], ["met5", 1.0, 337.5], ["met5", 2189.06, 337.5],
    ["met5", 1.0, 427.5], ["met5", 2189.06, 427.5], ["met5", 1.0, 517.5], ["met5", 2189.06, 517.5],
    ["met5", 1.0, 607.5], ["met5", 2189.06, 607.5], ["met5", 1.0, 697.5], ["met5", 2189.06, 697.5],
    ["met5", 1.0, 787.5], ["met5", 2189.06, 787.5], ["met5", 1.0, 877.5], ["met5", 2189.06, 877.5],
    ["met5", 1.0, 967.5], ["met5", 2189.06, 967.5],
]
sources.VSS = [
    ["met5", 1.0, 22.5], ["met5", 2189.06, 22.5], ["met5", 1.0, 112.5], ["met5", 2189.06, 112.5],
    ["met5", 1.0, 202.5], ["met5", 2189.06, 202.5], ["met5", 1.0, 292.5], ["met5", 2189.06, 292.5],
    ["met5", 1.0, 382.5], ["met5", 2189.06, 382.5], ["met5", 1.0, 472.5], ["met5", 2189.06, 472.5],
    ["met5", 1.0, 562.5], ["met5", 2189.06, 562.5], ["met5", 1.0, 652.5], ["met5", 2189.06, 652.5],
    ["met5", 1.0, 742.5], ["met5", 2189.06, 742.5], ["met5", 1.0, 832.5], ["met5", 2189.06, 832.5],
    ["met5", 1.0, 922.5], ["met5", 2189.06, 922.5], ["met5", 1.0, 1012.5], ["met5", 2189.06, 1012.5],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# ECO 3, the bridge's view of the core reset, made with spare cells in metal only on the routed
# layout. The derivative has an outline of its own, so its start is its layout before the ECO.
[frozen]
start = "$flow/compact/unmended/final.def"
keep = ["outline", "pins", "pin_order", "base_layers", "clock_tree"]
except = ["spare_28_sdfrtp_0", "spare_28_xor2_0"]
reason = "ECO 3 changes only metal and vias of the routed compact layout: every cell, spares and filler included, keeps its master and place. The spare flip-flop that samples the ring's view of the core reset on the falling edge of ring_clk, and the spare xor2 that inverts its clock, join the clock tree."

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

# The edit touches seven nets, as in base, but the core reset is tapped in the channel and its new
# wire runs about 580 um to the bridge in the north strip, across the north row, so the router moves
# more neighbours aside than in base (161 nets against 43). The bound allows 200.
[[goal]]
figure = "nets_rerouted"
max = 200

# The bench must place edge A exactly: an IQ_* write applied one core cycle late fails the iq run
[[fault]]
patch = "tests/cases/mutants/iq_write_late_compact.patch"
fails = "bench"

# The bench must see every access of a bank pair: a gate that opens for writes only loses the reads
[[fault]]
patch = "tests/cases/mutants/pair_gate_write_only_compact.patch"
fails = "bench"
