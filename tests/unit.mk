# Unit benches

UNIT_DIR = $(PROJECT_DIR)/build/unit
UNIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_MODELS = -DFUNCTIONAL -DUNIT_DELAY= $(UNIT_CELLS)/primitives.v $(UNIT_CELLS)/sky130_fd_sc_hd.v \
	$(PROJECT_DIR)/tb/models/sfb_sram_rules_pkg.sv $(PROJECT_DIR)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

PAIR_UNITS = sfb_clock_gate.v sfb_saturating_add.v sfb_pair_ram.v sfb_bank_pair.v
PAIR_BENCH = $(PROJECT_DIR)/tests/pair/pair_tb.sv
PAIR_INDEXES ?= 0 1 2 3
PAIR_SEEDS ?= 1 2 3

COEF_UNITS = sfb_clock_gate.v sfb_coef_ram.v sfb_coef_store.v
COEF_BENCH = $(PROJECT_DIR)/tests/coef/coef_tb.sv
COEF_SEEDS ?= 1 2 3
COEF_COPIES = fast_lp:$(FAST_LP_DIR) compact:$(COMPACT_DIR)

# Write a file list: $(call unit_list,LIST,RTL_DIR,UNITS,BENCH)
unit_list = mkdir -p $(dir $(1)) && printf '%s\n' $(UNIT_MODELS) $(addprefix $(2)/,$(3)) $(4) > $(1)

# Run one bench and print its verdict: $(call unit_run,LIST,TOP,SEED,LOG,ARGUMENTS,NAME)
unit_run = $(UNIT_SIMULATION) $(1) $(2) $(3) +seed=$(3) $(5) > $(4) 2>&1 || true; echo "$(6): $$(tail -1 $(4))"

# A run passes on the simulator's exit code 0 with the verdict as its last line
unit_passes = $(UNIT_SIMULATION) $(1) $(2) $(3) +seed=$(3) $(5) > $(4) 2>&1 && [ "$$(tail -1 $(4))" = "$(6)" ]

