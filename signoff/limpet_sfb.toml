# Limpet-SFB sign-off, both revisions
include = "signoff/limpet_sfb.limits.toml"
name = "limpet_sfb-$variant"
design = "designs/$variant.json"

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/synth.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the bench's models that give X on a read that meets a write
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
