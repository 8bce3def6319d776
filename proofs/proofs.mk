# Formal proofs of drawn mutants that the ports cannot show

PROOFS_DIR = $(PROJECT_DIR)/build/proofs
PROVE = $(PROJECT_DIR)/proofs/formal/prove.sh
MUTANTS = $(PROJECT_DIR)/proofs/mutants
COLLECT_SPARE = MITER_SPARE=u_collect.sum:u_collect.sum_valid

# The correction's stages load the sum whatever sum_valid holds, so in the
# final revisions each stage register is spare while its own valid flag is low
CORRECT_SPARE = MITER_SPARE="u_collect.sum:u_collect.sum_valid \
	u_correct.gain_product:u_correct.products_valid u_correct.phase_product:u_correct.products_valid \
	u_correct.corrected_i:u_correct.products_valid u_correct.corrected_q:u_correct.result_valid \
	u_correct.result_i:u_correct.result_valid"

# Mutant, its settings and its patch
SLOT_PHASE = MITER_CHECK=u_sequencer.slot_phase
SLOT_PHASE_PATCH = slot_phase_unreset
SUM_VALID = MITER_CHECK=u_collect.sum_valid $(COLLECT_SPARE)
SUM_VALID_PATCH = sum_valid_unreset
BANK0_UPDATE_VALID = MITER_CHECK=gen_bank[0].u_bank.update_valid
BANK0_UPDATE_VALID_PATCH = bank0_update_valid_unreset
BANK3_COMPLETION_VALID = MITER_CHECK=gen_bank[3].u_bank.completion_valid $(COLLECT_SPARE)
BANK3_COMPLETION_VALID_PATCH = bank3_completion_valid_unreset
BANK4_COMPLETION_VALID = MITER_CHECK=gen_bank[4].u_bank.completion_valid $(COLLECT_SPARE)
BANK4_COMPLETION_VALID_PATCH = bank4_completion_valid_unreset
SLOT_PHASE_FINAL = $(SLOT_PHASE)
BANK0_UPDATE_VALID_FINAL = $(BANK0_UPDATE_VALID)
SUM_VALID_FINAL = MITER_CHECK=u_collect.sum_valid $(CORRECT_SPARE)
BANK3_COMPLETION_VALID_FINAL = MITER_CHECK=gen_bank[3].u_bank.completion_valid $(CORRECT_SPARE)
BANK4_COMPLETION_VALID_FINAL = MITER_CHECK=gen_bank[4].u_bank.completion_valid $(CORRECT_SPARE)
BANK6_WRITE_VALID = MITER_CHECK=gen_bank[6].u_bank.write_valid
BANK6_WRITE_VALID_PATCH = bank6_write_valid_unreset
BANK0_RESET = MITER_RAMS=gen_bank[0].u_bank.u_ram.u_macro
BANK0_RESET_PATCH = bank0_reset_pin

PROVED = SLOT_PHASE SUM_VALID BANK0_UPDATE_VALID BANK3_COMPLETION_VALID BANK4_COMPLETION_VALID

# Extra reads of one bank's RAM, read as a memory. The read word and what it
# feeds are spare while the RTL copy cannot use them.
bank_read_spare = MITER_RAMS=gen_bank[$(1)].u_bank.u_ram.u_macro MITER_SPARE="$(2) \
	gen_bank[$(1)].u_bank.u_ram.u_macro.read1:gen_bank[$(1)].u_bank.update_valid&!gen_bank[$(1)].u_bank.match_recent&!gen_bank[$(1)].u_bank.match_older \
	gen_bank[$(1)].u_bank.read_data:gen_bank[$(1)].u_bank.select_memory&gen_bank[$(1)].u_bank.write_valid \
	gen_bank[$(1)].u_bank.recent_value:gen_bank[$(1)].u_bank.recent_valid|gen_bank[$(1)].u_bank.select_recent \
	gen_bank[$(1)].u_bank.older_value:gen_bank[$(1)].u_bank.select_older"
BANK7_READ_ENABLE = $(call bank_read_spare,7,)
BANK7_READ_ENABLE_PATCH = bank7_read_enable_stuck
BANK5_READ_SELECT = $(call bank_read_spare,5,)
BANK5_READ_SELECT_PATCH = bank5_read_select_forced
BANK2_READ_COLLIDES = $(call bank_read_spare,2,gen_bank[2].u_bank.read_enable:gen_bank[2].u_bank.read_enable)
BANK2_READ_COLLIDES_PATCH = bank2_read_collides_position
BANK_READS = BANK7_READ_ENABLE BANK5_READ_SELECT BANK2_READ_COLLIDES

