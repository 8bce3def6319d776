# Fast grade: the function of final_eco2 with core_clk at 100 MHz (10.00 ns)

export DESIGN_NICKNAME = fast
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth.v
export UTILIZATION_RANGE = 0.0 48.0

include $(PROJECT_DIR)/flow/config.mk

# The fast grade keeps the base revision's outline
include $(PROJECT_DIR)/flow/outline.mk

# Constraints at 10.00 ns, and the resets bounded by one core period
export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export RESET_MAX_DELAY = 10.00

# Clock tree: the resets' scan bypass, repaired at placement to 8.5 ns, reached 10.24 ns once routed
export RESET_BYPASS_MARGIN = 2.5

# Placement: the collector's output registers stand in a strip at the east edge by their pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/fast/output_region.tcl
export OUTPUT_REGION_WIDTH = 40.0
export OUTPUT_REGION_MARGIN = 40.0
export OUTPUT_REGISTERS = 29

# Placement and global route repair keep a fifth of each slew limit in hand. With none, 17 pins read
# up to 1.045 ns against the limit of 0.75 once routed; with it, 65 pins still did (1.662 ns), so the
# routed ECO below is what meets the limit.
export SLEW_MARGIN = 20

# Global route: the correction stage adds logic to the channel, so no layer keeps a reserve
export ROUTE_LAYER_ADJUSTMENTS = met1 0.00 met2 0.00 met3 0.00 met4 0.00

# Routed ECO: the slew limit with a tenth in hand, setup of the resets' scan bypass with 0.3 ns
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 0.05
export ECO_BYPASS_MARGIN = 0.3
