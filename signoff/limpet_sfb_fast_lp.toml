# Limpet-SFB sign-off of the low-power fast grade
include = ["signoff/limpet_sfb_fast_lp.limits.toml", "signoff/limpet_sfb_block.toml", "signoff/limpet_sfb_supply.toml"]
name = "limpet_sfb-fast_lp"
design = "designs/fast_lp.json"

[vars]
flow = "build/flow"

# Routed layout
[files]
synth = "$flow/fast_lp/eco3/synth.v"
def = "$flow/fast_lp/final.def"
gds = "$flow/fast_lp/final.gds"

# Released views, committed in views/fast_lp/ and written again by every layout build
[[rebuilt]]
committed = "views/fast_lp/*.lef"
built = "$flow/fast_lp/handoff/*.lef"

[[rebuilt]]
committed = "views/fast_lp/*.lib"
built = "$flow/fast_lp/handoff/*.lib"

[[rebuilt]]
committed = "views/fast_lp/*.sdc"
built = "$flow/fast_lp/handoff/*.sdc"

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
reason = "The low-power fast grade drops into the slot of the released revisions, so its layout keeps the base layout's die, core and pins"

# The bench must place edge A exactly: an IQ_* write applied one core cycle late fails the iq run
[[fault]]
patch = "tests/cases/mutants/iq_write_late_fast_lp.patch"
fails = "bench"

# The bench must see every access of a bank: a gate that opens for writes only loses the reads
[[fault]]
patch = "tests/cases/mutants/bank_gate_write_only_fast_lp.patch"
fails = "bench"
