# Limpet-SFB flow settings

export DESIGN_NAME = limpet_sfb
export PLATFORM = sky130hd

# Libraries
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM views have a 0.04 ns slew limit on their inputs that no cell meets, so the flow
# reads run-time copies without it (made in RUNTIME_LIB_DIR) and the SDC sets the limit.
# Their LEFs give no antenna values, so the flow reads copies with a gate area on every input.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_LIB_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_LIB_DIR)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Runs
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl

# Spare cell clusters, placed and fixed after the taps, the same in every revision. Each holds a
# tie cell and these cells. They cover every site within SPARE_REACH; the floorplan check also
# holds the groups that the ECOs edit (output registers, sequencer and bridge, register file,
# ring outputs) within SPARE_ANCHOR_REACH of a cluster.
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_CELLS = sdfrtp_2 2 mux2_2 2 xor2_2 2 nand2_2 2 nor2_2 2 inv_2 2 buf_4 2 diode_2 2
export SPARE_REACH = 200
export SPARE_ANCHOR_REACH = 100
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Arrangement of the macros, in um
export TARGET_UTILIZATION = 0.44
export ASPECT_RANGE = 1.8 2.2
export DIE_MARGIN = 10.12 10.88
export MACRO_HALO = 12.0
export MACRO_GAP = 60.0
export MACRO_GAP_SOUTH = 90.0
export STRIP_NORTH = 30.0
export STRIP_SOUTH = 30.0
export MIN_CHANNEL = 120.0
export GCELL_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8

# Top-level met5 straps, which the block takes as its supply pins
export TOP_MET5_WIDTH = 3.1
export TOP_MET5_PITCH = 90.0
export TOP_MET5_OFFSET = 22.5
export SUPPLY_PIN_LAYER = met5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS_CORE = 8
export SCAN_ENABLE_MAX_FANOUT = 64
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/place_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CLOCK_BRANCH_BUFFER = sky130_fd_sc_hd__clkbuf_4
export HOLD_SLACK_MARGIN = 0.15
export RESET_MAX_DELAY = 12.70
export RESET_BYPASS_MARGIN = 1.5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export ROUTE_LAYER_ADJUSTMENTS = met1 0.05 met2 0.00 met3 0.00 met4 0.00
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl
export ANTENNA_RATIO_MARGIN = 30

# Detailed route, then up to five rounds of antenna repair on its wires
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
