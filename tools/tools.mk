# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl with its settings in the environment
SYNTHESIS = gatesyn $(PROJECT_DIR)/tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version)

# Place and route: laypnr takes OpenROAD's command line and Tcl, and runs the ORFS stages
PNR_EXE = $(shell command -v laypnr)
PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS = $(PROJECT_DIR)/tools/route_hook.tcl

# laypnr heads each file that it writes with its name and version. The released views are kept
# outside this folder, so the hand-off takes that line off them.
PNR_UNSTAMP = sed -i '/^\# generated-by: laypnr /d'
PNR_ORFS_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(PNR_CTS_ARGS)" PNR_ROUTE_HOOK=$(PNR_HOOKS)

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and it balances the
# SRAM clock pins with the registers. At 250 ps two SRAM read clocks came 0.48 ns early once
# extracted; 150 ps keeps them within 0.21 ns. The tighter bound costs clock slew, which
# -max_slew holds at 160 ps at the slow corner (sign-off allows 150 ps at the typical one).
PNR_CTS_ARGS = -max_skew 0.15 -max_slew 0.16

# Routed ECO of the fast grade: laypnr's repair of a routed design, on extracted wires
ROUTE_ECO_SCRIPT = $(PROJECT_DIR)/tools/route_eco.tcl

# Equivalence: eqcheck proves the placed netlist against gatesyn's reference of the RTL
EQUIVALENCE = THREADS=$(THREADS) $(PROJECT_DIR)/tools/eqcheck.sh

# Equivalence of two copies of the RTL: eqcheck proves the second, lowered to Yosys's gate cells,
# against gatesyn's reference of the first, register by register
RTL_EQUIVALENCE = THREADS=$(THREADS) $(PROJECT_DIR)/tools/rtl_equivalence.sh

# The same proof with the clock gates of the SRAM clock pins read as open latches, which the low-power
# fast grade needs: the checker keeps each gate's latch as a store that nothing in the golden pairs with
RTL_EQUIVALENCE_GATED = SRAM_GATES=$(FAST_LP_SRAM_GATES) $(RTL_EQUIVALENCE)

# Enables of the SRAM clock gates: eqcheck compares two copies of gatesyn's reference, one with each
# gate's enable at an output and one with its macro's selects, ~(csb0 & csb1), register by register
ENABLE_PROOF = THREADS=$(THREADS) $(PROJECT_DIR)/tools/enable_proof.sh
enable_proof_refused = Verdict: NOT-EQUIVALENT \(exit 1\)

# On a copy that differs the checker gives no answer (exit 2) rather than exit 1, since the lowered
# copy's registers pair only by behaviour, and the text of its verdict changes with the thread
# count. Its diagnosis lists the points that differ.
rtl_equivalence_refused = Verdict: [A-Z-]* \(exit [12]\)
rtl_equivalence_differs = diagnosis: points that differ[^:]*: $(1)

# Gate-level simulation: poppy runs a netlist with the kit's cell models, in four states from X
GATE_SIMULATION = $(PROJECT_DIR)/tools/gate_sim.sh

# Switching activity of the final netlist under the testbench: poppy writes SAIF from a given time,
# cut at a given time or run to the bench's end, and a status file of how the run ended
ACTIVITY_SIMULATION = $(PROJECT_DIR)/tools/activity_sim.sh

# Four-state simulation of the testbench on the RTL
BENCH_SIMULATION = $(PROJECT_DIR)/tools/bench_sim.sh

# Four-state simulation of a unit bench: file list, top, seed, then parameters and plusargs
UNIT_SIMULATION = $(PROJECT_DIR)/tools/unit_sim.sh

# Equivalence of a mutated copy of the RTL: eqcheck in its reset mode
MUTANT_EQ = THREADS=$(THREADS) $(PROJECT_DIR)/tools/mutant_eq.sh
