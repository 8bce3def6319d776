# Limpet-SFB sign-off of the fast grade at 100 MHz
include = ["signoff/limpet_sfb_fast.limits.toml", "signoff/limpet_sfb_block.toml", "signoff/limpet_sfb_supply.toml"]
name = "limpet_sfb-fast"
design = "designs/fast.json"

[vars]
flow = "build/flow"

# Routed layout
[files]
synth = "$flow/fast/eco3/synth.v"
def = "$flow/fast/final.def"
gds = "$flow/fast/final.gds"

# Released views, committed in views/fast/ and written again by every layout build
[[rebuilt]]
committed = "views/fast/*.lef"
built = "$flow/fast/handoff/*.lef"

[[rebuilt]]
committed = "views/fast/*.lib"
built = "$flow/fast/handoff/*.lib"

[[rebuilt]]
committed = "views/fast/*.sdc"
built = "$flow/fast/handoff/*.sdc"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# The base layout's outline and pins, held exactly
[frozen]
start = "$flow/base/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "The fast grade drops into the slot of the released revisions, so its layout keeps the base layout's die, core and pins"

# The bench must place edge A exactly: an IQ_* write applied one core cycle late fails the iq run
[[fault]]
patch = "tests/cases/mutants/iq_write_late_fast.patch"
fails = "bench"
