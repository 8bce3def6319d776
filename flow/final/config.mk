# Final revision

export DESIGN_NICKNAME = final
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth.v
export UTILIZATION_RANGE = 0.0 48.0

include $(PROJECT_DIR)/flow/config.mk

# The final revision keeps the base revision's outline
include $(PROJECT_DIR)/flow/outline.mk

# Global route: the correction stage adds logic to the channel, so no layer keeps a reserve
export ROUTE_LAYER_ADJUSTMENTS = met1 0.00 met2 0.00 met3 0.00 met4 0.00
