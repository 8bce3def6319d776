# Limpet-SFB low-power fast grade, power over the workload's stream window
include = ["signoff/limpet_sfb_fast_lp.toml"]

# Activity of the continuous stream alone, between the times that the workload run prints
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
