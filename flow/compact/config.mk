# Compact derivative: the low-power fast grade with its banks paired in five SRAMs

export DESIGN_NICKNAME = compact
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth.v
export UTILIZATION_RANGE = 15.0 40.0

include $(PROJECT_DIR)/flow/config.mk

# Outline of its own, written by scripts/compact_outline.tcl (make fit REV=compact)
include $(PROJECT_DIR)/flow/compact/outline.mk
export DIE_AREA_LIMIT = 2300000

# Constraints of the fast grade at 10.00 ns, and the resets bounded by one core period
export SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/fast/flow.sdc
export RESET_MAX_DELAY = 10.00
export RESET_BYPASS_MARGIN = 2.5

# Floorplan: two rows of macros, pairs 0 to 2 north and the coefficient RAM and pair 3 south.
# Every write port faces the channel. Pair 0 is mirrored, since its west side is the core edge,
# so that its read data loop round the east side through the gap.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/compact/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/compact/macros.tcl
export NORTH_ROW = pair0 pair1 pair2
export SOUTH_ROW = coef pair3
export MACRO_ORIENTATIONS = pair0 MY pair1 R0 pair2 R0 coef MX pair3 MX

# Placement: each pair unit in a region at its macro's write port, the lanes and taps in the open
# south slot, the output registers in a strip at the east edge, and each SRAM clock gate in a
# small fence beside its macro's port 0 clock pin. Pair 3's unit stands in the open slot by its
# macro's clk0 edge: in the channel, under pair 2's unit, the two units and pair 2's read data
# from the gap asked for more tracks than the channel's east end has (runs/compact_layout.rst).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/compact/regions.tcl
export OUTPUT_REGION_TCL = $(PROJECT_DIR)/flow/fast/output_region.tcl
# The output strip is 60 um wide, so that the registers stand within SPARE_ANCHOR_REACH of the
# last spare cluster of the channel (136 um from the east core edge); at 40 um they stood 105 um away.
export OUTPUT_REGION_WIDTH = 60.0
export OUTPUT_REGION_MARGIN = 40.0
export OUTPUT_REGISTERS = 29
export SRAM_GATES = 5
export SRAM_GATE_REGION = 30.0 15.0
export PAIR_REGION_DEPTH = 48.0
export PAIR_REGIONS = 4
export PAIR_SLOT_UNITS = 3
export PAIR_SLOT_REGION = 80.0 200.0

# Global placement is followed by a move of the ring output registers to the spare cluster
# nearest their pins, a step apart, for detailed placement to legalize
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/fast_lp/ring_outputs.tcl
export RING_OUTPUT_STEP = 6.0
export RING_OUTPUT_REGISTERS = 9

# Placement and global route repair keep a fifth of each slew limit in hand
export SLEW_MARGIN = 20

# Global route: no layer keeps a reserve, as in the fast grades
export ROUTE_LAYER_ADJUSTMENTS = met1 0.00 met2 0.00 met3 0.00 met4 0.00

# Routed ECO: the slew limit with a tenth in hand, setup of the resets' scan bypass with 0.3 ns
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 0.05
export ECO_BYPASS_MARGIN = 0.3
