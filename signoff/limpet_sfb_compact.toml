# Limpet-SFB sign-off of the compact derivative
include = ["signoff/limpet_sfb_compact.limits.toml", "signoff/limpet_sfb_block.toml"]
name = "limpet_sfb-compact"
design = "designs/compact.json"

[vars]
flow = "build/flow"

# Routed layout
[files]
synth = "$flow/compact/synth.v"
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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# The bench must place edge A exactly: an IQ_* write applied one core cycle late fails the iq run
[[fault]]
patch = "tests/cases/mutants/iq_write_late_compact.patch"
fails = "bench"

# The bench must see every access of a bank pair: a gate that opens for writes only loses the reads
[[fault]]
patch = "tests/cases/mutants/pair_gate_write_only_compact.patch"
fails = "bench"
