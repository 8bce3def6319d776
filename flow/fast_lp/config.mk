# Low-power fast grade: the fast grade with each SRAM's clock gated to its selected cycles

export DESIGN_NICKNAME = fast_lp
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth.v
export UTILIZATION_RANGE = 0.0 48.0

include $(PROJECT_DIR)/flow/config.mk

# The base revision's outline, as in the fast grade
include $(PROJECT_DIR)/flow/outline.mk

# Constraints of the fast grade at 10.00 ns, and the resets bounded by one core period
export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export RESET_MAX_DELAY = 10.00
export RESET_BYPASS_MARGIN = 2.5

# Placement: the fast grade's output register strip, and each SRAM clock gate in a small fence
# beside its macro's port 0 clock pin
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/fast_lp/regions.tcl
export OUTPUT_REGION_TCL = $(PROJECT_DIR)/flow/fast/output_region.tcl
export OUTPUT_REGION_WIDTH = 40.0
export OUTPUT_REGION_MARGIN = 40.0
export OUTPUT_REGISTERS = 29
export SRAM_GATES = 9
export SRAM_GATE_REGION = 30.0 15.0

# Global placement is followed by a move of the ring output registers to the spare cluster
# nearest their pins, a step apart, for detailed placement to legalize
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/fast_lp/ring_outputs.tcl
export RING_OUTPUT_STEP = 6.0
export RING_OUTPUT_REGISTERS = 9

# Placement and global route repair keep a fifth of each slew limit in hand
export SLEW_MARGIN = 20

# Global route: no layer keeps a reserve, as in the fast grade
export ROUTE_LAYER_ADJUSTMENTS = met1 0.00 met2 0.00 met3 0.00 met4 0.00

# Routed ECO: the slew limit with a tenth in hand, setup of the resets' scan bypass with 0.3 ns
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 0.05
export ECO_BYPASS_MARGIN = 0.3
