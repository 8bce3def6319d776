# Limpet-SFB sign-off settings of every revision and grade

# The kit's density rules as well as its other rules
[decks]
density = true

# Memories, with the bench's models that give X on a read that meets a write, and the flow's
# copies of their abstracts, which add a gate area to every input for antenna repair
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_ram.u_macro/addr0", "*.u_ram.u_macro/addr1", "*.u_ram.u_macro/wmask0"]
reason = "The SRAM views give their address and mask inputs a 0.04 ns slew limit, the end of their characterization table, which no cell meets; these pins are held to the SDC's 0.75 ns instead"

# Spare cells (spare_*) have every input tied low by their cluster's tie cell and every output
# open. They need no [[allow]]: structure reports no constant output for them, and an entry that
# names them fails as matching no finding.

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flip-flops are replaced by scan flip-flops after the floorplan and stitched into chains after the first placement; the RTL ties scan_out low"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "Bridge request and acknowledge, four-phase levels that each side holds until the other has seen them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage", "u_ring_reset.second_stage"]
reason = "Each domain's internal reset level, seen by the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.enabled", "u_sequencer.clearing", "u_input.streaming", "u_sequencer.framing", "u_sequencer.underflow"]
reason = "Core status levels read by the ring; they change slowly and a read that meets a change may see either value"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.cmd_op", "u_bridge.cmd_addr", "u_bridge.cmd_data"]
reason = "Command held by the ring while the request is high, read by the core only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_hold"]
reason = "Read-back word held by the core with the acknowledge, taken by the ring only once the synchronized acknowledge has risen"

# The core's internal reset also clears the ring's synchronizer of that reset (ECO 3)
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
to = ["u_bridge.u_core_reset_sync.first_stage", "u_bridge.u_core_reset_sync.second_stage"]
reason = "The ring sees a core reset at once, so that no core-owned write is accepted while the core is in reset; the release still passes both stages on ring_clk"

# Resets: asserted at once, released through a two-flop synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Outside reset pins, released through sfb_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, so that the tester drives every reset directly from its pin"
