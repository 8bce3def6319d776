# Limpet-SFB compact derivative sign-off limits, from the specification: the fast grade's
# clocks, port budgets, latency bound and supply, five SRAMs in an outline of its own, and its
# power on the workload
kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the derivative's estimate of 15,000 (the low-power fast
# grade's 14,778 with four bank pair units in place of eight bank units)
cells = 30000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 10.0

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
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

# Functional port budgets, the same times as at 78.75 MHz: the neighbours' delays do not shrink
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
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Throughput (four lanes, half a sample a cycle at 100 MHz, which the bench measures exactly)
# and latency from the testbench
[[goal]]
figure = "bench_in_msps"
min = 49.999

[[goal]]
figure = "bench_out_msps"
min = 49.999

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# The derivative's own outline: five macros in two rows, 16% under the base revision's die of
# 2,741,378 um2
[[goal]]
figure = "die_area_um2"
max = 2300000

# Power on the sustained workload at the typical corner, 28% below the low-power fast grade's
# 90.5 mW, with the 8 mW of each of the five SRAMs above included
[[goal]]
figure = "power_mw"
max = 65.0
