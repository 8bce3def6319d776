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

# Placement: the collector's output registers stand in a strip at the east edge by their pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/fast/output_region.tcl
export OUTPUT_REGION_WIDTH = 40.0
export OUTPUT_REGION_MARGIN = 40.0
export OUTPUT_REGISTERS = 29

# Global route: the correction stage adds logic to the channel, so no layer keeps a reserve
export ROUTE_LAYER_ADJUSTMENTS = met1 0.00 met2 0.00 met3 0.00 met4 0.00