# A bank's completion flag taken whatever the slot phase. The flag differs only in a slot that does
# not hit the bank, and it travels beside the valid flags, so each copy of it is spare while its
# stage is not valid, as are the forwarding words that a write without enable leaves behind.
complete_spare = MITER_SPARE="gen_bank[$(1)].u_bank.read_complete:gen_bank[$(1)].u_bank.read_valid \
	gen_bank[$(1)].u_bank.update_complete:gen_bank[$(1)].u_bank.update_valid \
	gen_bank[$(1)].u_bank.write_complete:gen_bank[$(1)].u_bank.write_valid \
	gen_bank[$(1)].u_bank.recent_value:gen_bank[$(1)].u_bank.recent_valid|gen_bank[$(1)].u_bank.select_recent \
	gen_bank[$(1)].u_bank.older_value:gen_bank[$(1)].u_bank.select_older"
BANK7_COMPLETE = $(call complete_spare,7)
BANK7_COMPLETE_FINAL = $(BANK7_COMPLETE)
BANK7_COMPLETE_PATCH = bank7_complete_phase_ignored
BANK3_COMPLETE = $(call complete_spare,3)
BANK3_COMPLETE_FINAL = $(BANK3_COMPLETE)
BANK3_COMPLETE_PATCH = bank3_complete_phase_ignored

# Each proof is a fresh start of 18 steps and a hold start of 2 steps, in a
# target named after the patch
define mutant_proof
.PHONY: mutant-proof-$$($(1)_PATCH)
mutant-proof-$$($(1)_PATCH): $(3)
	$$($(1)) $$(PROVE) $$(PROOFS_DIR)/$$($(1)_PATCH)/fresh $(2) $$(MUTANTS)/$$($(1)_PATCH).patch fresh 18
	$$($(1)) $$(PROVE) $$(PROOFS_DIR)/$$($(1)_PATCH)/hold $(2) $$(MUTANTS)/$$($(1)_PATCH).patch hold 2
endef

$(foreach mutant,$(PROVED) BANK6_WRITE_VALID,$(eval $(call mutant_proof,$(mutant),$(ECO3_DIR)/release/rtl,$(ECO3_DIR)/release/sources.stamp)))
$(eval $(call mutant_proof,BANK0_RESET,$(ECO3_DIR)/eco2/rtl,$(ECO3_DIR)/eco2/sources.stamp))

# The hold start alone, which does not pass yet
define hold_proof
.PHONY: mutant-proof-hold-$$($(1)_PATCH)
mutant-proof-hold-$$($(1)_PATCH): $$(ECO3_DIR)/release/sources.stamp
	$$($(1)) $$(PROVE) $$(PROOFS_DIR)/$$($(1)_PATCH)/hold $$(ECO3_DIR)/release/rtl $$(MUTANTS)/$$($(1)_PATCH).patch hold 2
endef

$(foreach mutant,$(BANK_READS),$(eval $(call hold_proof,$(mutant))))

# Mutants proved from power-up, where the search for an invariant is limited in seconds. The
# response register follows the read-back word one core cycle late, and the ring takes it only
# at the acknowledge. Since ECO 3 samples the ring's view of the core reset on the falling edge,
# no revision's search ends within the limit, so these proofs stay open (signoff/pending).
REACH_SECONDS = 1800
RESPONSE_HOLD_PATCH = response_hold_inverted
REACH_PROOFS = base:$(ECO3_DIR)/release/rtl: final:$(ECO3_DIR)/release/rtl:SFB_FINAL
REACH_ECO_PROOFS = base_eco1:$(ECO3_DIR)/eco1/rtl: final_eco1:$(ECO3_DIR)/eco1/rtl:SFB_FINAL \
	base_eco2:$(ECO3_DIR)/eco2/rtl: final_eco2:$(ECO3_DIR)/eco2/rtl:SFB_FINAL