# Bank pair bench on the compact copy, every pair index and seed
.PHONY: pair-bench
pair-bench: $(COMPACT_SOURCES)
	@echo "Bank pair bench on $(COMPACT_DIR)/rtl"
	$(call unit_list,$(UNIT_DIR)/pair/files.f,$(COMPACT_DIR)/rtl,$(PAIR_UNITS),$(PAIR_BENCH))
	@failed=0; \
	for index in $(PAIR_INDEXES); do for seed in $(PAIR_SEEDS); do \
		log=$(UNIT_DIR)/pair/index$$index.seed$$seed.log; \
		if $(call unit_passes,$(UNIT_DIR)/pair/files.f,pair_tb,$$seed,$$log,-G INDEX=$$index,PAIR BENCH PASS); then \
			echo "PASS  INDEX $$index seed $$seed: $$(grep '^Bank pair bench:' $$log | tail -1)"; \
		else \
			echo "FAIL  INDEX $$index seed $$seed: $$(tail -1 $$log), see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; done; \
	echo "bank pair bench: $$(( $(words $(PAIR_INDEXES)) * $(words $(PAIR_SEEDS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Faulty copies of the pair unit, each of which the bench must refuse in its own case
PAIR_FAULTS = late_mark clear_once_mark unmarked_read both_banks_hit slot_mark_bit1_stuck mark_low_on_upper_writes
pair_fault_late_mark = PAIR BENCH FAIL: case C1,
pair_fault_clear_once_mark = PAIR BENCH FAIL: case C5,
pair_fault_unmarked_read = PAIR BENCH FAIL: case streaming,
pair_fault_both_banks_hit = .*both banks of the pair updated in one cycle
pair_fault_slot_mark_bit1_stuck = PAIR BENCH FAIL: case C1,
pair_fault_mark_low_on_upper_writes = PAIR BENCH FAIL: case 

define pair_fault
	@echo "Faulty copy $(1): $$(head -1 $(PROJECT_DIR)/tests/pair/$(1).patch)"
	rm -rf $(UNIT_DIR)/pair_fails/$(1) && mkdir -p $(UNIT_DIR)/pair_fails/$(1)
	cp -r $(COMPACT_DIR)/rtl $(UNIT_DIR)/pair_fails/$(1)/
	patch -s -p1 --no-backup-if-mismatch -d $(UNIT_DIR)/pair_fails/$(1) < $(PROJECT_DIR)/tests/pair/$(1).patch
	$(call unit_list,$(UNIT_DIR)/pair_fails/$(1)/files.f,$(UNIT_DIR)/pair_fails/$(1)/rtl,$(PAIR_UNITS),$(PAIR_BENCH))
	@for index in 0 3; do \
		log=$(UNIT_DIR)/pair_fails/$(1)/index$$index.log; \
		$(call unit_run,$(UNIT_DIR)/pair_fails/$(1)/files.f,pair_tb,1,$$log,-G INDEX=$$index,$(1) at INDEX $$index); \
		grep -q "^$(pair_fault_$(1))" $$log || { echo "FAIL  $(1) at INDEX $$index: no '$(pair_fault_$(1))' line"; exit 1; }; \
	done

endef

.PHONY: pair-bench-fails
pair-bench-fails: $(COMPACT_SOURCES)
	$(foreach fault,$(PAIR_FAULTS),$(call pair_fault,$(fault)))
	@echo "Bank pair bench refused the $(words $(PAIR_FAULTS)) faulty copies, as it must"

# Coefficient store test on both copies
define coef_copy
	$(call unit_list,$(UNIT_DIR)/coef/$(1)/files.f,$(2)/rtl,$(COEF_UNITS),$(COEF_BENCH))
	@for seed in $(COEF_SEEDS); do \
		log=$(UNIT_DIR)/coef/$(1)/seed$$seed.log; \
		if $(call unit_passes,$(UNIT_DIR)/coef/$(1)/files.f,coef_tb,$$seed,$$log,,COEF STORE TEST PASS); then \
			echo "PASS  $(1) seed $$seed: $$(grep '^Coefficient store test:' $$log | tail -1)"; \
		else \
			echo "FAIL  $(1) seed $$seed: $$(tail -1 $$log), see $$log"; exit 1; \
		fi; \
	done

endef

.PHONY: coef-store-test
coef-store-test: $(FAST_LP_SOURCES) $(COMPACT_SOURCES)
	@echo "Coefficient store test on the fast_lp and compact copies"
	$(foreach copy,$(COEF_COPIES),$(call coef_copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy)))))
	@echo "coefficient store test: $(words $(COEF_COPIES)) copies passed"

# The drawn survivor with the read-back load held on, which the test must refuse on both copies
COEF_MUTANT = $(PROJECT_DIR)/tests/coef/readback_pending_stuck.patch
coef_mutant_message = COEF STORE TEST FAIL: .*: readback [0-9]* cycles after the READ of word

define coef_mutant
	rm -rf $(UNIT_DIR)/coef_fails/$(1) && mkdir -p $(UNIT_DIR)/coef_fails/$(1)
	cp -r $(2)/rtl $(UNIT_DIR)/coef_fails/$(1)/
	patch -s -p1 --no-backup-if-mismatch -d $(UNIT_DIR)/coef_fails/$(1) < $(COEF_MUTANT)
	$(call unit_list,$(UNIT_DIR)/coef_fails/$(1)/files.f,$(UNIT_DIR)/coef_fails/$(1)/rtl,$(COEF_UNITS),$(COEF_BENCH))
	$(call unit_run,$(UNIT_DIR)/coef_fails/$(1)/files.f,coef_tb,1,$(UNIT_DIR)/coef_fails/$(1)/seed1.log,,mutant on $(1))
	grep -q "^$(coef_mutant_message)" $(UNIT_DIR)/coef_fails/$(1)/seed1.log

endef

.PHONY: coef-store-test-fails
coef-store-test-fails: $(FAST_LP_SOURCES) $(COMPACT_SOURCES)
	@echo "Coefficient store test on the read-back mutant: $$(head -1 $(COEF_MUTANT))"
	$(foreach copy,$(COEF_COPIES),$(call coef_mutant,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy)))))
	@echo "Coefficient store test refused the mutant on both copies, as it must"

# Core-owned writes that meet the assertion of core_rst_n, on the whole block of every revision
RESET_WRITE_BENCH = $(PROJECT_DIR)/tests/reset_write/reset_write_tb.sv
RESET_WRITE_REVS = base final base_eco1 final_eco1 base_eco2 final_eco2 fast fast_lp compact
RESET_WRITE_UNMENDED_REVS = base_eco2 fast fast_lp compact
RESET_WRITE_SOURCES = eco-sources eco2-sources fast-sources fast-lp-sources compact-sources eco3-sources
RESET_WRITE_THREADS ?= 2
RESET_WRITE_FROZEN_BRIDGE = $(PROJECT_DIR)/rtl/sfb_reg_bridge.v
RESET_WRITE_UNMENDED_BRIDGE = $(UNIT_DIR)/reset_write_fails/sfb_reg_bridge.v
reset_write_refused = RESET WRITE FAIL: case [0-9]* reset at symbol 3, [A-Z_]* = 0x[0-9a-f]*, core_rst_n [0-9.]* ns before the edge of symbol 3, core phase [0-9.]*: status 0 where 1 is expected

