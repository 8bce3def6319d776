# Tool commands of the ECO revisions

# Synthesis of the patched RTL: gatesyn runs the frozen script, with the operators built as the
# choices file of a run of the release RTL tells (synthesize -like)
SYNTHESIS_ECO = gatesyn $(PROJECT_DIR)/tools/synth_eco.tcl
