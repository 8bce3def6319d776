# Limpet-SFB sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the size measured at the first synthesis of each revision
# (about 11,000 base and 13,000 final against the 35,000 first estimated)
cells = 26000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 12.7

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.7
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# Functional port budgets
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.6]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Test ports in every mode, every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_in_msps"
min = 39.37

[[goal]]
figure = "bench_out_msps"
min = 39.37

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline, fixed at RTL freeze for both revisions (die 2,659.26 x 1,030.88 um)
[[goal]]
figure = "die_area_um2"
max = 2741400