define reach_proof
.PHONY: mutant-proof-reach-$(1)-$$($(2)_PATCH)
mutant-proof-reach-$(1)-$$($(2)_PATCH): $(5)
	$$($(2)) MITER_DEFINES=$(4) $$(PROVE) $$(PROOFS_DIR)/$(1)/$$($(2)_PATCH)/reach $(3) \
		$$(MUTANTS)/$$($(2)_PATCH).patch reach $$(REACH_SECONDS)
endef

reach_words = $(subst :, ,$(1))
$(foreach proof,$(REACH_PROOFS),$(eval $(call reach_proof,$(word 1,$(call reach_words,$(proof))),RESPONSE_HOLD,\
	$(word 2,$(call reach_words,$(proof))),$(word 3,$(call reach_words,$(proof))),$$(ECO3_DIR)/release/sources.stamp)))
$(foreach proof,$(REACH_ECO_PROOFS),$(eval $(call reach_proof,$(word 1,$(call reach_words,$(proof))),RESPONSE_HOLD,\
	$(word 2,$(call reach_words,$(proof))),$(word 3,$(call reach_words,$(proof))),$$(ECO3_ALL_SOURCES))))

$(eval $(call reach_proof,fast,RESPONSE_HOLD,$(ECO3_DIR)/fast/rtl,SFB_FINAL,$$(ECO3_DIR)/fast/sources.stamp))
$(eval $(call reach_proof,fast_lp,RESPONSE_HOLD,$(ECO3_DIR)/fast_lp/rtl,SFB_FINAL,$$(ECO3_DIR)/fast_lp/sources.stamp))
$(eval $(call reach_proof,compact,RESPONSE_HOLD,$(ECO3_DIR)/compact/rtl,SFB_FINAL,$$(ECO3_DIR)/compact/sources.stamp))

# The read-back register loaded at every core edge. The gated coefficient RAM of the low-power fast
# grade keeps its read word until its next access, so that RAM's reads are cut, and each cut read is
# held until the next one.
READBACK_PENDING = MITER_READS=u_coef.u_ram.u_macro
READBACK_PENDING_PATCH = readback_pending_stuck
$(eval $(call reach_proof,fast_lp,READBACK_PENDING,$(ECO3_DIR)/fast_lp/rtl,SFB_FINAL,$$(ECO3_DIR)/fast_lp/sources.stamp))

.PHONY: mutant-proofs-reach mutant-proofs-reach-eco mutant-proofs-reach-fast mutant-proofs-reach-fast-lp
mutant-proofs-reach: $(foreach proof,$(REACH_PROOFS),mutant-proof-reach-$(word 1,$(call reach_words,$(proof)))-$(RESPONSE_HOLD_PATCH))

mutant-proofs-reach-eco: $(foreach proof,$(REACH_ECO_PROOFS),mutant-proof-reach-$(word 1,$(call reach_words,$(proof)))-$(RESPONSE_HOLD_PATCH))

mutant-proofs-reach-fast: mutant-proof-reach-fast-$(RESPONSE_HOLD_PATCH)

mutant-proofs-reach-fast-lp: mutant-proof-reach-fast_lp-$(RESPONSE_HOLD_PATCH)

# Not proved on the low-power fast grade, see the section Results of the proofs' guide
.PHONY: mutant-proofs-open-fast-lp
mutant-proofs-open-fast-lp: mutant-proof-reach-fast_lp-$(READBACK_PENDING_PATCH)

# The same proofs on the final revision and on the patched copies of the ECO revisions. A final
# revision takes the settings named with _FINAL.
FINAL_PROOFS = SLOT_PHASE BANK0_UPDATE_VALID SUM_VALID BANK3_COMPLETION_VALID BANK4_COMPLETION_VALID
ECO_PROOFS = base_eco1:eco1:SLOT_PHASE base_eco1:eco1:BANK0_UPDATE_VALID base_eco1:eco1:SUM_VALID \
	base_eco1:eco1:BANK3_COMPLETION_VALID final_eco1:eco1:SLOT_PHASE final_eco1:eco1:BANK0_UPDATE_VALID \
	final_eco1:eco1:SUM_VALID final_eco1:eco1:BANK3_COMPLETION_VALID \
	base_eco2:eco2:SLOT_PHASE base_eco2:eco2:BANK0_UPDATE_VALID base_eco2:eco2:SUM_VALID \
	base_eco2:eco2:BANK3_COMPLETION_VALID final_eco2:eco2:SLOT_PHASE final_eco2:eco2:BANK0_UPDATE_VALID \
	final_eco2:eco2:SUM_VALID final_eco2:eco2:BANK3_COMPLETION_VALID \
	base_eco1:eco1:BANK4_COMPLETION_VALID final_eco1:eco1:BANK4_COMPLETION_VALID \
	base_eco2:eco2:BANK4_COMPLETION_VALID final_eco2:eco2:BANK4_COMPLETION_VALID

