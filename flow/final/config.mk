# Final revision

export DESIGN_NICKNAME = final
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth.v
export UTILIZATION_RANGE = 0.0 48.0

include $(PROJECT_DIR)/flow/config.mk

# The final revision keeps the base revision's outline
include $(FLOW_ROOT)/base/outline.mk