# Write a revision's file list from its design file, the clock gate's cell models first and the
# SRAM models of its bench, with BRIDGE in place of its register bridge if given:
# $(call reset_write_list,REV,LIST,BRIDGE)
reset_write_list = mkdir -p $(dir $(2)) && printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(UNIT_CELLS)/primitives.v \
	$(UNIT_CELLS)/sky130_fd_sc_hd.v > $(2) && python3 -c 'import json, sys; \
root, revision, bench, bridge = sys.argv[1:5]; \
design = json.load(open(root + "/designs/" + revision + ".json")); \
defines = dict.fromkeys(design["defines"] + design["bench"]["defines"]); \
models = [name for name in design["bench"]["files"] if "/models/" in name]; \
files = [bridge if bridge and name.endswith("/sfb_reg_bridge.v") else root + "/" + name for name in models + design["files"]]; \
print("\n".join(["-D" + name for name in defines] + files + [bench]))' \
	$(PROJECT_DIR) $(1) $(RESET_WRITE_BENCH) '$(3)' >> $(2)

# Plusargs of a revision's clock periods: $(call reset_write_clocks,REV)
reset_write_clocks = python3 -c 'import json, sys; \
periods = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}; \
print("+core_period_ns=%g +ring_period_ns=%g" % (periods["core_clk"], periods["ring_clk"]))' $(PROJECT_DIR)/designs/$(1).json

.PHONY: reset-write-test
reset-write-test: $(RESET_WRITE_SOURCES)
	@echo "Reset write test on the RTL of $(words $(RESET_WRITE_REVS)) revisions"
	@failed=0; \
	for rev in $(RESET_WRITE_REVS); do \
		work=$(UNIT_DIR)/reset_write/$$rev; \
		$(call reset_write_list,$$rev,$$work/files.f,); \
		clocks=$$($(call reset_write_clocks,$$rev)); \
		started=$$SECONDS; \
		if SIM_THREADS=$(RESET_WRITE_THREADS) $(call unit_passes,$$work/files.f,reset_write_tb,1,$$work/run.log,$$clocks,RESET WRITE PASS); then \
			echo "PASS  $$rev at $$clocks: $$(grep '^Reset write test: [0-9]' $$work/run.log), $$((SECONDS - started)) s"; \
		else \
			echo "FAIL  $$rev at $$clocks: $$(grep -m1 '^RESET WRITE FAIL' $$work/run.log || tail -1 $$work/run.log), see $$work/run.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "reset write test: $$(( $(words $(RESET_WRITE_REVS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The frozen register bridge of rtl/ accepts a core-owned write whose symbol 3 comes at the first
# ring_clk edge after the assertion, and the test must refuse it on every revision it runs. The
# copy takes the scan mode input that ECO 3's top level connects, and leaves it unread.
.PHONY: reset-write-test-fails
reset-write-test-fails: $(RESET_WRITE_SOURCES)
	@echo "Reset write test with the frozen bridge on $(RESET_WRITE_UNMENDED_REVS)"
	mkdir -p $(dir $(RESET_WRITE_UNMENDED_BRIDGE))
	sed 's/^\( *input *core_underflow\)$$/\1,\n    input             test_mode/' $(RESET_WRITE_FROZEN_BRIDGE) > $(RESET_WRITE_UNMENDED_BRIDGE)
	grep -q 'input *test_mode' $(RESET_WRITE_UNMENDED_BRIDGE)
	@for rev in $(RESET_WRITE_UNMENDED_REVS); do \
		work=$(UNIT_DIR)/reset_write_fails/$$rev; \
		$(call reset_write_list,$$rev,$$work/files.f,$(RESET_WRITE_UNMENDED_BRIDGE)); \
		grep -qx '$(RESET_WRITE_UNMENDED_BRIDGE)' $$work/files.f; \
		clocks=$$($(call reset_write_clocks,$$rev)); \
		SIM_THREADS=$(RESET_WRITE_THREADS) $(UNIT_SIMULATION) $$work/files.f reset_write_tb 1 +seed=1 $$clocks > $$work/run.log 2>&1 || true; \
		echo "$$rev at $$clocks: $$(grep '^Reset write test: [0-9]' $$work/run.log)"; \
		grep -m1 "^$(reset_write_refused)" $$work/run.log \
			|| { echo "FAIL  $$rev: no '$(reset_write_refused)' line, see $$work/run.log"; exit 1; }; \
	done
	@echo "Reset write test refused the frozen bridge on $(words $(RESET_WRITE_UNMENDED_REVS)) revisions, as it must"