# The fast grades and the compact derivative hold the final revisions' correction, so they take
# their settings too
final_like = $(findstring final,$(1))$(filter fast fast_lp compact,$(1))

define revision_proof
.PHONY: mutant-proof-$(1)-$$($(3)_PATCH)
mutant-proof-$(1)-$$($(3)_PATCH): $(4)
	$$($(3)$(if $(call final_like,$(1)),_FINAL)) MITER_DEFINES=$(if $(call final_like,$(1)),SFB_FINAL) $$(PROVE) \
		$$(PROOFS_DIR)/$(1)/$$($(3)_PATCH)/fresh $(2) $$(MUTANTS)/$$($(3)_PATCH).patch fresh 18
	$$($(3)$(if $(call final_like,$(1)),_FINAL)) MITER_DEFINES=$(if $(call final_like,$(1)),SFB_FINAL) $$(PROVE) \
		$$(PROOFS_DIR)/$(1)/$$($(3)_PATCH)/hold $(2) $$(MUTANTS)/$$($(3)_PATCH).patch hold 2
endef

$(foreach mutant,$(FINAL_PROOFS),$(eval $(call revision_proof,final,$(ECO3_DIR)/release/rtl,$(mutant),$$(ECO3_DIR)/release/sources.stamp)))
$(foreach proof,$(ECO_PROOFS),$(eval $(call revision_proof,$(word 1,$(subst :, ,$(proof))),\
	$(ECO3_DIR)/$(word 2,$(subst :, ,$(proof)))/rtl,$(word 3,$(subst :, ,$(proof))),$$(ECO3_ALL_SOURCES))))

# The same five on the fast grade's copy, and the completion flags that its draws name
FAST_PROOFS = $(FINAL_PROOFS) BANK7_COMPLETE BANK3_COMPLETE
$(foreach mutant,$(FAST_PROOFS),$(eval $(call revision_proof,fast,$(ECO3_DIR)/fast/rtl,$(mutant),$$(ECO3_DIR)/fast/sources.stamp)))

# The same on the low-power fast grade's copy. The proof's own RAM wrappers replace the gated ones,
# so these proofs leave the clock gates out and rest on the enable proof for them.
FAST_LP_PROOFS = $(FAST_PROOFS)
$(foreach mutant,$(FAST_LP_PROOFS),$(eval $(call revision_proof,fast_lp,$(ECO3_DIR)/fast_lp/rtl,$(mutant),$$(ECO3_DIR)/fast_lp/sources.stamp)))

# The compact derivative: the sequencer's and collector's proofs, and a pair's update and completion
# flags. The proof's own pair wrapper replaces the gated one, as for the low-power fast grade.
PAIR0_UPDATE_VALID_FINAL = MITER_CHECK=gen_pair[0].u_pair.update_valid
PAIR0_UPDATE_VALID_PATCH = pair0_update_valid_unreset
PAIR3_COMPLETION_VALID_FINAL = MITER_CHECK=gen_pair[3].u_pair.completion_valid $(CORRECT_SPARE)
PAIR3_COMPLETION_VALID_PATCH = pair3_completion_valid_unreset
COMPACT_PROOFS = SLOT_PHASE SUM_VALID PAIR0_UPDATE_VALID PAIR3_COMPLETION_VALID
$(foreach mutant,$(COMPACT_PROOFS),$(eval $(call revision_proof,compact,$(ECO3_DIR)/compact/rtl,$(mutant),$$(ECO3_DIR)/compact/sources.stamp)))

.PHONY: mutant-proofs-compact
mutant-proofs-compact: $(foreach mutant,$(COMPACT_PROOFS),mutant-proof-compact-$($(mutant)_PATCH))

.PHONY: mutant-proofs-reach-compact
mutant-proofs-reach-compact: mutant-proof-reach-compact-$(RESPONSE_HOLD_PATCH)

.PHONY: mutant-proofs mutant-proofs-final mutant-proofs-eco mutant-proofs-fast mutant-proofs-open mutant-proofs-fail
mutant-proofs: $(foreach mutant,$(PROVED),mutant-proof-$($(mutant)_PATCH))

