# Formal proofs of drawn mutants that the ports cannot show

PROOFS_DIR = $(PROJECT_DIR)/build/proofs
PROVE = $(PROJECT_DIR)/proofs/formal/prove.sh
SLOT_PHASE = MITER_CHECK=u_sequencer.slot_phase $(PROVE) $(PROOFS_DIR)/slot_phase \
	$(PROJECT_DIR)/rtl $(PROJECT_DIR)/proofs/mutants/slot_phase_unreset.patch
BANK0_RESET = MITER_RAMS=gen_bank[0].u_bank.u_ram.u_macro $(PROVE) $(PROOFS_DIR)/bank0_reset \
	$(ECO2_DIR)/rtl $(PROJECT_DIR)/proofs/mutants/bank0_reset_pin.patch

.PHONY: mutant-proofs mutant-proofs-fail
mutant-proofs: $(ECO2_SOURCES)
	$(SLOT_PHASE) fresh 18
	$(SLOT_PHASE) steady 3
	$(SLOT_PHASE) release 40
	$(BANK0_RESET) fresh 18
	$(BANK0_RESET) steady 3
	$(BANK0_RESET) release 40

# The same proof must fail on a mutant that changes the ports
mutant-proofs-fail:
	! $(PROVE) $(PROOFS_DIR)/out_i_reset $(PROJECT_DIR)/rtl $(PROJECT_DIR)/proofs/mutants/out_i_reset_bit0.patch fresh 18
