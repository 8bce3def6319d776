# Base revision

export DESIGN_NICKNAME = base
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth.v
export UTILIZATION_RANGE = 43.0 45.0

include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/flow/outline.mk
