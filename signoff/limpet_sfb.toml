# Limpet-SFB sign-off of the six revisions at 78.75 MHz
include = ["signoff/limpet_sfb.limits.toml", "signoff/limpet_sfb_block.toml", "signoff/limpet_sfb_supply.toml", "signoff/$variant.toml"]
name = "limpet_sfb-$variant"
design = "designs/$variant.json"

[vars]
variant = "base"
flow = "build/flow"
layout = "final"

# Routed layout of the revision, and the synthesis of its RTL with ECO 3
[files]
synth = "$flow/$variant/eco3/synth.v"
def = "$flow/$variant/$layout.def"
gds = "$flow/$variant/$layout.gds"

# Released views, committed in views/ and written again by every layout build
[[rebuilt]]
committed = "views/$variant/*.lef"
built = "$flow/$variant/handoff/*.lef"

[[rebuilt]]
committed = "views/$variant/*.lib"
built = "$flow/$variant/handoff/*.lib"

[[rebuilt]]
committed = "views/$variant/*.sdc"
built = "$flow/$variant/handoff/*.sdc"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