mutant-proofs-final: $(foreach mutant,$(FINAL_PROOFS),mutant-proof-final-$($(mutant)_PATCH))

mutant-proofs-eco: $(foreach proof,$(ECO_PROOFS),mutant-proof-$(word 1,$(subst :, ,$(proof)))-$($(word 3,$(subst :, ,$(proof)))_PATCH))

mutant-proofs-fast: $(foreach mutant,$(FAST_PROOFS),mutant-proof-fast-$($(mutant)_PATCH))

.PHONY: mutant-proofs-fast-lp
mutant-proofs-fast-lp: $(foreach mutant,$(FAST_LP_PROOFS),mutant-proof-fast_lp-$($(mutant)_PATCH))

# Not proved, see the section Results of the proofs' guide
mutant-proofs-open: mutant-proof-$(BANK6_WRITE_VALID_PATCH) mutant-proof-$(BANK0_RESET_PATCH) \
	$(foreach mutant,$(BANK_READS),mutant-proof-hold-$($(mutant)_PATCH))

# Each start must fail, not stay undecided, on a mutant that changes the
# ports: the fresh start where a reset value changes, the hold start where a
# register keeps counting through a held reset. A fresh start that asks for
# agreement too early must fail deep in the reset. With the final settings,
# the hold start must fail where the sum, a correction stage or the result
# changes while its valid flag is high.
mutant-proofs-fail: $(ECO3_DIR)/release/sources.stamp
	status=0; $(PROVE) $(PROOFS_DIR)/out_i_reset/fresh $(ECO3_DIR)/release/rtl $(MUTANTS)/out_i_reset_bit0.patch \
		fresh 18 || status=$$?; test $$status -eq 1
	status=0; MITER_CHECK=u_sequencer.clear_address $(PROVE) $(PROOFS_DIR)/clear_address/hold $(ECO3_DIR)/release/rtl \
		$(MUTANTS)/clear_address_unreset.patch hold 2 || status=$$?; test $$status -eq 1
	status=0; $(SLOT_PHASE) MITER_SETTLE=4 $(PROVE) $(PROOFS_DIR)/slot_phase_early/fresh $(ECO3_DIR)/release/rtl \
		$(MUTANTS)/slot_phase_unreset.patch fresh 18 || status=$$?; test $$status -eq 1
	status=0; $(PROVE) $(PROOFS_DIR)/response_hold_flipped/reach $(ECO3_DIR)/release/rtl \
		$(MUTANTS)/response_hold_bit0_flipped.patch reach $(REACH_SECONDS) || status=$$?; test $$status -eq 1
	for mutant in collect_sum_flipped iq_offset_i_dropped iq_result_i_flipped; do \
		status=0; $(CORRECT_SPARE) MITER_DEFINES=SFB_FINAL $(PROVE) $(PROOFS_DIR)/final/$$mutant/hold $(ECO3_DIR)/release/rtl \
			$(MUTANTS)/$$mutant.patch hold 2 || status=$$?; test $$status -eq 1 || exit 1; \
	done

# The completion flag's settings must not hide a flag that a hit changes: bank 7 completing at
# offset 1 must fail the hold start on the fast grade's copy
.PHONY: mutant-proofs-fast-fail
mutant-proofs-fast-fail: $(ECO3_DIR)/fast/sources.stamp
	status=0; $(BANK7_COMPLETE) MITER_DEFINES=SFB_FINAL $(PROVE) $(PROOFS_DIR)/fast/bank7_complete_offset_one/hold \
		$(ECO3_DIR)/fast/rtl $(MUTANTS)/bank7_complete_offset_one.patch hold 2 || status=$$?; test $$status -eq 1

# The same on the low-power fast grade's copy
.PHONY: mutant-proofs-fast-lp-fail
mutant-proofs-fast-lp-fail: $(ECO3_DIR)/fast_lp/sources.stamp
	status=0; $(BANK7_COMPLETE) MITER_DEFINES=SFB_FINAL $(PROVE) $(PROOFS_DIR)/fast_lp/bank7_complete_offset_one/hold \
		$(ECO3_DIR)/fast_lp/rtl $(MUTANTS)/bank7_complete_offset_one.patch hold 2 || status=$$?; test $$status -eq 1
