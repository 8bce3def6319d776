# Limpet-SFB

PROJECT_DIR := $(CURDIR)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk
include tools/eco.mk

# ============================================================================
# Flow: synthesis, floorplan, scan and placement
# ============================================================================

REV ?= base
THREADS ?= 8
export OMP_NUM_THREADS := $(THREADS)

FLOW_ROOT ?= $(PROJECT_DIR)/build/flow
FLOW_BUILD_DIR = $(FLOW_ROOT)/$(REV)
# Layout of the revision before ECO 3, which the ECO edits and the ECO 1 and ECO 2 layouts start from
UNMENDED_DIR = $(FLOW_BUILD_DIR)/unmended
RUNTIME_LIB_DIR = $(FLOW_ROOT)/lib
ORFS_DIR = $(FLOW_BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/sky130hd/$(REV)/base
ORFS_REPORTS = $(ORFS_DIR)/reports/sky130hd/$(REV)/base
ORFS_LOGS = $(ORFS_DIR)/logs/sky130hd/$(REV)/base

RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
DEFINES_base =
DEFINES_final = SFB_FINAL

# ECO 1 revisions: the release 1.0 revision of the same name, with the RTL and the bench patched
# by eco/ in a copy under build/eco1/. They are built from the release layouts, not by the flow.
ECO_REVS = base_eco1 final_eco1
ECO_DIR = $(PROJECT_DIR)/build/eco1
ECO_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(wildcard $(PROJECT_DIR)/eco/bench.patch)
ECO_SOURCES = $(ECO_DIR)/sources.stamp
ifneq ($(filter $(REV),$(ECO_REVS)),)
RELEASE_REV = $(REV:_eco1=)
RELEASE_BUILD_DIR = $(FLOW_ROOT)/$(RELEASE_REV)
RTL_FILES := $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
DEFINES_$(REV) = $(DEFINES_$(RELEASE_REV))
FLOW_CONFIG = $(PROJECT_DIR)/flow/$(RELEASE_REV)/config.mk
SYNTHESIS = $(SYNTHESIS_ECO)
SYNTH_EXTRA = SYNTH_LIKE=$(FLOW_BUILD_DIR)/release_choices.txt SYNTH_CHOICES=
SYNTH_STAMP_EXTRA = $(PROJECT_DIR)/tools/synth_eco.tcl $(PROJECT_DIR)/tools/eco.mk $(FLOW_BUILD_DIR)/release_choices.txt
CHECK_PLACEMENT_DEF = $(FLOW_BUILD_DIR)/final.def
COPY_SOURCES = $(ECO_SOURCES)
endif

# ECO 2 revisions: the ECO 1 revision of the same name with ECO 2's patches applied after ECO 1's,
# in a copy under build/eco2/. They are edited into the ECO 1 layouts in metal only.
ECO2_REVS = base_eco2 final_eco2
ECO2_DIR = $(PROJECT_DIR)/build/eco2
ECO2_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(PROJECT_DIR)/eco/bench.patch $(PROJECT_DIR)/eco/rtl_eco2.patch \
	$(wildcard $(PROJECT_DIR)/eco/bench_eco2.patch)
ECO2_SOURCES = $(ECO2_DIR)/sources.stamp
ifneq ($(filter $(REV),$(ECO2_REVS)),)
RELEASE_REV = $(REV:_eco2=)
RELEASE_BUILD_DIR = $(FLOW_ROOT)/$(RELEASE_REV)
ECO1_REV = $(REV:_eco2=_eco1)
ECO1_BUILD_DIR = $(FLOW_ROOT)/$(ECO1_REV)
RTL_FILES := $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO2_DIR)/rtl/%,$(RTL_FILES))
DEFINES_$(REV) = $(DEFINES_$(RELEASE_REV))
FLOW_CONFIG = $(PROJECT_DIR)/flow/$(RELEASE_REV)/config.mk
SYNTHESIS = $(SYNTHESIS_ECO)
SYNTH_EXTRA = SYNTH_LIKE=$(FLOW_BUILD_DIR)/release_choices.txt SYNTH_CHOICES=
SYNTH_STAMP_EXTRA = $(PROJECT_DIR)/tools/synth_eco.tcl $(PROJECT_DIR)/tools/eco.mk $(FLOW_BUILD_DIR)/release_choices.txt
CHECK_PLACEMENT_DEF = $(FLOW_BUILD_DIR)/final.def
COPY_SOURCES = $(ECO2_SOURCES)
endif

# Fast grade: the function of final_eco2 with core_clk at 100 MHz, laid out from its own netlist in
# the base outline. Its RTL is the ECO 2 copy with the grade's own patch (fast/rtl.patch) applied
# last, in a copy under build/fast/; its constraints are in constraints/fast/. FAST_RTL_PATCH= builds
# the unchanged final_eco2 function with the fast constraints, the grade's trial.
FAST_REVS = fast fast_lp compact
FAST_DIR ?= $(PROJECT_DIR)/build/fast
FAST_RTL_PATCH ?= $(PROJECT_DIR)/fast/rtl.patch
FAST_PATCHES = $(ECO2_PATCHES) $(FAST_RTL_PATCH)
FAST_SOURCES = $(FAST_DIR)/sources.stamp
CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
SIGNOFF_CONFIG = signoff/limpet_sfb.toml -D variant=$(REV)
ifeq ($(REV),fast)
RTL_FILES := $(patsubst $(PROJECT_DIR)/rtl/%,$(FAST_DIR)/rtl/%,$(RTL_FILES))
COPY_SOURCES = $(FAST_SOURCES)
SIGNOFF_CONFIG = signoff/limpet_sfb_fast.toml
endif

# Low-power fast grade: the fast grade with each SRAM's clock gated to the cycles in which one of
# its ports is selected. Its own patch (fast_lp/rtl.patch) is applied after the fast grade's, in a
# copy under build/fast_lp/, and moves the prefix adder into a file of its own.
FAST_LP_DIR ?= $(PROJECT_DIR)/build/fast_lp
FAST_LP_RTL_PATCH ?= $(PROJECT_DIR)/fast_lp/rtl.patch
FAST_LP_PATCHES = $(FAST_PATCHES) $(FAST_LP_RTL_PATCH)
FAST_LP_SOURCES = $(FAST_LP_DIR)/sources.stamp
FAST_LP_NEW_FILES = sfb_saturating_add.v
ifeq ($(REV),fast_lp)
RTL_FILES := $(sort $(patsubst $(PROJECT_DIR)/rtl/%,$(FAST_LP_DIR)/rtl/%,$(RTL_FILES)) \
	$(addprefix $(FAST_LP_DIR)/rtl/,$(FAST_LP_NEW_FILES)))
COPY_SOURCES = $(FAST_LP_SOURCES)
SIGNOFF_CONFIG = signoff/limpet_sfb_fast_lp.toml
endif

# Compact derivative: the low-power fast grade with logical banks b and b + 4 sharing one 512-word
# SRAM, a logical bank clear and an outline of its own. Its patch (compact/rtl.patch) is applied
# after the low-power fast grade's, in a copy under build/compact/; it replaces the bank unit and its
# RAM wrapper by the bank pair unit and its wrapper.
COMPACT_DIR ?= $(PROJECT_DIR)/build/compact
COMPACT_RTL_PATCH ?= $(PROJECT_DIR)/compact/rtl.patch
COMPACT_PATCHES = $(FAST_LP_PATCHES) $(COMPACT_RTL_PATCH)
COMPACT_SOURCES = $(COMPACT_DIR)/sources.stamp
COMPACT_NEW_FILES = sfb_bank_pair.v sfb_pair_ram.v
COMPACT_REMOVED_FILES = sfb_bank.v sfb_bank_ram.v
ifeq ($(REV),compact)
RTL_FILES := $(sort $(filter-out $(addprefix $(COMPACT_DIR)/rtl/,$(COMPACT_REMOVED_FILES)), \
	$(patsubst $(PROJECT_DIR)/rtl/%,$(COMPACT_DIR)/rtl/%,$(RTL_FILES))) \
	$(addprefix $(COMPACT_DIR)/rtl/,$(FAST_LP_NEW_FILES) $(COMPACT_NEW_FILES)))
COPY_SOURCES = $(COMPACT_SOURCES)
SIGNOFF_CONFIG = signoff/limpet_sfb_compact.toml
endif

ifneq ($(filter $(REV),$(FAST_REVS)),)
DEFINES_$(REV) = SFB_FINAL
CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/fast
endif

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_LIB_DIR)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_LIB_DIR)/$(macro).lef)
CELL_LEF = $(RUNTIME_LIB_DIR)/sky130_fd_sc_hd_cells.lef
FLOW_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(CELL_LEF) $(SRAM_LEFS)
SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

FLOW_CONFIG ?= $(PROJECT_DIR)/flow/$(REV)/config.mk
# Stage scripts and settings, whose change reruns the flow from the floorplan
FLOW_REPORTS = $(addprefix $(PROJECT_DIR)/flow/,checks.tcl handoff.tcl timing_report.tcl)
FLOW_SCRIPTS = $(filter-out $(FLOW_REPORTS),$(wildcard $(PROJECT_DIR)/flow/*.tcl)) $(PROJECT_DIR)/flow/config.mk $(FLOW_CONFIG) \
	$(wildcard $(dir $(FLOW_CONFIG))*.tcl) $(FLOW_SCRIPTS_$(REV))
FLOW_SCRIPTS_fast_lp = $(PROJECT_DIR)/flow/fast/output_region.tcl
FLOW_SCRIPTS_compact = $(PROJECT_DIR)/flow/fast/output_region.tcl $(PROJECT_DIR)/flow/fast_lp/regions.tcl \
	$(PROJECT_DIR)/flow/fast_lp/ring_outputs.tcl $(PROJECT_DIR)/flow/compact/outline.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_DIR) \
	PROJECT_DIR=$(PROJECT_DIR) FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) RUNTIME_LIB_DIR=$(RUNTIME_LIB_DIR) \
	NUM_CORES=$(THREADS) SC_LEF=$(CELL_LEF) $(PNR_ORFS_VARS)

# Flow settings read by the scripts that run outside the stages
FLOW_ENV = $(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)$$/\1="\2"/p' $(PROJECT_DIR)/flow/config.mk $(FLOW_CONFIG) | grep -v '\$$')
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Rewrite a stamp only when the content of its inputs changes, so stages rerun on content alone
# The new stamp is written under the shell's own number, so makes that run side by side agree
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(1); echo "$(2)"; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: synth fit floorplan place-gp place cts grt route final timing-report ci-flow flow-checks flow-checks-fails equivalence early-signoff \
	check-floorplan check-floorplan-fails check-placement picture picture-routed clock-report handoff views clean-flow FORCE \
	outline-attempts outline-attempts-fails outline-pictures region-usage region-usage-fails
FORCE:

synth: $(FLOW_BUILD_DIR)/synth.v
fit: $(FLOW_BUILD_DIR)/fit.rpt
floorplan: $(FLOW_BUILD_DIR)/floorplan.def
place-gp: $(FLOW_BUILD_DIR)/place_gp.def
place: $(FLOW_BUILD_DIR)/placed.def
cts: $(FLOW_BUILD_DIR)/cts.def
grt: $(FLOW_BUILD_DIR)/grt.def
route: $(FLOW_BUILD_DIR)/routed.def
final: $(FLOW_BUILD_DIR)/final.def $(FLOW_BUILD_DIR)/final.gds

# Run-time copies of the SRAM views without their 0.04 ns input slew limit
$(RUNTIME_LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time copies of the SRAM abstracts with a gate area on every input, so antenna repair protects them
$(RUNTIME_LIB_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{print} /DIRECTION INPUT/ {print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# Run-time copy of the cell abstracts with the contacts that some leave out (see scripts/cell_lef.py)
$(CELL_LEF): $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(PROJECT_DIR)/scripts/cell_lef.py
	@mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/scripts/cell_lef.py $< $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $@.new
	mv $@.new $@

# Patched copy of the RTL and the bench for the ECO revisions, made afresh when a patch or a
# frozen source changes
.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)
$(ECO_DIR)/inputs.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.svh \
		$(PROJECT_DIR)/tb/models/*.v $(PROJECT_DIR)/tb/models/*.sv)) $(ECO_PATCHES),patched copy)
$(ECO_SOURCES): $(ECO_DIR)/inputs.stamp
	@echo "Patched copy of the RTL and the bench in $(ECO_DIR)"
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_DIR)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch --forward -d $(ECO_DIR) < $(patch);)
	cp $< $@

# Copy for the ECO 2 revisions, with ECO 2's patches applied after ECO 1's
.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)
$(ECO2_DIR)/inputs.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.svh \
		$(PROJECT_DIR)/tb/models/*.v $(PROJECT_DIR)/tb/models/*.sv)) $(ECO2_PATCHES),patched copy of ECO 2)
$(ECO2_SOURCES): $(ECO2_DIR)/inputs.stamp
	@echo "Patched copy of the RTL and the bench for ECO 2 in $(ECO2_DIR)"
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO2_DIR)/
	$(foreach patch,$(ECO2_PATCHES),patch -p1 --no-backup-if-mismatch --forward -d $(ECO2_DIR) < $(patch);)
	cp $< $@

# Copy for the fast grade, with its own patch applied after ECO 2's
.PHONY: fast-sources
fast-sources: $(FAST_SOURCES)
$(FAST_DIR)/inputs.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.svh \
		$(PROJECT_DIR)/tb/models/*.v $(PROJECT_DIR)/tb/models/*.sv)) $(FAST_PATCHES),patched copy of the fast grade)
$(FAST_SOURCES): $(FAST_DIR)/inputs.stamp
	@echo "Patched copy of the RTL and the bench for the fast grade in $(FAST_DIR)"
	rm -rf $(FAST_DIR)/rtl $(FAST_DIR)/tb
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(FAST_DIR)/
	$(foreach patch,$(FAST_PATCHES),patch -p1 --no-backup-if-mismatch --forward -d $(FAST_DIR) < $(patch);)
	cp $< $@

# Copy for the low-power fast grade, with its own patch applied after the fast grade's
.PHONY: fast-lp-sources
fast-lp-sources: $(FAST_LP_SOURCES)
$(FAST_LP_DIR)/inputs.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.svh \
		$(PROJECT_DIR)/tb/models/*.v $(PROJECT_DIR)/tb/models/*.sv)) $(FAST_LP_PATCHES),patched copy of the low-power fast grade)
$(FAST_LP_SOURCES): $(FAST_LP_DIR)/inputs.stamp
	@echo "Patched copy of the RTL and the bench for the low-power fast grade in $(FAST_LP_DIR)"
	rm -rf $(FAST_LP_DIR)/rtl $(FAST_LP_DIR)/tb
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(FAST_LP_DIR)/
	$(foreach patch,$(FAST_LP_PATCHES),patch -p1 --no-backup-if-mismatch --forward -d $(FAST_LP_DIR) < $(patch);)
	cp $< $@

# Copy for the compact derivative, with its own patch applied after the low-power fast grade's
.PHONY: compact-sources
compact-sources: $(COMPACT_SOURCES)
$(COMPACT_DIR)/inputs.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*.svh \
		$(PROJECT_DIR)/tb/models/*.v $(PROJECT_DIR)/tb/models/*.sv)) $(COMPACT_PATCHES),patched copy of the compact derivative)
$(COMPACT_SOURCES): $(COMPACT_DIR)/inputs.stamp
	@echo "Patched copy of the RTL and the bench for the compact derivative in $(COMPACT_DIR)"
	rm -rf $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(COMPACT_DIR)/
	$(foreach patch,$(COMPACT_PATCHES),patch -p1 --no-backup-if-mismatch --forward -d $(COMPACT_DIR) < $(patch);)
	cp $< $@

# ECO 3: the register bridge sees a core reset at once. Its patches are applied last to a copy of
# each family of sources (the release RTL and bench, and the copies of ECO 1, ECO 2 and each grade)
# under build/eco3/, made afresh when a file of that family changes, so that a fault planted in a
# family's copy reaches its ECO 3 copy. The bench patches of ECO 3 for the ECO 1 and ECO 2 benches
# follow the common one.
ECO3_DIR = $(PROJECT_DIR)/build/eco3
ECO3_PATCHES = $(PROJECT_DIR)/eco/rtl_eco3.patch $(wildcard $(PROJECT_DIR)/eco/bench_eco3.patch)
ECO3_ECO1_PATCHES = $(wildcard $(PROJECT_DIR)/eco/bench_eco3_eco1.patch)
ECO3_ECO2_PATCHES = $(wildcard $(PROJECT_DIR)/eco/bench_eco3_eco2.patch)
ECO3_FAMILIES = release eco1 eco2 fast fast_lp compact
ECO3_FROM_release = $(PROJECT_DIR)
ECO3_FROM_eco1 = $(ECO_DIR)
ECO3_FROM_eco2 = $(ECO2_DIR)
ECO3_FROM_fast = $(FAST_DIR)
ECO3_FROM_fast_lp = $(FAST_LP_DIR)
ECO3_FROM_compact = $(COMPACT_DIR)
ECO3_STAMP_release =
ECO3_STAMP_eco1 = $(ECO_SOURCES)
ECO3_STAMP_eco2 = $(ECO2_SOURCES)
ECO3_STAMP_fast = $(FAST_SOURCES)
ECO3_STAMP_fast_lp = $(FAST_LP_SOURCES)
ECO3_STAMP_compact = $(COMPACT_SOURCES)
ECO3_LAYERS_release = $(ECO3_PATCHES)
ECO3_LAYERS_eco1 = $(ECO3_PATCHES) $(ECO3_ECO1_PATCHES)
ECO3_LAYERS_eco2 = $(ECO3_PATCHES) $(ECO3_ECO1_PATCHES) $(ECO3_ECO2_PATCHES)
ECO3_LAYERS_fast = $(ECO3_LAYERS_eco2)
ECO3_LAYERS_fast_lp = $(ECO3_LAYERS_eco2)
ECO3_LAYERS_compact = $(ECO3_LAYERS_eco2)
ECO3_FAMILY_OF = $(strip $(if $(filter base final,$(1)),release,$(if $(filter $(ECO_REVS),$(1)),eco1,$(if $(filter $(ECO2_REVS),$(1)),eco2,$(1)))))
ECO3_FAMILY = $(call ECO3_FAMILY_OF,$(REV))
ECO3_SOURCES = $(ECO3_DIR)/$(ECO3_FAMILY)/sources.stamp
ECO3_ALL_SOURCES = $(foreach family,$(ECO3_FAMILIES),$(ECO3_DIR)/$(family)/sources.stamp)
MENDED_RTL_FILES = $(sort $(patsubst $(ECO3_FROM_$(ECO3_FAMILY))/rtl/%,$(ECO3_DIR)/$(ECO3_FAMILY)/rtl/%,$(RTL_FILES)) \
	$(ECO3_DIR)/$(ECO3_FAMILY)/rtl/sfb_clock_invert.v)
.PHONY: eco3-sources
eco3-sources: $(ECO3_ALL_SOURCES)
define eco3_copy
$(ECO3_DIR)/$(1)/inputs.stamp: FORCE $(ECO3_STAMP_$(1))
	$$(call stamp,$$(sort $$(wildcard $(ECO3_FROM_$(1))/rtl/*.v $(ECO3_FROM_$(1))/tb/*.sv $(ECO3_FROM_$(1))/tb/*.svh \
		$(ECO3_FROM_$(1))/tb/models/*.v $(ECO3_FROM_$(1))/tb/models/*.sv)) $(ECO3_LAYERS_$(1)),patched copy of ECO 3 for $(1))
$(ECO3_DIR)/$(1)/sources.stamp: $(ECO3_DIR)/$(1)/inputs.stamp
	@echo "Patched copy of the RTL and the bench for ECO 3 in $(ECO3_DIR)/$(1)"
	rm -rf $(ECO3_DIR)/$(1)/rtl $(ECO3_DIR)/$(1)/tb
	cp -r $(ECO3_FROM_$(1))/rtl $(ECO3_FROM_$(1))/tb $(ECO3_DIR)/$(1)/
	$$(foreach patch,$(ECO3_LAYERS_$(1)),patch -p1 --no-backup-if-mismatch --forward -d $(ECO3_DIR)/$(1) < $$(patch);)
	cp $$< $$@
endef
$(foreach family,$(ECO3_FAMILIES),$(eval $(call eco3_copy,$(family))))

# Synthesis
$(FLOW_BUILD_DIR)/synth.stamp: FORCE $(COPY_SOURCES) $(if $(RELEASE_REV),$(FLOW_BUILD_DIR)/release_choices.txt)
	$(call stamp,$(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(CONSTRAINTS_DIR)/flow.sdc \
		$(SYNTH_STAMP_EXTRA),$(DEFINES_$(REV)) $(SYNTHESIS_VERSION))

$(FLOW_BUILD_DIR)/synth.v: $(FLOW_BUILD_DIR)/synth.stamp $(SRAM_LIBS)
	@echo "Synthesis of $(REV)"
	rm -rf $(FLOW_BUILD_DIR)/stages && mkdir -p $(FLOW_BUILD_DIR)/stages
	SYNTH_TOP=limpet_sfb SYNTH_OUT=$@.new SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SYNTH_CELL_LIBS="$(SLOW_LIB)" \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DEFINES="$(DEFINES_$(REV))" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(CONSTRAINTS_DIR)/flow.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(FLOW_BUILD_DIR)/stages SYNTH_REGISTERS=$(FLOW_BUILD_DIR)/registers.tsv $(SYNTH_EXTRA) \
	$(SYNTHESIS) 2>&1 | tee $(FLOW_BUILD_DIR)/synth.log
	mv $@.new $@

# Choices of a synthesis of the release RTL, which must give the release netlist again, for the
# synthesis of the patched copy
ifneq ($(RELEASE_REV),)
$(FLOW_BUILD_DIR)/release_choices.txt: $(RELEASE_BUILD_DIR)/synth.v $(PROJECT_DIR)/tools/synth_eco.tcl $(SRAM_LIBS)
	@echo "Synthesis of the release RTL of $(RELEASE_REV) again, for its choices"
	rm -rf $(FLOW_BUILD_DIR)/release_again && mkdir -p $(FLOW_BUILD_DIR)/release_again
	SYNTH_TOP=limpet_sfb SYNTH_OUT=$(FLOW_BUILD_DIR)/release_again/synth.v SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SYNTH_CELL_LIBS="$(SLOW_LIB)" \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DEFINES="$(DEFINES_$(REV))" \
	SYNTH_FILES="$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))" SYNTH_SDC=$(CONSTRAINTS_DIR)/flow.sdc \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(FLOW_BUILD_DIR)/release_again/stages \
	SYNTH_REGISTERS=$(FLOW_BUILD_DIR)/release_again/registers.tsv SYNTH_LIKE= SYNTH_CHOICES=$@.new \
	$(SYNTHESIS) > $(FLOW_BUILD_DIR)/release_again/synth.log 2>&1
	cmp $(FLOW_BUILD_DIR)/release_again/synth.v $(RELEASE_BUILD_DIR)/synth.v \
		|| { echo "The release RTL no longer synthesizes to the release netlist of $(RELEASE_REV)"; exit 1; }
	mv $@.new $@
endif

# Outline: frozen in flow/outline.mk for both revisions; the fit report computes it afresh
OUTLINE = $(PROJECT_DIR)/flow/outline.mk
ifeq ($(REV),compact)
# The compact derivative's own outline, from its five macros, gaps, strips and channel
$(FLOW_BUILD_DIR)/fit.rpt $(FLOW_BUILD_DIR)/outline.mk &: $(FLOW_BUILD_DIR)/synth.v $(PROJECT_DIR)/scripts/compact_outline.tcl \
		$(SRAM_LEFS) $(CELL_LEF) $(PROJECT_DIR)/flow/arrangement.tcl $(PROJECT_DIR)/flow/compact/arrangement.tcl $(FLOW_CONFIG)
	@echo "Outline of $(REV)"
	env $(FLOW_ENV) FIT_LEFS="$(FLOW_LEFS)" FIT_NETLIST=$< FIT_TOP=limpet_sfb FIT_OUTLINE=$(FLOW_BUILD_DIR)/outline.mk \
		$(OPENROAD) $(PROJECT_DIR)/scripts/compact_outline.tcl 2>&1 | grep -v ORD-2011 | tee $(FLOW_BUILD_DIR)/fit.rpt
	@if grep -v '^#' $(PROJECT_DIR)/flow/compact/outline.mk | cmp -s - $(FLOW_BUILD_DIR)/outline.mk; then \
		echo "Computed outline equals the one in flow/compact/outline.mk"; \
	else \
		echo "FAIL: computed outline differs from the one in flow/compact/outline.mk"; exit 1; \
	fi
else
$(FLOW_BUILD_DIR)/fit.rpt $(FLOW_BUILD_DIR)/outline.mk &: $(FLOW_BUILD_DIR)/synth.v $(PROJECT_DIR)/scripts/fit_report.tcl $(SRAM_LEFS) \
		$(PROJECT_DIR)/flow/arrangement.tcl $(PROJECT_DIR)/flow/config.mk
	@echo "Outline of $(REV)"
	env $(FLOW_ENV) FIT_LEFS="$(FLOW_LEFS)" FIT_NETLIST=$< FIT_TOP=limpet_sfb FIT_OUTLINE=$(FLOW_BUILD_DIR)/outline.mk \
		$(OPENROAD) $(PROJECT_DIR)/scripts/fit_report.tcl 2>&1 | grep -v ORD-2011 | tee $(FLOW_BUILD_DIR)/fit.rpt
	@if grep -v '^#' $(OUTLINE) | cmp -s - $(FLOW_BUILD_DIR)/outline.mk; then \
		echo "Computed outline equals the frozen one in flow/outline.mk"; \
	else \
		echo "Note: computed outline differs from the frozen one in flow/outline.mk, which the flow keeps"; \
	fi
endif

# Other outlines around the fit's: the two rows at 2:1, and three rows of three at their least size
OUTLINE_ATTEMPTS = two_rows two_rows_2to1 three_rows
OUTLINE_ATTEMPTS_DIR = $(FLOW_BUILD_DIR)/outline_attempts
OUTLINE_ATTEMPTS_ENV = env $(FLOW_ENV) OUTLINE_LEFS="$(FLOW_LEFS)" OUTLINE_NETLIST=$(FLOW_BUILD_DIR)/synth.v OUTLINE_TOP=limpet_sfb \
	OUTLINE_FIT=$(FLOW_BUILD_DIR)/outline.mk OUTLINE_LIMITS=$(PROJECT_DIR)/signoff/limpet_sfb.limits.toml
outline-attempts: $(FLOW_BUILD_DIR)/outline_attempts.rpt
$(FLOW_BUILD_DIR)/outline_attempts.rpt: $(FLOW_BUILD_DIR)/outline.mk $(PROJECT_DIR)/scripts/outline_attempts.tcl \
		$(PROJECT_DIR)/scripts/outline_arrangements.tcl $(PROJECT_DIR)/signoff/limpet_sfb.limits.toml
	@echo "Outline attempts of $(REV)"
	$(OUTLINE_ATTEMPTS_ENV) OUTLINE_DIR=$(OUTLINE_ATTEMPTS_DIR) $(OPENROAD) $(PROJECT_DIR)/scripts/outline_attempts.tcl 2>&1 \
		| grep -v 'ORD-2011\|^\[INFO \(ODB\|IFP\|MPL\)-' | tee $@.new
	mv $@.new $@

# The fit must refuse three rows in a core one row lower than their least, whose channel falls short
outline-attempts-fails: $(FLOW_BUILD_DIR)/outline.mk
	@echo "Outline attempt of three rows one row too low, which must fail"
	@mkdir -p $(OUTLINE_ATTEMPTS_DIR)
	! $(OUTLINE_ATTEMPTS_ENV) OUTLINE_DIR=$(OUTLINE_ATTEMPTS_DIR)/too_low OUTLINE_ATTEMPTS=three_rows OUTLINE_HEIGHT_CUT=2.72 \
		$(OPENROAD) $(PROJECT_DIR)/scripts/outline_attempts.tcl > $(OUTLINE_ATTEMPTS_DIR)/too_low.log 2>&1
	grep "FAIL: three_rows: the write port of .* faces 1[01][0-9]\.[0-9]* um" $(OUTLINE_ATTEMPTS_DIR)/too_low.log
	@echo "Outline attempt refused the low core, as it must"

# Pictures of the attempted floorplans
outline-pictures: $(foreach attempt,$(OUTLINE_ATTEMPTS),$(PROJECT_DIR)/doc/images/outline_$(attempt).png)
$(PROJECT_DIR)/doc/images/outline_%.png: $(FLOW_BUILD_DIR)/outline_attempts.rpt $(PROJECT_DIR)/scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(OUTLINE_ATTEMPTS_DIR)/$*.def PICTURE_PNG=$@ \
		PICTURE_RESOLUTION=4 $(OPENROAD) $(PROJECT_DIR)/scripts/layout_picture.tcl

ifeq ($(RELEASE_REV),)
# Floorplan, scan replacement, macros, taps and power grid
$(FLOW_BUILD_DIR)/floorplan.stamp: FORCE
	$(call stamp,$(FLOW_SCRIPTS) $(OUTLINE) $(PNR_HOOKS) $(CONSTRAINTS_DIR)/flow.sdc,$(PNR_EXE) $(PNR_ORFS_VARS))

$(FLOW_BUILD_DIR)/floorplan.def: $(FLOW_BUILD_DIR)/synth.v $(FLOW_BUILD_DIR)/floorplan.stamp $(SRAM_LEFS) $(CELL_LEF)
	@echo "Floorplan of $(REV)"
	rm -rf $(ORFS_DIR) && mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(CONSTRAINTS_DIR)/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc
	STAGE_ODB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl

# First placement, scan stitching and timing-driven global placement
$(FLOW_BUILD_DIR)/place_gp.def: $(FLOW_BUILD_DIR)/floorplan.def
	@echo "Global placement of $(REV)"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_REPORTS)/scan_chains.txt $(FLOW_BUILD_DIR)/scan_chains.txt
	STAGE_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl

# Repair, detailed placement and timing repair at the slow corner
$(FLOW_BUILD_DIR)/placed.def: $(FLOW_BUILD_DIR)/place_gp.def
	@echo "Placement of $(REV)"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl

# Clock trees, then timing repair at both corners
$(FLOW_BUILD_DIR)/cts.def: $(FLOW_BUILD_DIR)/placed.def
	@echo "Clock tree of $(REV)"
	$(ORFS) do-4_1_cts do-4_cts
	STAGE_ODB=$(ORFS_RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl

# Global route with timing repair at both corners, then antenna repair
$(FLOW_BUILD_DIR)/grt.def: $(FLOW_BUILD_DIR)/cts.def
	@echo "Global route of $(REV)"
	$(ORFS) do-5_1_grt
	STAGE_ODB=$(ORFS_RESULTS)/5_1_grt.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl

ifeq ($(filter $(REV),$(FAST_REVS)),)
# Detailed route and filler
ROUTED_DEF = $(FLOW_BUILD_DIR)/routed.def
$(FLOW_BUILD_DIR)/routed.def: $(FLOW_BUILD_DIR)/grt.def
	@echo "Detailed route of $(REV)"
	$(ORFS) do-5_2_route
	STAGE_ODB=$(ORFS_RESULTS)/5_2_route.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_ODB=$(ORFS_RESULTS)/5_route.odb STAGE_DEF=$(FLOW_BUILD_DIR)/filled.def $(PNR) $(PROJECT_DIR)/flow/write_def.tcl
else
# Detailed route, kept unrepaired as the start of the routed ECO
ROUTED_DEF = $(FLOW_BUILD_DIR)/route_eco.def
$(FLOW_BUILD_DIR)/routed.def: $(FLOW_BUILD_DIR)/grt.def
	@echo "Detailed route of $(REV)"
	$(ORFS) do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_unrepaired.odb
	STAGE_ODB=$(ORFS_RESULTS)/5_2_route.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl

# Routed ECO: slew, setup, hold and the resets' scan bypass repaired on extracted wires, then filler
.PHONY: route-eco
route-eco: $(FLOW_BUILD_DIR)/route_eco.def
$(FLOW_BUILD_DIR)/route_eco.def: $(FLOW_BUILD_DIR)/routed.def $(ROUTE_ECO_SCRIPT) $(CONSTRAINTS_DIR)/func.sdc \
		$(PROJECT_DIR)/flow/global_route.tcl $(PNR_HOOKS)
	@echo "Routed ECO of $(REV)"
	env $(FLOW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) ECO_CELL_LEF=$(CELL_LEF) ECO_MACRO_LEFS="$(SRAM_LEFS)" \
	ECO_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_FAST_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
	ECO_SDC=$(CONSTRAINTS_DIR)/func.sdc ECO_ROUTE_SETTINGS=$(PROJECT_DIR)/flow/global_route.tcl PNR_ROUTE_HOOK=$(PNR_HOOKS) \
	ECO_DONT_USE="$(DONT_USE)" ECO_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	ECO_DB_IN=$(ORFS_RESULTS)/5_2_route_unrepaired.odb ECO_DB_OUT=$(ORFS_RESULTS)/5_2_route.odb \
		$(PNR) $(ROUTE_ECO_SCRIPT) 2>&1 | tee $(FLOW_BUILD_DIR)/route_eco.log
	STAGE_ODB=$(ORFS_RESULTS)/5_2_route.odb STAGE_DEF=$@ $(PNR) $(PROJECT_DIR)/flow/write_def.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_ODB=$(ORFS_RESULTS)/5_route.odb STAGE_DEF=$(FLOW_BUILD_DIR)/filled.def $(PNR) $(PROJECT_DIR)/flow/write_def.tcl
endif

# Final database, netlist and GDS before ECO 3, with the pin shapes copied to the drawing datatype.
# OpenROAD's antenna check must pass first: the layout tool's own check credits diffusion that
# OpenROAD's does not.
$(UNMENDED_DIR)/final.def $(UNMENDED_DIR)/final.gds &: $(ROUTED_DEF) $(PROJECT_DIR)/scripts/gds_pins.py \
		$(PROJECT_DIR)/scripts/antenna_check.tcl
	@echo "Final layout of $(REV)"
	mkdir -p $(UNMENDED_DIR)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(ORFS_RESULTS)/6_final.def CHECK_REPORT=$(UNMENDED_DIR)/antennas.rpt \
		$(OPENROAD) $(PROJECT_DIR)/scripts/antenna_check.tcl 2>&1 | grep -v '^\[INFO ODB'
	cp $(ORFS_RESULTS)/6_final.def $(UNMENDED_DIR)/final.def
	klayout -b -r $(PROJECT_DIR)/scripts/gds_pins.py -rd input=$(ORFS_RESULTS)/6_final.gds \
		-rd output=$(UNMENDED_DIR)/final.gds -rd top=limpet_sfb

else ifneq ($(ECO1_REV),)
include $(PROJECT_DIR)/flow/eco2/eco.mk
else
include $(PROJECT_DIR)/flow/eco1/eco.mk
endif
include $(PROJECT_DIR)/flow/eco3/eco.mk

# Setup timing of the placement at the slow corner, with the worst paths
timing-report: $(FLOW_BUILD_DIR)/timing.rpt
$(FLOW_BUILD_DIR)/timing.rpt: $(FLOW_BUILD_DIR)/placed.def $(PROJECT_DIR)/flow/timing_report.tcl
	REPORT_LEFS="$(FLOW_LEFS)" REPORT_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" REPORT_DEF=$< REPORT_PATHS=20 \
		REPORT_SDC=$(CONSTRAINTS_DIR)/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) $(PROJECT_DIR)/flow/timing_report.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $@

# Worst setup path of each class at the slow corner: at placement with estimated wires and ideal
# clocks, or on the final layout with the last sign-off run's parasitics. The DEF is taken as it
# stands, so this target never starts the flow.
CLASS_STAGE ?= placed
.PHONY: path-classes
path-classes:
	CLASS_LEFS="$(FLOW_LEFS)" CLASS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CLASS_DEF=$(FLOW_BUILD_DIR)/$(CLASS_STAGE).def \
		CLASS_SDC=$(CONSTRAINTS_DIR)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		CLASS_SPEF=$(if $(filter final,$(CLASS_STAGE)),$(PROJECT_DIR)/build/signoff/limpet_sfb-$(REV)/parasitics/ss_100C_1v60.spef) \
		$(OPENROAD) $(PROJECT_DIR)/scripts/path_classes.tcl 2>&1 | grep -v '^\[INFO ODB\|^\[WARNING STA-1173' \
		| tee $(FLOW_BUILD_DIR)/classes_$(CLASS_STAGE).rpt

# Half-cycle SRAM reads on the routed layout with the last sign-off run's parasitics at ss: each
# macro's worst read, its clock-to-dout1 delay and the access time that the read tolerates, here
# and at the other grade's period. The DEF is taken as it stands.
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/limpet_sfb-$(REV)
READS_OTHER_PERIOD = $(if $(filter $(REV),$(FAST_REVS)),12.70,10.00)
READS_LIBS = $(SLOW_LIB) $(SRAM_LIBS)
READS = READS_LEFS="$(FLOW_LEFS)" READS_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	READS_OTHER_PERIOD=$(READS_OTHER_PERIOD) READS_MACROS=$(if $(filter compact,$(REV)),5,9) $(OPENROAD) $(PROJECT_DIR)/scripts/sram_reads.tcl
READS_FAULTS = $(FLOW_BUILD_DIR)/sram_reads_faults
.PHONY: sram-reads sram-reads-fails
sram-reads: $(FLOW_LEFS) $(SRAM_LIBS)
	READS_DEF=$(FLOW_BUILD_DIR)/final.def READS_LIBS="$(READS_LIBS)" READS_SDC=$(CONSTRAINTS_DIR)/func.sdc $(READS) 2>&1 \
		| grep -v '^\[INFO ODB\|^\[WARNING STA-1173' | tee $(FLOW_BUILD_DIR)/sram_reads.rpt

# The read table must refuse a layout whose coefficient RAM drives none of its read data, a
# coefficient RAM view whose read data follow the rising edge, and a core_clk that is not high
# for half its period, where the window at the other period no longer follows from this one
sram-reads-fails: $(FLOW_LEFS) $(SRAM_LIBS)
	@mkdir -p $(READS_FAULTS)
	@echo "SRAM reads on a copy without the coefficient RAM's dout1 connections, which must fail"
	sed 's/ ( u_coef\.u_ram\.u_macro dout1\[[0-9]*\] )//' $(FLOW_BUILD_DIR)/final.def > $(READS_FAULTS)/no_coef_reads.def
	! grep -q 'u_coef\.u_ram\.u_macro dout1' $(READS_FAULTS)/no_coef_reads.def
	! READS_DEF=$(READS_FAULTS)/no_coef_reads.def READS_LIBS="$(READS_LIBS)" READS_SDC=$(CONSTRAINTS_DIR)/func.sdc \
		$(READS) > $(READS_FAULTS)/no_coef_reads.log 2>&1
	grep "FAIL: u_coef.u_ram.u_macro: no timed read path" $(READS_FAULTS)/no_coef_reads.log
	@echo "SRAM reads with the coefficient RAM's read data on the rising edge, which must fail"
	sed 's/timing_type : falling_edge;/timing_type : rising_edge;/' $(RUNTIME_LIB_DIR)/$(lastword $(SRAM_MACROS))_TT_1p8V_25C.lib \
		> $(READS_FAULTS)/$(lastword $(SRAM_MACROS))_TT_1p8V_25C.lib
	! grep -q falling_edge $(READS_FAULTS)/$(lastword $(SRAM_MACROS))_TT_1p8V_25C.lib
	! READS_DEF=$(FLOW_BUILD_DIR)/final.def READS_SDC=$(CONSTRAINTS_DIR)/func.sdc \
		READS_LIBS="$(SLOW_LIB) $(firstword $(SRAM_LIBS)) $(READS_FAULTS)/$(lastword $(SRAM_MACROS))_TT_1p8V_25C.lib" \
		$(READS) > $(READS_FAULTS)/rising_reads.log 2>&1
	grep -m 3 "FAIL: u_coef.u_ram.u_macro: .* launched at the rise edge" $(READS_FAULTS)/rising_reads.log
	@echo "SRAM reads with core_clk high for 40% of its period, which must fail"
	sed 's/\(-name core_clk -period \([0-9.]*\)\)/\1 -waveform [list 0 [expr {0.4 * \2}]]/' $(CONSTRAINTS_DIR)/func.sdc \
		> $(READS_FAULTS)/short_high.sdc
	grep -q 'core_clk .* -waveform' $(READS_FAULTS)/short_high.sdc
	! READS_DEF=$(FLOW_BUILD_DIR)/final.def READS_LIBS="$(READS_LIBS)" READS_SDC=$(READS_FAULTS)/short_high.sdc \
		$(READS) > $(READS_FAULTS)/short_high.log 2>&1
	grep -m 3 "FAIL: .*: slack at $(READS_OTHER_PERIOD) ns is .* not the derived" $(READS_FAULTS)/short_high.log
	@echo "SRAM reads refused all three, as they must"

# Clock skew and insertion delay at each sign-off corner, SRAM clock pins included. Routed stages
# are extracted with the corner's rules, earlier ones estimated from the placement.
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_ss_100C_1v60 = max
RC_tt_025C_1v80 = nom
RC_ff_n40C_1v95 = min
# The second report drives the clock ports ideally, as the timing models are written, so that its
# insertion delays start at the block's pins
CLOCK_STAGE ?= final
clock-report: $(FLOW_BUILD_DIR)/clock_$(CLOCK_STAGE).rpt $(FLOW_BUILD_DIR)/clock_$(CLOCK_STAGE)_undriven.rpt
$(FLOW_BUILD_DIR)/clock_$(CLOCK_STAGE).rpt: REPORT_SDC_FILE = $(CONSTRAINTS_DIR)/func.sdc
$(FLOW_BUILD_DIR)/clock_$(CLOCK_STAGE)_undriven.rpt: REPORT_SDC_FILE = $(FLOW_BUILD_DIR)/func_undriven.sdc
$(FLOW_BUILD_DIR)/clock_$(CLOCK_STAGE).rpt $(FLOW_BUILD_DIR)/clock_$(CLOCK_STAGE)_undriven.rpt: \
		$(FLOW_BUILD_DIR)/$(CLOCK_STAGE).def $(PROJECT_DIR)/scripts/clock_report.tcl $(CONSTRAINTS_DIR)/func.sdc
	@rm -f $@.new $@.failed
	sed '/set_driving_cell/d' $(CONSTRAINTS_DIR)/func.sdc > $(FLOW_BUILD_DIR)/func_undriven.sdc
	@$(foreach corner,$(SIGNOFF_CORNERS),REPORT_LEFS="$(FLOW_LEFS)" REPORT_DEF=$< REPORT_CORNER=$(corner) \
		REPORT_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" REPORT_SDC=$(REPORT_SDC_FILE) \
		REPORT_RC_RULES=$(if $(filter final routed filled,$(CLOCK_STAGE)),$(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_$(corner)).calibre) \
		REPORT_SPEF=$@_$(corner).spef PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) $(PROJECT_DIR)/scripts/clock_report.tcl 2>&1 \
		| grep -v '^\[INFO\|^\[WARNING STA-1173' | tee -a $@.new || touch $@.failed;)
	@rm -f $(foreach corner,$(SIGNOFF_CORNERS),$@_$(corner).spef)
	@if [ -e $@.failed ]; then rm $@.failed; mv $@.new $@.failed-report; echo "Clock report failed"; exit 1; fi
	mv $@.new $@

# Layer parasitics against extraction at ss. The routed DEF is extracted with the max rules and the
# cut resistances of sign-off (rc-routed does this alone), the layer values are fitted to the
# sign-off extraction of the final layout, and the global route database is estimated with the
# platform's values and the fitted ones. The layouts are taken as they stand, so these targets never
# start the flow; FLOW_ROOT and SIGNOFF_OUT may name another build.
RC_DIR ?= $(PROJECT_DIR)/build/rc/$(REV)
RC_CUT_RES = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
RC_ESTIMATES = stock:$(PLATFORM_DIR)/setRC.tcl fitted:$(RC_DIR)/layer_rc_fitted.tcl
RC_RUN = RC_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" RC_PINS=$(RC_DIR)/$(1)_pins.tsv RC_OUT=$(RC_DIR)/$(1)_nets.tsv
.PHONY: rc-routed rc-correlation
rc-routed:
	@mkdir -p $(RC_DIR)
	$(call RC_RUN,routed) RC_LEFS="$(FLOW_LEFS)" RC_DEF=$(FLOW_BUILD_DIR)/routed.def RC_SDC=$(CONSTRAINTS_DIR)/func.sdc \
		RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre RC_CUT_RES="$(RC_CUT_RES)" RC_SPEF=$(RC_DIR)/routed_ss.spef \
		$(OPENROAD) $(PROJECT_DIR)/scripts/rc_nets.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1173' | tee $(RC_DIR)/routed.log
	tail -n +2 $(RC_DIR)/routed_nets.tsv | cut -f1 > $(RC_DIR)/nets_over.txt

rc-correlation: rc-routed
	@rm -f $(RC_DIR)/estimates.log
	python3 $(PROJECT_DIR)/scripts/layer_rc_fit.py fit --def $(FLOW_BUILD_DIR)/final.def \
		--spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef --stock $(PLATFORM_DIR)/setRC.tcl \
		--label "the final layout of $(REV)" --write-tcl $(RC_DIR)/layer_rc_fitted.tcl | tee $(RC_DIR)/fit.rpt
	@$(foreach estimate,$(RC_ESTIMATES),$(foreach wires,global_routing placement,\
		$(call RC_RUN,$(firstword $(subst :, ,$(estimate)))_$(wires)) RC_NETS=$(RC_DIR)/nets_over.txt \
		RC_DB=$(ORFS_RESULTS)/5_1_grt.odb RC_SDC=$(ORFS_RESULTS)/5_1_grt.sdc RC_ESTIMATE=$(wires) \
		RC_LAYER_FILE=$(lastword $(subst :, ,$(estimate))) RC_GRT_LENGTHS=$(RC_DIR)/grt_lengths.csv \
		$(PNR) $(PROJECT_DIR)/scripts/rc_nets.tcl 2>&1 | grep '^Wire\|pins over' | tee -a $(RC_DIR)/estimates.log;))
	python3 $(PROJECT_DIR)/scripts/layer_rc_fit.py nets --def $(FLOW_BUILD_DIR)/routed.def \
		--extracted $(RC_DIR)/routed_nets.tsv --grt-lengths $(RC_DIR)/grt_lengths.csv \
		$(foreach estimate,$(RC_ESTIMATES),$(foreach wires,global_routing placement,\
		--estimate $(firstword $(subst :, ,$(estimate)))_$(wires)=$(RC_DIR)/$(firstword $(subst :, ,$(estimate)))_$(wires)_nets.tsv)) \
		| tee $(RC_DIR)/nets.tsv
	env $(FLOW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) RC_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
		RC_FAST_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
		RC_DB=$(ORFS_RESULTS)/4_cts.odb RC_SDC=$(ORFS_RESULTS)/4_cts.sdc RC_ROUTE_SETTINGS=$(PROJECT_DIR)/flow/global_route.tcl \
		PNR_ROUTE_HOOK=$(PNR_HOOKS) RC_NETS=$(RC_DIR)/nets_over.txt RC_SLEW_LIMIT=0.75 RC_REPLAY_DIR=$(RC_DIR) \
		$(PNR) $(PROJECT_DIR)/scripts/grt_repair_replay.tcl > $(RC_DIR)/replay.log 2>&1
	grep '^Stage' $(RC_DIR)/replay.log
	env $(FLOW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) RC_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
		RC_FAST_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
		RC_DB=$(ORFS_RESULTS)/4_cts.odb RC_SDC=$(ORFS_RESULTS)/4_cts.sdc RC_ROUTE_SETTINGS=$(PROJECT_DIR)/flow/global_route.tcl \
		PNR_ROUTE_HOOK=$(PNR_HOOKS) RC_NETS=$(RC_DIR)/nets_over.txt RC_SLEW_LIMIT=0.75 RC_REPLAY_DIR=$(RC_DIR) \
		RC_LAYER_FILE=$(RC_DIR)/layer_rc_fitted.tcl \
		$(PNR) $(PROJECT_DIR)/scripts/grt_repair_replay.tcl > $(RC_DIR)/replay_fitted.log 2>&1
	grep '^Stage' $(RC_DIR)/replay_fitted.log

# Routed length per layer against track capacity, and cell area, in each strip, gap and channel.
# The DEF is taken as it stands, so this target never starts the flow.
REGION_DEF ?= $(FLOW_BUILD_DIR)/final.def
region-usage:
	@echo "Region usage of $(REGION_DEF)"
	env $(FLOW_ENV) $(PROJECT_DIR)/scripts/region_usage.py $(REGION_DEF) $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
		| tee $(FLOW_BUILD_DIR)/region_usage.rpt

# The usage must refuse a layout whose nets stop partway
region-usage-fails:
	@echo "Region usage of a DEF cut in its nets, which must fail"
	@mkdir -p $(FLOW_BUILD_DIR)/region_usage
	awk '/^NETS / {inside = 1} inside && /^ *- / && ++nets > 1000 {exit} {print}' $(REGION_DEF) > $(FLOW_BUILD_DIR)/region_usage/cut_nets.def
	! env $(FLOW_ENV) $(PROJECT_DIR)/scripts/region_usage.py $(FLOW_BUILD_DIR)/region_usage/cut_nets.def $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
		> $(FLOW_BUILD_DIR)/region_usage/cut_nets.log 2>&1
	grep "FAIL: no complete NETS section" $(FLOW_BUILD_DIR)/region_usage/cut_nets.log
	@echo "Region usage refused the cut layout, as it must"

# Hand-off views: GDS, abstract, netlist, SPEF per corner, Liberty per corner and mode, and SDC per
# mode. Each Liberty view is written in its own session with one corner loaded, from the mode's SDC
# without its driving cells, so that neither the slow corner nor the driver leaks into it. The
# parasitics and timing models come from OpenROAD's extraction, which sign-off and the clock
# report use: the layout tool's extraction gave the clock tree up to 0.34 ns less delay.
HANDOFF_DIR = $(FLOW_BUILD_DIR)/handoff
HANDOFF = HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(FLOW_BUILD_DIR)/final.def HANDOFF_DIR=$(HANDOFF_DIR)
handoff: $(FLOW_BUILD_DIR)/final.def $(FLOW_BUILD_DIR)/final.gds $(PROJECT_DIR)/flow/handoff.tcl
	@echo "Hand-off views of $(REV)"
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD_DIR)/final.gds $(HANDOFF_DIR)/limpet_sfb.gds
	$(foreach mode,func shift,sed '/set_driving_cell/d' $(CONSTRAINTS_DIR)/$(mode).sdc > $(HANDOFF_DIR)/$(mode)_undriven.sdc;)
	$(HANDOFF) HANDOFF_VIEW=abstract HANDOFF_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" $(PNR) $(PROJECT_DIR)/flow/handoff.tcl
	$(foreach corner,$(SIGNOFF_CORNERS),$(HANDOFF) HANDOFF_VIEW=corner HANDOFF_CORNER=$(corner) \
		HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" \
		HANDOFF_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_$(corner)).calibre \
		HANDOFF_SDC=$(HANDOFF_DIR)/func_undriven.sdc $(OPENROAD) $(PROJECT_DIR)/flow/handoff.tcl;)
	$(foreach corner,$(SIGNOFF_CORNERS),$(HANDOFF) HANDOFF_VIEW=shift_model HANDOFF_CORNER=$(corner) \
		HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" \
		HANDOFF_SDC=$(HANDOFF_DIR)/shift_undriven.sdc $(OPENROAD) $(PROJECT_DIR)/flow/handoff.tcl;)
	$(foreach mode,func shift,$(HANDOFF) HANDOFF_VIEW=mode HANDOFF_MODE=$(mode) \
		HANDOFF_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" HANDOFF_SDC=$(CONSTRAINTS_DIR)/$(mode).sdc \
		$(PNR) $(PROJECT_DIR)/flow/handoff.tcl;)
	$(PNR_UNSTAMP) $(HANDOFF_DIR)/limpet_sfb.lef $(HANDOFF_DIR)/limpet_sfb.v $(HANDOFF_DIR)/limpet_sfb_func.sdc $(HANDOFF_DIR)/limpet_sfb_shift.sdc
	rm $(HANDOFF_DIR)/func_undriven.sdc $(HANDOFF_DIR)/shift_undriven.sdc
	ls -l $(HANDOFF_DIR)

# Released views: the abstract, the timing models and the written constraints of a revision, copied
# from its hand-off views into views/<rev>/, where sign-off compares them with each new build
RELEASED_VIEWS = limpet_sfb.lef $(foreach corner,$(SIGNOFF_CORNERS),limpet_sfb_$(corner).lib limpet_sfb_shift_$(corner).lib) \
	limpet_sfb_func.sdc limpet_sfb_shift.sdc
views: handoff
	mkdir -p $(PROJECT_DIR)/views/$(REV)
	cp $(addprefix $(HANDOFF_DIR)/,$(RELEASED_VIEWS)) $(PROJECT_DIR)/views/$(REV)/

# An ECO revision's abstract against its release revision's, and the fast grade's against the base
# revision's: size and pins equal, obstructions counted
ABSTRACT_REFERENCE_REV = $(if $(filter $(REV),$(FAST_REVS)),base,$(RELEASE_REV))
ifneq ($(ABSTRACT_REFERENCE_REV),)
.PHONY: abstract-compare abstract-compare-fails
abstract-compare:
	$(PROJECT_DIR)/scripts/abstract_compare.py $(PROJECT_DIR)/views/$(ABSTRACT_REFERENCE_REV)/limpet_sfb.lef \
		$(PROJECT_DIR)/views/$(REV)/limpet_sfb.lef | tee $(FLOW_BUILD_DIR)/abstract_compare.rpt

# The comparison must refuse a copy whose first VDD strap is moved up by 0.1 um
abstract-compare-fails:
	@echo "Abstract comparison with a moved supply strap, which must fail"
	awk '/^  PIN VDD/ {inside = 1} inside && /^ *RECT / && !done {$$3 += 0.1; $$5 += 0.1; done = 1} {print}' \
		$(PROJECT_DIR)/views/$(REV)/limpet_sfb.lef > $(FLOW_BUILD_DIR)/moved_strap.lef
	! $(PROJECT_DIR)/scripts/abstract_compare.py $(PROJECT_DIR)/views/$(ABSTRACT_REFERENCE_REV)/limpet_sfb.lef \
		$(FLOW_BUILD_DIR)/moved_strap.lef > $(FLOW_BUILD_DIR)/moved_strap.log 2>&1
	grep "FAIL: pin VDD differs in 2 shapes" $(FLOW_BUILD_DIR)/moved_strap.log
	@echo "Abstract comparison refused the moved strap, as it must"
endif

ifneq ($(RELEASE_REV),)
# The change's groups of paths: ECO 1's against its release layout, ECO 2's against its ECO 1
# layout, where the spare flip-flops are tied and so untimed
PATHS_BEFORE_REV = $(if $(ECO1_REV),$(ECO1_REV),$(RELEASE_REV))
PATHS_GROUPS = $(if $(ECO1_REV),eco2,eco1)
PATHS_UNTIMED_BEFORE = $(if $(ECO1_REV),1,0)
PATHS_FIRST_GROUP = $(if $(ECO1_REV),into u_collect.out_i.13.,into u_collect.sum)
PATHS_FAIL_PERIOD = $(if $(ECO1_REV),2.00,5.00)

# Worst paths of the change before and after, with each layout's sign-off parasitics: setup at
# the slow corner, hold at the fast one
ECO_PATH_CHECKS = ss_100C_1v60:setup ff_n40C_1v95:hold
.PHONY: eco-paths
eco-paths:
	@rm -f $(FLOW_BUILD_DIR)/eco_paths.rpt $(FLOW_BUILD_DIR)/eco_paths.failed
	@$(foreach item,$(ECO_PATH_CHECKS),$(foreach side,$(PATHS_BEFORE_REV) $(REV),\
		PATHS_LEFS="$(FLOW_LEFS)" PATHS_DEF=$(FLOW_ROOT)/$(side)/final.def PATHS_SDC=$(CONSTRAINTS_DIR)/func.sdc \
		PATHS_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(word 1,$(subst :, ,$(item))).lib $(SRAM_LIBS)" \
		PATHS_SPEF=$(PROJECT_DIR)/build/signoff/limpet_sfb-$(side)/parasitics/$(word 1,$(subst :, ,$(item))).spef \
		PATHS_CORNER=$(word 1,$(subst :, ,$(item))) PATHS_CHECK=$(word 2,$(subst :, ,$(item))) \
		PATHS_GROUPS=$(PATHS_GROUPS) PATHS_UNTIMED=$(if $(filter $(side),$(REV)),0,$(PATHS_UNTIMED_BEFORE)) \
		$(OPENROAD) $(PROJECT_DIR)/scripts/eco_paths.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1173' \
		>> $(FLOW_BUILD_DIR)/eco_paths.rpt || touch $(FLOW_BUILD_DIR)/eco_paths.failed;))
	@grep '^path: \|^FAIL' $(FLOW_BUILD_DIR)/eco_paths.rpt | sed 's/^path: //'
	@if [ -e $(FLOW_BUILD_DIR)/eco_paths.failed ]; then echo "ECO paths FAILED"; exit 1; fi

# The path report must refuse the ECO layout timed at a core clock of 5 ns (ECO 1) or 2 ns (ECO 2)
.PHONY: eco-paths-fails
eco-paths-fails:
	@echo "ECO paths at a $(PATHS_FAIL_PERIOD) ns core clock, which must fail"
	sed 's/-name core_clk -period 12.70/-name core_clk -period $(PATHS_FAIL_PERIOD)/' $(CONSTRAINTS_DIR)/func.sdc \
		> $(FLOW_BUILD_DIR)/func_fast_clock.sdc
	grep -q 'period $(PATHS_FAIL_PERIOD)' $(FLOW_BUILD_DIR)/func_fast_clock.sdc
	! PATHS_LEFS="$(FLOW_LEFS)" PATHS_DEF=$(FLOW_BUILD_DIR)/final.def PATHS_SDC=$(FLOW_BUILD_DIR)/func_fast_clock.sdc \
		PATHS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" PATHS_CORNER=ss_100C_1v60 PATHS_CHECK=setup \
		PATHS_SPEF=$(PROJECT_DIR)/build/signoff/limpet_sfb-$(REV)/parasitics/ss_100C_1v60.spef PATHS_GROUPS=$(PATHS_GROUPS) \
		$(OPENROAD) $(PROJECT_DIR)/scripts/eco_paths.tcl > $(FLOW_BUILD_DIR)/eco_paths_fast_clock.log 2>&1
	grep "FAIL: $(PATHS_FIRST_GROUP): negative setup slack" $(FLOW_BUILD_DIR)/eco_paths_fast_clock.log
	@echo "ECO paths refused the $(PATHS_FAIL_PERIOD) ns clock, as it must"
endif

# Power of the placement at the typical corner on the workload's activity, from an activity file
# that a sign-off run of the placed netlist leaves in its activity folder (POWER_ACTIVITY); the run
# itself stops at extraction, which needs wires. The DEF is taken as it stands.
POWER_ACTIVITY ?= $(PROJECT_DIR)/build/signoff/limpet_sfb-$(REV).placed/activity/activity.tcl
.PHONY: placed-power
placed-power:
	POWER_LEFS="$(FLOW_LEFS)" POWER_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
	POWER_DEF=$(FLOW_BUILD_DIR)/placed.def POWER_SDC=$(CONSTRAINTS_DIR)/func.sdc POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_PERIOD_NS=$$(sed -n 's/^create_clock -name core_clk -period \([0-9.]*\).*/\1/p' $(CONSTRAINTS_DIR)/func.sdc) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) $(PROJECT_DIR)/scripts/placed_power.tcl 2>&1 \
		| grep -v '^\[INFO ODB\|^\[WARNING STA-1173\|^\[WARNING STA-0310' | tee $(FLOW_BUILD_DIR)/placed_power.rpt

# Worst slack at each group of ports, read from the last sign-off run of the revision
port-budgets:
	$(PROJECT_DIR)/scripts/port_budgets.py build/signoff/limpet_sfb-$(REV) func | tee $(FLOW_BUILD_DIR)/port_budgets.rpt

# Registers that take a fall of core_rst_n through the ring's view of the core reset, and the
# least time before a ring_clk edge at which all of them see it, on the final layout with the last
# sign-off run's parasitics at ss and ff
.PHONY: reset-window reset-window-fails
WINDOW_SIGNOFF ?= $(SIGNOFF_OUT)
WINDOW_DEF ?= $(FLOW_BUILD_DIR)/final.def
WINDOW_REPORT ?= $(FLOW_BUILD_DIR)/reset_window.rpt
WINDOW_UNSAMPLED ?= 0
WINDOW_RUN = WINDOW_LEFS="$(FLOW_LEFS)" WINDOW_RING_PERIOD=$$(sed -n 's/^create_clock -name ring_clk -period \([0-9.]*\).*/\1/p' \
	$(CONSTRAINTS_DIR)/func.sdc)
reset-window:
	@rm -f $(WINDOW_REPORT)
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(WINDOW_RUN) WINDOW_DEF=$(WINDOW_DEF) WINDOW_CORNER=$(corner) WINDOW_UNSAMPLED=$(WINDOW_UNSAMPLED) \
		WINDOW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" WINDOW_SPEF=$(WINDOW_SIGNOFF)/parasitics/$(corner).spef \
		$(OPENROAD) $(PROJECT_DIR)/scripts/reset_window.tcl 2>&1 | grep '^window \|^FAIL' | tee -a $(WINDOW_REPORT);)
	@test $$(grep -c '^window ' $(WINDOW_REPORT)) -eq 2

# The layout before ECO 3 has no path from core_rst_n through the stage's clear, and the layout
# with the view's loads given back to the second stage lets the ring's registers take the view at
# a rising edge, so the window must fail on both
reset-window-fails:
	@echo "Reset window of the layout before ECO 3, which must fail"
	! $(MAKE) --no-print-directory reset-window WINDOW_DEF=$(UNMENDED_DIR)/final.def WINDOW_REPORT=$(FLOW_BUILD_DIR)/reset_window_unmended.rpt \
		> $(FLOW_BUILD_DIR)/reset_window_unmended.log 2>&1
	grep -m 1 "FAIL: no timed path from core_rst_n through" $(FLOW_BUILD_DIR)/reset_window_unmended.log
	@echo "Reset window of the layout without the sample register, which must fail"
	! $(MAKE) --no-print-directory reset-window WINDOW_UNSAMPLED=1 \
		WINDOW_REPORT=$(FLOW_BUILD_DIR)/reset_window_unsampled.rpt > $(FLOW_BUILD_DIR)/reset_window_unsampled.log 2>&1
	grep -m 1 "FAIL: window .* registers take the view on the rising edge of ring_clk" $(FLOW_BUILD_DIR)/reset_window_unsampled.log
	@echo "Reset window refused both layouts, as it must"

# The same on the revision's synthesized netlist with ECO 3, without parasitics or a clock tree,
# which needs no layout, and its failure with the view's loads given back to the second stage
.PHONY: reset-window-netlist reset-window-netlist-fails
WINDOW_NETLIST_RUN = $(WINDOW_RUN) WINDOW_VERILOG=$(ECO3_BUILD_DIR)/synth.v WINDOW_CORNER=ss_100C_1v60 \
	WINDOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" $(OPENROAD) $(PROJECT_DIR)/scripts/reset_window.tcl 2>&1 | grep '^window \|^FAIL\|^unsampled'
reset-window-netlist: $(ECO3_BUILD_DIR)/synth.v
	$(WINDOW_NETLIST_RUN) | tee $(ECO3_BUILD_DIR)/reset_window.rpt
	@grep -q '^window ' $(ECO3_BUILD_DIR)/reset_window.rpt

reset-window-netlist-fails: $(ECO3_BUILD_DIR)/synth.v
	@echo "Reset window of the synthesized netlist without the sample register, which must fail"
	! WINDOW_UNSAMPLED=1 $(WINDOW_NETLIST_RUN) | tee $(ECO3_BUILD_DIR)/reset_window_unsampled.rpt
	grep -m 1 "FAIL: window .* registers take the view on the rising edge of ring_clk" $(ECO3_BUILD_DIR)/reset_window_unsampled.rpt
	@echo "Reset window refused the netlist without the sample register, as it must"

# Power of the last sign-off run of the revision by class and by unit
.PHONY: power-breakdown power-breakdown-fails
POWER_RUN ?= build/signoff/limpet_sfb-$(REV)
POWER_LIMITS ?= $(firstword $(wildcard signoff/limpet_sfb_$(REV).limits.toml) signoff/limpet_sfb.limits.toml)
POWER_BREAKDOWN = $(PROJECT_DIR)/scripts/power_breakdown.py --limits $(POWER_LIMITS)
POWER_CUT = build/power_breakdown_cut
power-breakdown:
	mkdir -p $(FLOW_BUILD_DIR)
	$(POWER_BREAKDOWN) $(POWER_RUN) | tee $(FLOW_BUILD_DIR)/power_breakdown.rpt

# Copy of the run with the instance table cut in the middle of a line, which must fail
power-breakdown-fails:
	@echo "Power breakdown of $(POWER_CUT), instance table cut short"
	rm -rf $(POWER_CUT) && mkdir -p $(POWER_CUT)/power $(POWER_CUT)/layout $(POWER_CUT)/activity
	ln -s $(abspath $(POWER_RUN))/report.json $(POWER_CUT)/report.json
	ln -s $(abspath $(POWER_RUN))/power/power.tcl $(POWER_CUT)/power/power.tcl
	ln -s $(abspath $(POWER_RUN))/layout/final.v $(POWER_CUT)/layout/final.v
	ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_CUT)/activity/activity.tcl
	head -n 50000 $(POWER_RUN)/power/instances.tsv > $(POWER_CUT)/power/instances.tsv
	sed -n 50001p $(POWER_RUN)/power/instances.tsv | cut -f1-3 >> $(POWER_CUT)/power/instances.tsv
	! $(POWER_BREAKDOWN) $(POWER_CUT) > $(POWER_CUT)/power_breakdown.log
	grep "FAIL: .*instances.tsv:50001: unparsed line" $(POWER_CUT)/power_breakdown.log
	head -n 50000 $(POWER_RUN)/power/instances.tsv > $(POWER_CUT)/power/instances.tsv
	! $(POWER_BREAKDOWN) $(POWER_CUT) > $(POWER_CUT)/power_breakdown_short.log
	grep "FAIL: parts add up to" $(POWER_CUT)/power_breakdown_short.log
	@echo "Power breakdown refused both cut tables, as it must"

# Power over the workload's stream window at the typical corner. A sign-off run of the revision's
# stream configuration counts the activity between the stream figures that the workload run prints
# (STREAM_OUT). The layout, parasitics, SRAM views and port loads are read from the sign-off run of
# the whole workload (SIGNOFF_OUT), and its activity is computed again as a cross-check.
# STREAM_FLOW names the flow folder whose final DEF the window run reads.
.PHONY: stream-power stream-power-fails
STREAM_CONFIG ?= signoff/limpet_sfb_$(REV)_stream.toml
STREAM_OUT ?= $(PROJECT_DIR)/build/signoff/limpet_sfb-$(REV).stream
STREAM_FLOW ?= $(FLOW_ROOT)
STREAM_LIMITS ?= signoff/limpet_sfb_$(REV).limits.toml
STREAM_FAULTS = $(FLOW_BUILD_DIR)/stream_power_faults
STREAM_TABLES = --stream-table $(FLOW_BUILD_DIR)/stream_instances.tsv --workload-table $(FLOW_BUILD_DIR)/workload_instances.tsv
STREAM_POWER = POWER_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $$(ls $(SIGNOFF_OUT)/power/macro*.lib)" \
	POWER_ODB=$(SIGNOFF_OUT)/layout/final.odb POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	POWER_PORTS_SDC=$(SIGNOFF_OUT)/power/ports.sdc $(OPENROAD) $(PROJECT_DIR)/scripts/stream_power.tcl 2>&1 \
	| grep -v '^\[INFO ODB'
STREAM_SPLIT = $(PROJECT_DIR)/scripts/stream_power.py --limits $(STREAM_LIMITS)

$(STREAM_OUT)/report.json: | $(ECO3_SOURCES)
	@echo "Activity of $(REV) over the stream window"
	signoff run $(STREAM_CONFIG) -D flow=$(STREAM_FLOW) --only power --out $(STREAM_OUT) -j $(THREADS)

stream-power: $(STREAM_OUT)/report.json
	mkdir -p $(FLOW_BUILD_DIR)
	@echo "Power of $(REV) on the whole workload's activity"
	POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl POWER_TABLE=$(FLOW_BUILD_DIR)/workload_instances.tsv \
		$(STREAM_POWER) | tee $(FLOW_BUILD_DIR)/workload_power.log
	@echo "Power of $(REV) over the stream window"
	POWER_ACTIVITY=$(STREAM_OUT)/activity/activity.tcl POWER_TABLE=$(FLOW_BUILD_DIR)/stream_instances.tsv \
		$(STREAM_POWER) | tee $(FLOW_BUILD_DIR)/stream_power.rpt
	$(STREAM_SPLIT) $(STREAM_OUT) $(SIGNOFF_OUT) $(STREAM_TABLES) | tee -a $(FLOW_BUILD_DIR)/stream_power.rpt

# Refusals: an activity file cut to half its pins, the whole run's activity in place of the
# window's, an empty window, a window off the stream figures, another netlist, and the window's
# table given as the whole workload's
stream-power-fails: stream-power
	rm -rf $(STREAM_FAULTS) && mkdir -p $(STREAM_FAULTS)
	@echo "Stream power on an activity file cut to half its lines"
	head -n $$(( $$(wc -l < $(STREAM_OUT)/activity/activity.tcl) / 2 )) $(STREAM_OUT)/activity/activity.tcl \
		> $(STREAM_FAULTS)/activity_half.tcl
	! POWER_ACTIVITY=$(STREAM_FAULTS)/activity_half.tcl POWER_TABLE=$(STREAM_FAULTS)/half.tsv \
		$(STREAM_POWER) > $(STREAM_FAULTS)/half.log
	grep "FAIL: activity covers .* under 95%" $(STREAM_FAULTS)/half.log
	@echo "Stream power with the whole workload's run as the window run"
	! $(STREAM_SPLIT) $(SIGNOFF_OUT) $(SIGNOFF_OUT) $(STREAM_TABLES) > $(STREAM_FAULTS)/whole.log
	grep "FAIL: .*no +so_from_ns, so the activity covers the whole run" $(STREAM_FAULTS)/whole.log
	for fault in empty shifted netlist; do \
		mkdir -p $(STREAM_FAULTS)/$$fault/activity $(STREAM_FAULTS)/$$fault/layout; \
		ln -s $(STREAM_OUT)/report.json $(STREAM_FAULTS)/$$fault/report.json; \
		ln -s $(STREAM_OUT)/activity/run.log $(STREAM_FAULTS)/$$fault/activity/run.log; \
		cp $(STREAM_OUT)/activity/run.log.cmd $(STREAM_FAULTS)/$$fault/activity/run.log.cmd; \
		cp $(STREAM_OUT)/layout/final.v $(STREAM_FAULTS)/$$fault/layout/final.v; \
	done
	@echo "Stream power on a window that ends where it starts"
	sed -i 's/+so_to_ns=\S*//; s/+so_from_ns=\(\S*\)/+so_from_ns=\1 +so_to_ns=\1/' $(STREAM_FAULTS)/empty/activity/run.log.cmd
	! $(STREAM_SPLIT) $(STREAM_FAULTS)/empty $(SIGNOFF_OUT) $(STREAM_TABLES) > $(STREAM_FAULTS)/empty.log
	grep "FAIL: the window from .* is empty" $(STREAM_FAULTS)/empty.log
	@echo "Stream power on a window that starts 1 us before the stream"
	from=$$(sed -n 's/.*+so_from_ns=\([0-9.]*\).*/\1/p' $(STREAM_OUT)/activity/run.log.cmd); \
		sed -i "s/+so_from_ns=$$from/+so_from_ns=$$(awk "BEGIN {print $$from - 1000}")/" $(STREAM_FAULTS)/shifted/activity/run.log.cmd
	! $(STREAM_SPLIT) $(STREAM_FAULTS)/shifted $(SIGNOFF_OUT) $(STREAM_TABLES) > $(STREAM_FAULTS)/shifted.log
	grep "FAIL: the window counted is not the stream window" $(STREAM_FAULTS)/shifted.log
	@echo "Stream power with the window run's netlist cut by one line"
	sed -i '$$d' $(STREAM_FAULTS)/netlist/layout/final.v
	! $(STREAM_SPLIT) $(STREAM_FAULTS)/netlist $(SIGNOFF_OUT) $(STREAM_TABLES) > $(STREAM_FAULTS)/netlist.log
	grep "FAIL: the window run's layout/final.v differs" $(STREAM_FAULTS)/netlist.log
	@echo "Stream power with the window's table given as the whole workload's"
	! $(STREAM_SPLIT) $(STREAM_OUT) $(SIGNOFF_OUT) --stream-table $(FLOW_BUILD_DIR)/stream_instances.tsv \
		--workload-table $(FLOW_BUILD_DIR)/stream_instances.tsv > $(STREAM_FAULTS)/tables.log
	grep "FAIL: whole workload: .* differs from sign-off's" $(STREAM_FAULTS)/tables.log
	@echo "Stream power refused all six inputs, as it must"

# Hand-off views as chip integration reads them: ports, arcs, corner order and the insertion
# delay against the clock report. The released views hold no netlist, so the hand-off's is read.
.PHONY: port-budgets view-check view-check-fails wrapper-timing wrapper-timing-fails
VIEWS_DIR ?= views/$(REV)
VIEWS_NETLIST ?= $(firstword $(wildcard $(VIEWS_DIR)/limpet_sfb.v) $(HANDOFF_DIR)/limpet_sfb.v)
CLOCK_REPORT ?= $(FLOW_BUILD_DIR)/clock_final_undriven.rpt
VIEW_CHECK = $(PROJECT_DIR)/scripts/view_check.py --netlist $(VIEWS_NETLIST) --clock-report $(CLOCK_REPORT)
view-check:
	@echo "View check of $(VIEWS_DIR)"
	$(VIEW_CHECK) $(VIEWS_DIR) 2>&1 | tee $(FLOW_BUILD_DIR)/view_check.log

# Copy of the views in $(1) without the clock-to-output arcs of out_valid at the slow corner
define views_without_arc
	rm -rf $(1) && mkdir -p $(1)
	cp $(VIEWS_DIR)/limpet_sfb.lef $(VIEWS_DIR)/limpet_sfb_*.sdc $(VIEWS_DIR)/limpet_sfb_*.lib $(1)/
	awk '/^    pin\("out_valid"\)/ {inside = 1} \
		inside && /^      timing\(\) *\{/ {skip = 1; depth = 0} \
		skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next} \
		inside && /^    \}/ {inside = 0} {print}' \
		$(VIEWS_DIR)/limpet_sfb_ss_100C_1v60.lib > $(1)/limpet_sfb_ss_100C_1v60.lib
	test "$$(grep -c rising_edge $(VIEWS_DIR)/limpet_sfb_ss_100C_1v60.lib)" -gt \
		"$$(grep -c rising_edge $(1)/limpet_sfb_ss_100C_1v60.lib)"
endef

# The check must refuse the copy without the arcs of out_valid, and a copy whose fast view
# holds the slow corner's values
FAULTY_VIEWS = $(FLOW_BUILD_DIR)/faulty_views
view-check-fails:
	@echo "View check of two faulty copies of $(VIEWS_DIR), which must fail"
	$(call views_without_arc,$(FAULTY_VIEWS)/no_arc)
	rm -rf $(FAULTY_VIEWS)/slow_fast && cp -r $(FAULTY_VIEWS)/no_arc $(FAULTY_VIEWS)/slow_fast
	cp $(VIEWS_DIR)/limpet_sfb_ss_100C_1v60.lib $(FAULTY_VIEWS)/slow_fast/
	sed 's/limpet_sfb_ss_100C_1v60/limpet_sfb_ff_n40C_1v95/' $(VIEWS_DIR)/limpet_sfb_ss_100C_1v60.lib \
		> $(FAULTY_VIEWS)/slow_fast/limpet_sfb_ff_n40C_1v95.lib
	! $(VIEW_CHECK) $(FAULTY_VIEWS)/no_arc > $(FAULTY_VIEWS)/no_arc.log 2>&1
	grep "FAIL: func ss_100C_1v60: output out_valid has no rising_edge arc from core_clk" $(FAULTY_VIEWS)/no_arc.log
	! $(VIEW_CHECK) $(FAULTY_VIEWS)/slow_fast > $(FAULTY_VIEWS)/slow_fast.log 2>&1
	grep -m 3 "FAIL: .*: clock-to-output .* at ff_n40C_1v95 is not below .* at tt_025C_1v80" $(FAULTY_VIEWS)/slow_fast.log
	@echo "View check refused the missing arc and the slow values in the fast view, as it must"

# Block views in a wrapper that registers every pin, one OpenROAD session per corner and mode
WRAPPER_DIR = $(FLOW_BUILD_DIR)/wrapper
WRAPPER_CORNERS = ss_100C_1v60 ff_n40C_1v95
WRAPPER = WRAP_VIEWS=$(VIEWS_DIR) WRAP_NETLIST=$(VIEWS_NETLIST) WRAP_WORK=$(WRAPPER_DIR) WRAP_CLOCK_REPORT=$(CLOCK_REPORT) \
	WRAP_REPORT=$(FLOW_BUILD_DIR)/wrapper_timing.rpt
wrapper-timing:
	@echo "Wrapper timing of $(VIEWS_DIR)"
	rm -rf $(WRAPPER_DIR) && mkdir -p $(WRAPPER_DIR)
	@rm -f $(WRAPPER_DIR)/failed
	@$(foreach mode,func shift,$(foreach corner,$(WRAPPER_CORNERS),$(WRAPPER) WRAP_MODE=$(mode) WRAP_CORNER=$(corner) \
		WRAP_SDC=$(CONSTRAINTS_DIR)/$(mode).sdc $(OPENROAD) \
		$(PROJECT_DIR)/scripts/wrapper_timing.tcl 2>&1 | grep -v '^\[INFO' > $(WRAPPER_DIR)/$(mode)_$(corner).log \
		|| touch $(WRAPPER_DIR)/failed; grep -v '^ \|^-\|^$$\|^Startpoint\|^Endpoint\|^Path' $(WRAPPER_DIR)/$(mode)_$(corner).log;))
	@$(WRAPPER) WRAP_MODE=table WRAP_CORNER= WRAP_SDC= $(OPENROAD) $(PROJECT_DIR)/scripts/wrapper_timing.tcl
	@if [ -e $(WRAPPER_DIR)/failed ]; then echo "Wrapper timing FAILED"; exit 1; fi
	@echo "Wrapper timing passed"

# The wrapper must refuse the copy without the clock-to-output arcs of out_valid
wrapper-timing-fails:
	@echo "Wrapper timing of $(VIEWS_DIR) without the arcs of out_valid, which must fail"
	$(call views_without_arc,$(FAULTY_VIEWS)/no_arc)
	! $(WRAPPER) WRAP_VIEWS=$(FAULTY_VIEWS)/no_arc WRAP_WORK=$(FAULTY_VIEWS)/wrapper WRAP_MODE=func \
		WRAP_CORNER=ss_100C_1v60 WRAP_SDC=$(CONSTRAINTS_DIR)/func.sdc \
		$(OPENROAD) $(PROJECT_DIR)/scripts/wrapper_timing.tcl \
		> $(FAULTY_VIEWS)/wrapper.log 2>&1
	grep "FAIL: block output out_valid has no setup path" $(FAULTY_VIEWS)/wrapper.log
	grep "FAIL: wrapper register out_valid_reg is not constrained" $(FAULTY_VIEWS)/wrapper.log
	@echo "Wrapper timing refused the missing arc, as it must"

# Constraints, macros and supplies of the globally placed design
flow-checks: $(FLOW_BUILD_DIR)/place_gp.def $(SRAM_LIBS)
	@echo "Stage checks of $(REV)"
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CHECK_DEF=$< \
		CHECK_SDC=$(CONSTRAINTS_DIR)/flow.sdc $(OPENROAD) $(PROJECT_DIR)/flow/checks.tcl

# The stage checks must refuse a placement whose spare flip-flop takes its clock from in_valid
flow-checks-fails: $(FLOW_BUILD_DIR)/place_gp.def $(SRAM_LIBS)
	@echo "Stage checks on a spare flip-flop clocked by a data input, which must fail"
	awk '/^NETS / {inside = 1} /^END NETS/ {inside = 0} \
		inside && /\( spare_00_sdfrtp_0 CLK \)/ {sub(/\( spare_00_sdfrtp_0 CLK \) ?/, ""); taken++} \
		inside && $$1 == "-" && $$2 == "in_valid" {sub(/- in_valid /, "- in_valid ( spare_00_sdfrtp_0 CLK ) "); given++} \
		{print} END {if (taken != 1 || given != 1) exit 1}' $< > $(FLOW_BUILD_DIR)/clocked_spare.def
	! CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CHECK_DEF=$(FLOW_BUILD_DIR)/clocked_spare.def \
		CHECK_SDC=$(CONSTRAINTS_DIR)/flow.sdc $(OPENROAD) $(PROJECT_DIR)/flow/checks.tcl \
		> $(FLOW_BUILD_DIR)/clocked_spare.log 2>&1
	grep "FAIL: timing setup: .*unclocked.* spare_00_sdfrtp_0/CLK" $(FLOW_BUILD_DIR)/clocked_spare.log
	@echo "Stage checks refused the spare clocked by a data input, as they must"

# Equivalence of the last netlist of the flow and the RTL
equivalence: $(FLOW_BUILD_DIR)/place_gp.def
	@echo "Equivalence of $(REV)"
	$(EQUIVALENCE) $(FLOW_BUILD_DIR)/equivalence $(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD_DIR)/stages \
		"$(SLOW_LIB) $(SRAM_LIBS)" "$(DEFINES_$(REV))" $(RTL_FILES)

# Equivalence of the fast grade's RTL and the final_eco2 RTL, whole block, register by register
FAST_RTL_EQ_DIR = $(PROJECT_DIR)/build/fast_rtl_equivalence
.PHONY: fast-rtl-equivalence fast-rtl-equivalence-fails
fast-rtl-equivalence: $(ECO2_SOURCES) $(FAST_SOURCES) $(SRAM_LIBS)
	@echo "Equivalence of the fast grade's RTL and the final_eco2 RTL"
	$(RTL_EQUIVALENCE) $(FAST_RTL_EQ_DIR)/proof $(ECO2_DIR)/rtl $(FAST_DIR)/rtl "$(SLOW_LIB) $(SRAM_LIBS)" SFB_FINAL

# The proof must refuse a bank whose saturating add tests bit 14 of the augend for overflow
fast-rtl-equivalence-fails: $(ECO2_SOURCES) $(FAST_SOURCES) $(SRAM_LIBS)
	@echo "Equivalence of a fast RTL copy with a faulty saturating add, which must fail"
	rm -rf $(FAST_RTL_EQ_DIR)/bad_adder && mkdir -p $(FAST_RTL_EQ_DIR)/bad_adder
	cp -r $(FAST_DIR)/rtl $(FAST_RTL_EQ_DIR)/bad_adder/rtl
	sed -i '/^    wire overflow = /s/augend\[15\]/augend[14]/g' $(FAST_RTL_EQ_DIR)/bad_adder/rtl/sfb_bank.v
	grep -x '    wire overflow = (augend\[14\] == addend\[15\]) & (wrapped\[15\] != augend\[14\]);' \
		$(FAST_RTL_EQ_DIR)/bad_adder/rtl/sfb_bank.v
	! $(RTL_EQUIVALENCE) $(FAST_RTL_EQ_DIR)/bad_adder/proof $(ECO2_DIR)/rtl $(FAST_RTL_EQ_DIR)/bad_adder/rtl \
		"$(SLOW_LIB) $(SRAM_LIBS)" SFB_FINAL 2>&1 | tee $(FAST_RTL_EQ_DIR)/bad_adder/proof.log
	grep -E '$(rtl_equivalence_refused)' $(FAST_RTL_EQ_DIR)/bad_adder/proof.log
	grep -E '$(call rtl_equivalence_differs,gen_bank\[[0-7]\]\.u_bank\.[^ ]*)' $(FAST_RTL_EQ_DIR)/bad_adder/proof.log
	@echo "Equivalence refused the faulty saturating add, as it must"

# Low-power fast grade against the fast grade, with the enable of every SRAM clock gate tied high
FAST_LP_EQ_DIR = $(PROJECT_DIR)/build/fast_lp_equivalence
FAST_LP_SRAM_GATES = 9
FAST_LP_WRAPPERS = sfb_bank_ram.v sfb_coef_ram.v
fast_lp_enable_line = ^ *\.enable *(~($(1)_select_n & $(2)_select_n)),$$

.PHONY: fast-lp-rtl-equivalence fast-lp-enable-proof fast-lp-enable-proof-fails
fast-lp-rtl-equivalence: $(FAST_SOURCES) $(FAST_LP_SOURCES) $(SRAM_LIBS)
	@echo "Equivalence of the fast_lp RTL with its SRAM clock gates enabled and the fast RTL"
	rm -rf $(FAST_LP_EQ_DIR)/enabled && mkdir -p $(FAST_LP_EQ_DIR)/enabled
	cp -r $(FAST_LP_DIR)/rtl $(FAST_LP_EQ_DIR)/enabled/rtl
	sed -i '/sfb_clock_gate u_gate (/,/);/s/^\( *\.enable *\)(.*),$$/\1(1'\''b1),/' \
		$(addprefix $(FAST_LP_EQ_DIR)/enabled/rtl/,$(FAST_LP_WRAPPERS))
	for wrapper in $(FAST_LP_WRAPPERS); do \
		test "$$(grep -c '\.enable ' $(FAST_LP_EQ_DIR)/enabled/rtl/$$wrapper)" = 1; \
		grep -x " *\.enable *(1'b1)," $(FAST_LP_EQ_DIR)/enabled/rtl/$$wrapper; \
	done
	$(RTL_EQUIVALENCE_GATED) $(FAST_LP_EQ_DIR)/enabled/proof $(FAST_DIR)/rtl $(FAST_LP_EQ_DIR)/enabled/rtl \
		"$(SLOW_LIB) $(SRAM_LIBS)" SFB_FINAL

# Enable of each SRAM clock gate against the selects of the macro that it clocks
fast-lp-enable-proof: $(FAST_LP_SOURCES) $(SRAM_LIBS)
	@echo "Enables of the fast_lp SRAM clock gates against their macros' selects"
	$(ENABLE_PROOF) $(FAST_LP_EQ_DIR)/enables $(FAST_LP_DIR)/rtl "$(SLOW_LIB) $(SRAM_LIBS)" SFB_FINAL $(FAST_LP_SRAM_GATES)

# The enable proof must refuse the bank wrapper's gate held open and the coefficient RAM's gate
# without its port 1 term
fast-lp-enable-proof-fails: $(FAST_LP_SOURCES) $(SRAM_LIBS)
	@echo "Enable proofs of two faulty fast_lp copies, which must fail"
	rm -rf $(FAST_LP_EQ_DIR)/bank_open $(FAST_LP_EQ_DIR)/coef_port0
	mkdir -p $(FAST_LP_EQ_DIR)/bank_open $(FAST_LP_EQ_DIR)/coef_port0
	cp -r $(FAST_LP_DIR)/rtl $(FAST_LP_EQ_DIR)/bank_open/rtl
	cp -r $(FAST_LP_DIR)/rtl $(FAST_LP_EQ_DIR)/coef_port0/rtl
	sed -i 's/$(call fast_lp_enable_line,write,read)/        .enable      (1'\''b1),/' $(FAST_LP_EQ_DIR)/bank_open/rtl/sfb_bank_ram.v
	sed -i 's/$(call fast_lp_enable_line,port0,port1)/        .enable      (~port0_select_n),/' \
		$(FAST_LP_EQ_DIR)/coef_port0/rtl/sfb_coef_ram.v
	grep -x "        \.enable      (1'b1)," $(FAST_LP_EQ_DIR)/bank_open/rtl/sfb_bank_ram.v
	grep -x '        \.enable      (~port0_select_n),' $(FAST_LP_EQ_DIR)/coef_port0/rtl/sfb_coef_ram.v

	@echo "Bank wrapper with its gate held open"
	! $(ENABLE_PROOF) $(FAST_LP_EQ_DIR)/bank_open/proof $(FAST_LP_EQ_DIR)/bank_open/rtl "$(SLOW_LIB) $(SRAM_LIBS)" \
		SFB_FINAL $(FAST_LP_SRAM_GATES) 2>&1 | tee $(FAST_LP_EQ_DIR)/bank_open/proof.log
	grep -E '$(enable_proof_refused)' $(FAST_LP_EQ_DIR)/bank_open/proof.log
	grep -E '$(call rtl_equivalence_differs,sram_enable_gen_bank_0_u_bank_u_ram_u_macro)' $(FAST_LP_EQ_DIR)/bank_open/proof.log
	grep -E 'diagnosis: points that differ[^:]*\(8\): ' $(FAST_LP_EQ_DIR)/bank_open/proof.log

	@echo "Coefficient RAM with its gate enabled by port 0 alone"
	! $(ENABLE_PROOF) $(FAST_LP_EQ_DIR)/coef_port0/proof $(FAST_LP_EQ_DIR)/coef_port0/rtl "$(SLOW_LIB) $(SRAM_LIBS)" \
		SFB_FINAL $(FAST_LP_SRAM_GATES) 2>&1 | tee $(FAST_LP_EQ_DIR)/coef_port0/proof.log
	grep -E '$(enable_proof_refused)' $(FAST_LP_EQ_DIR)/coef_port0/proof.log
	grep -E '$(call rtl_equivalence_differs,sram_enable_u_coef_u_ram_u_macro)$$' $(FAST_LP_EQ_DIR)/coef_port0/proof.log
	@echo "The enable proof refused both faulty gates, as it must"

# Enable of each SRAM clock gate of the compact derivative against its macro's selects
COMPACT_EQ_DIR = $(PROJECT_DIR)/build/compact_equivalence
COMPACT_SRAM_GATES = 5

.PHONY: compact-enable-proof compact-enable-proof-fails
compact-enable-proof: $(COMPACT_SOURCES) $(SRAM_LIBS)
	@echo "Enables of the compact SRAM clock gates against their macros' selects"
	$(ENABLE_PROOF) $(COMPACT_EQ_DIR)/enables $(COMPACT_DIR)/rtl "$(SLOW_LIB) $(SRAM_LIBS)" SFB_FINAL $(COMPACT_SRAM_GATES)

# The enable proof must refuse a pair wrapper whose gate opens for writes only
compact-enable-proof-fails: $(COMPACT_SOURCES) $(SRAM_LIBS)
	@echo "Enable proof of a compact copy whose pair gates open for writes only, which must fail"
	rm -rf $(COMPACT_EQ_DIR)/pair_write_only && mkdir -p $(COMPACT_EQ_DIR)/pair_write_only
	cp -r $(COMPACT_DIR)/rtl $(COMPACT_EQ_DIR)/pair_write_only/rtl
	sed -i 's/$(call fast_lp_enable_line,write,read)/        .enable      (~write_select_n),/' \
		$(COMPACT_EQ_DIR)/pair_write_only/rtl/sfb_pair_ram.v
	grep -x '        \.enable      (~write_select_n),' $(COMPACT_EQ_DIR)/pair_write_only/rtl/sfb_pair_ram.v
	! $(ENABLE_PROOF) $(COMPACT_EQ_DIR)/pair_write_only/proof $(COMPACT_EQ_DIR)/pair_write_only/rtl \
		"$(SLOW_LIB) $(SRAM_LIBS)" SFB_FINAL $(COMPACT_SRAM_GATES) 2>&1 | tee $(COMPACT_EQ_DIR)/pair_write_only/proof.log
	grep -E '$(enable_proof_refused)' $(COMPACT_EQ_DIR)/pair_write_only/proof.log
	grep -E '$(call rtl_equivalence_differs,sram_enable_gen_pair_0_u_pair_u_ram_u_macro)' $(COMPACT_EQ_DIR)/pair_write_only/proof.log
	grep -E 'diagnosis: points that differ[^:]*\(4\): ' $(COMPACT_EQ_DIR)/pair_write_only/proof.log
	@echo "Enable proof refused the pair gates that open for writes only, as it must"

# Early sign-off of the constraints and taps
early-signoff: $(FLOW_BUILD_DIR)/place_gp.def
	@echo "Early sign-off of $(REV)"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(FLOW_BUILD_DIR)/early

# Floorplan and scan targets on the floorplan and the placement. A release revision is read from
# the stage's database, because only that keeps dont_touch; an ECO revision from its DEF, since
# its edit clears dont_touch. Both count their spares against the release's spare report.
SPARE_REPORT = $(if $(RELEASE_REV),$(RELEASE_BUILD_DIR)/orfs/reports/sky130hd/$(RELEASE_REV)/base,$(ORFS_REPORTS))/spare_clusters.txt
CHECK_FLOORPLAN = env $(FLOW_ENV) CHECK_LEFS="$(FLOW_LEFS)" CHECK_SPARE_REPORT=$(SPARE_REPORT)
check_reader = $(if $(RELEASE_REV),$(OPENROAD),CHECK_DB=$(ORFS_RESULTS)/$(1) $(PNR))
check-floorplan: $(FLOW_BUILD_DIR)/floorplan.def $(FLOW_BUILD_DIR)/place_gp.def
	$(CHECK_FLOORPLAN) CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD_DIR)/floorplan.def \
		$(call check_reader,2_floorplan.odb) $(PROJECT_DIR)/scripts/check_floorplan.tcl
	$(CHECK_FLOORPLAN) CHECK_STAGE=global CHECK_DEF=$(FLOW_BUILD_DIR)/place_gp.def \
		$(call check_reader,3_3_place_gp.odb) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The same targets on the detailed placement, halos held for every cell
CHECK_PLACEMENT_DEF ?= $(FLOW_BUILD_DIR)/placed.def
check-placement: $(CHECK_PLACEMENT_DEF)
	$(CHECK_FLOORPLAN) CHECK_STAGE=placed CHECK_DEF=$< \
		$(call check_reader,3_place.odb) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Pin sides, order and layers against the low-power fast grade's final layout. The layouts are
# taken as they stand, so these targets never start the flow; PIN_REFERENCE may name another build.
PIN_REFERENCE ?= $(FLOW_ROOT)/fast_lp/final.def
PIN_STAGE ?= floorplan
.PHONY: pin-compare pin-compare-fails
pin-compare:
	$(PROJECT_DIR)/scripts/pin_compare.py $(PIN_REFERENCE) $(FLOW_BUILD_DIR)/$(PIN_STAGE).def | tee $(FLOW_BUILD_DIR)/pin_compare.rpt

# The comparison must refuse a copy with in_i[0] and in_i[1] swapped
pin-compare-fails:
	@echo "Pin comparison of a layout with two input pins swapped, which must fail"
	awk '/^PINS / {inside = 1} /^END PINS/ {inside = 0} \
		inside && /^ *- in_i\[0\] / {swap = 1} inside && /^ *- in_i\[1\] / {swap = 2} \
		inside && swap && /\+ (FIXED|PLACED)/ {place[swap] = $$0; line[swap] = NR; swap = 0} \
		{text[NR] = $$0} \
		END {if (!line[1] || !line[2]) exit 1; text[line[1]] = place[2]; text[line[2]] = place[1]; \
			for (i = 1; i <= NR; i++) print text[i]}' \
		$(FLOW_BUILD_DIR)/$(PIN_STAGE).def > $(FLOW_BUILD_DIR)/swapped_pins.def
	test "$$(cmp -l $(FLOW_BUILD_DIR)/$(PIN_STAGE).def $(FLOW_BUILD_DIR)/swapped_pins.def | wc -l)" -gt 0
	! $(PROJECT_DIR)/scripts/pin_compare.py $(PIN_REFERENCE) $(FLOW_BUILD_DIR)/swapped_pins.def \
		> $(FLOW_BUILD_DIR)/swapped_pins.log 2>&1
	grep "FAIL: the west edge differs at pin [0-9]*: in_i\[[01]\], the reference in_i\[[01]\]" $(FLOW_BUILD_DIR)/swapped_pins.log
	@echo "Pin comparison refused the swapped pins, as it must"

# The check must refuse a placement whose first macro is turned by 90 degrees
check-floorplan-fails: $(FLOW_BUILD_DIR)/place_gp.def
	@echo "Floorplan check on a turned macro, which must fail"
	awk '/^COMPONENTS/ {inside = 1} inside && !done && /sky130_sram_/ {sub(/\) (N|S|FN|FS) ;/, ") W ;"); done = 1} {print}' \
		$< > $(FLOW_BUILD_DIR)/turned_macro.def
	! env $(FLOW_ENV) CHECK_LEFS="$(FLOW_LEFS)" CHECK_STAGE=global CHECK_DEF=$(FLOW_BUILD_DIR)/turned_macro.def \
		$(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD_DIR)/turned_macro.log 2>&1
	grep "FAIL: macro .* is turned to R90" $(FLOW_BUILD_DIR)/turned_macro.log
	@echo "Floorplan check refused the turned macro, as it must"
ifeq ($(REV),compact)
	@echo "Floorplan check on pair 0 unmirrored, its read data loop then facing the core edge, which must fail"
	awk '/^COMPONENTS/ {inside = 1} inside && /gen_pair\\\[0\\\]\.u_pair\.u_ram\.u_macro / {sub(/\) FN ;/, ") N ;")} {print}' \
		$< > $(FLOW_BUILD_DIR)/unmirrored_pair.def
	! cmp -s $< $(FLOW_BUILD_DIR)/unmirrored_pair.def
	! env $(FLOW_ENV) CHECK_LEFS="$(FLOW_LEFS)" CHECK_STAGE=global CHECK_DEF=$(FLOW_BUILD_DIR)/unmirrored_pair.def \
		$(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD_DIR)/unmirrored_pair.log 2>&1
	grep "FAIL: pair0 macro .* is R0, not MY" $(FLOW_BUILD_DIR)/unmirrored_pair.log
	@echo "Floorplan check on a die 20 um taller than the outline, which must fail"
	awk '/^DIEAREA/ {$$8 += 20000} {print}' $< > $(FLOW_BUILD_DIR)/tall_die.def
	grep -q "^DIEAREA ( 0 0 ) ( [0-9]* $$(( $$(awk '/^DIEAREA/ {print $$8}' $<) + 20000 )) )" $(FLOW_BUILD_DIR)/tall_die.def
	! env $(FLOW_ENV) CHECK_LEFS="$(FLOW_LEFS)" CHECK_STAGE=global CHECK_DEF=$(FLOW_BUILD_DIR)/tall_die.def \
		$(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD_DIR)/tall_die.log 2>&1
	grep "FAIL: the die area [0-9]* um2 exceeds 2300000 um2" $(FLOW_BUILD_DIR)/tall_die.log
	@echo "Floorplan check refused the unmirrored pair and the tall die, as it must"
endif

# The spare checks must refuse eight faulty copies of a placement, one fault each. Clusters are
# chosen by their distance from named registers. The placement is taken as it stands, so this
# target never starts the flow. The spread is judged on a legal placement only, so the two spread
# faults need the detailed placement (the default, SPARE_FAULT_STAGE=placed).
.PHONY: check-spares-fails picture-spares
SPARE_FAULT_STAGE ?= placed
SPARE_FAULT_FILES_placed = placed.def 3_place.odb
SPARE_FAULT_FILES_global = place_gp.def 3_3_place_gp.odb
SPARE_FAULT_DEF = $(FLOW_BUILD_DIR)/$(word 1,$(SPARE_FAULT_FILES_$(SPARE_FAULT_STAGE)))
SPARE_FAULT_DB = $(ORFS_RESULTS)/$(word 2,$(SPARE_FAULT_FILES_$(SPARE_FAULT_STAGE)))
SPARE_FAULTS = $(FLOW_BUILD_DIR)/spare_faults
SPARE_FAULT_CHECK = $(CHECK_FLOORPLAN) CHECK_STAGE=$(SPARE_FAULT_STAGE)
SPARE_REACH = $(shell sed -n 's/^export SPARE_REACH = //p' $(PROJECT_DIR)/flow/config.mk)
SPARE_ANCHOR_REACH = $(shell sed -n 's/^export SPARE_ANCHOR_REACH = //p' $(PROJECT_DIR)/flow/config.mk)
SPARE_PLACED = $$(grep -c '^spare_[0-9]* ' $(SPARE_REPORT))
SPARE_NEAREST = $$(awk 'NR == 1 {print $$1}' $(SPARE_FAULTS)/from_out_valid.txt)

# Clusters of the placement by their least distance in um from the registers whose names match
# $(1), nearest first, each cluster centred at the mean of its cells' origins
define spare_distances
awk -v pattern="$(1)" ' \
	/^UNITS DISTANCE MICRONS / {units = $$4} \
	/^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} \
	inside && /^ *- / && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
		split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); name = $$2; gsub(/\\/, "", name); \
		if (name ~ pattern) {registers++; rx[registers] = at[1]; ry[registers] = at[2]} \
		if (match(name, /^spare_[0-9]+_/)) { \
			cluster = substr(name, 1, RLENGTH - 1); sx[cluster] += at[1]; sy[cluster] += at[2]; cells[cluster]++}} \
	END { \
		if (!registers) {print "no register matches " pattern > "/dev/stderr"; exit 1} \
		for (cluster in cells) { \
			least = -1; \
			for (r = 1; r <= registers; r++) { \
				dx = sx[cluster] / cells[cluster] - rx[r]; dy = sy[cluster] / cells[cluster] - ry[r]; \
				distance = ((dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy)) / units; \
				if (least < 0 || distance < least) least = distance} \
			printf "%s %.1f\n", cluster, least}}' \
	$(SPARE_FAULT_DEF) | sort -n -k 2
endef

# Copy the placement to $(1) without the components and nets whose names match $(2), and lower
# the counts of both sections to match
define drop_from_def
awk -v pattern="$(2)" ' \
	FNR == 1 {pass++} \
	/^(COMPONENTS|NETS) / {section = $$1; drop = 0} /^END (COMPONENTS|NETS)/ {section = ""} \
	section != "" && /^ *- / {drop = $$2 ~ pattern} \
	pass == 1 {if (section != "" && drop && /^ *- /) dropped[section]++; next} \
	/^(COMPONENTS|NETS) / {$$2 -= dropped[$$1]} \
	section != "" && drop {next} \
	{print} \
	END { \
		printf "Dropped %d components and %d nets matching %s\n", dropped["COMPONENTS"], dropped["NETS"], pattern > "/dev/stderr"; \
		if (!dropped["COMPONENTS"]) exit 1}' \
	$(SPARE_FAULT_DEF) $(SPARE_FAULT_DEF) > $(1)
endef

# Copy the placement to $(1) with pin $(3) of $(2) moved from its net onto the net $(4)
define move_pin
awk -v pin="( $(2) $(3) )" -v target="$(4)" ' \
	/^NETS / {inside = 1} /^END NETS/ {inside = 0} \
	inside && (at = index($$0 " ", pin " ")) {$$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); taken++} \
	inside && $$1 == "-" && $$2 == target { \
		at = index($$0 " ", "- " target " ") + length(target) + 3; $$0 = substr($$0, 1, at - 1) pin " " substr($$0, at); given++} \
	{print} \
	END {if (taken != 1 || given != 1) {print "pin " pin " taken " taken + 0 " times, given " given + 0 > "/dev/stderr"; exit 1}}' \
	$(SPARE_FAULT_DEF) > $(1)
endef

# Check the faulty copy $(1), which must fail
define spare_fault_check
! $(SPARE_FAULT_CHECK) CHECK_DEF=$(SPARE_FAULTS)/$(1).def $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	> $(SPARE_FAULTS)/$(1).log 2>&1
endef

check-spares-fails:
	@echo "Spare checks on eight faulty copies of $(SPARE_FAULT_DEF), each of which must fail"
	test -f $(SPARE_FAULT_DEF) && test -f $(SPARE_FAULT_DB) && test -f $(SPARE_REPORT)
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	$(call spare_distances,^u_collect[.]out_valid) > $(SPARE_FAULTS)/from_out_valid.txt
	$(call spare_distances,^u_ring_node[.]ring_out_) > $(SPARE_FAULTS)/from_ring_outputs.txt
	@echo "Nearest cluster to the out_valid register: $$(head -n 1 $(SPARE_FAULTS)/from_out_valid.txt) um"

	@echo "Cluster $(SPARE_NEAREST) removed"
	$(call drop_from_def,$(SPARE_FAULTS)/removed_cluster.def,^$(SPARE_NEAREST)_)
	$(call spare_fault_check,removed_cluster)
	grep "FAIL: the layout holds $$(($(SPARE_PLACED) - 1)) spare clusters, the spare step placed $(SPARE_PLACED)" \
		$(SPARE_FAULTS)/removed_cluster.log

	@echo "A nand2_2 of cluster $(SPARE_NEAREST) swapped to a nand2_1"
	sed 's/^\( *- '$(SPARE_NEAREST)'_nand2_0 sky130_fd_sc_hd__nand2\)_2 /\1_1 /' $(SPARE_FAULT_DEF) \
		> $(SPARE_FAULTS)/swapped_master.def
	test "$$(cmp -l $(SPARE_FAULT_DEF) $(SPARE_FAULTS)/swapped_master.def | wc -l)" = 1
	$(call spare_fault_check,swapped_master)
	grep "FAIL: spare $(SPARE_NEAREST)_nand2_0 is a sky130_fd_sc_hd__nand2_1, which the cluster mix does not hold" \
		$(SPARE_FAULTS)/swapped_master.log

	@echo "Input B of a nor2_2 of cluster $(SPARE_NEAREST) moved onto in_valid"
	$(call move_pin,$(SPARE_FAULTS)/moved_input.def,$(SPARE_NEAREST)_nor2_0,B,in_valid)
	$(call spare_fault_check,moved_input)
	grep "FAIL: input B of unused spare $(SPARE_NEAREST)_nor2_0 is not on its cluster's tie net" $(SPARE_FAULTS)/moved_input.log

	@echo "Clock of a spare flip-flop of cluster $(SPARE_NEAREST) moved onto core_clk"
	$(call move_pin,$(SPARE_FAULTS)/clocked_spare.def,$(SPARE_NEAREST)_sdfrtp_0,CLK,core_clk)
	$(call spare_fault_check,clocked_spare)
	grep "FAIL: unused spare $(SPARE_NEAREST)_sdfrtp_0 is clocked by core_clk" $(SPARE_FAULTS)/clocked_spare.log

	@echo "Scan input of a spare flip-flop of cluster $(SPARE_NEAREST) hung on chain 0's scan_in net"
	$(call move_pin,$(SPARE_FAULTS)/chained_spare.def,$(SPARE_NEAREST)_sdfrtp_1,SCD,scan_in[0])
	$(call spare_fault_check,chained_spare)
	grep "FAIL: input SCD of unused spare $(SPARE_NEAREST)_sdfrtp_1 is not on its cluster's tie net" $(SPARE_FAULTS)/chained_spare.log
	grep "FAIL: chain 0 splits or stops after 0 flip-flops (2 scan inputs follow)" $(SPARE_FAULTS)/chained_spare.log

	@echo "Every cluster within $$(($(SPARE_REACH) * 3 / 2)) um of the out_valid register removed"
	$(call drop_from_def,$(SPARE_FAULTS)/far_register.def,^($$(awk '$$2 < $(SPARE_REACH) * 1.5 {print $$1}' \
		$(SPARE_FAULTS)/from_out_valid.txt | paste -s -d '|'))_)
	$(call spare_fault_check,far_register)
	grep "FAIL: flip-flop .* stands [0-9.]* um from the nearest spare cluster, more than $(SPARE_REACH) um" \
		$(SPARE_FAULTS)/far_register.log

	@echo "Every cluster within $$(($(SPARE_ANCHOR_REACH) + 20)) um of a ring output register removed"
	$(call drop_from_def,$(SPARE_FAULTS)/far_group.def,^($$(awk '$$2 < $(SPARE_ANCHOR_REACH) + 20 {print $$1}' \
		$(SPARE_FAULTS)/from_ring_outputs.txt | paste -s -d '|'))_)
	$(call spare_fault_check,far_group)
	grep "FAIL: the ring_outputs stand [0-9.]* um from the nearest spare cluster, more than $(SPARE_ANCHOR_REACH) um" \
		$(SPARE_FAULTS)/far_group.log

	@echo "dont_touch cleared on an inv_2 of cluster $(SPARE_NEAREST) in a copy of the database"
	printf '%s\n' 'read_db $(SPARE_FAULT_DB)' "[[ord::get_db_block] findInst $(SPARE_NEAREST)_inv_0] setDoNotTouch 0" \
		'write_db $(SPARE_FAULTS)/loose_spare.odb' > $(SPARE_FAULTS)/loose_spare.tcl
	$(PNR) $(SPARE_FAULTS)/loose_spare.tcl > $(SPARE_FAULTS)/loose_spare_edit.log 2>&1
	! $(SPARE_FAULT_CHECK) CHECK_DB=$(SPARE_FAULTS)/loose_spare.odb $(PNR) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
		> $(SPARE_FAULTS)/loose_spare.log 2>&1
	grep "FAIL: spare $(SPARE_NEAREST)_inv_0 is not dont_touch" $(SPARE_FAULTS)/loose_spare.log
	@echo "Spare checks refused all eight faulty copies, as they must"

# Picture of the routed layout with every spare cell highlighted, from the DEF as it stands
picture-spares:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FLOW_BUILD_DIR)/final.def \
	PICTURE_PNG=$(PROJECT_DIR)/doc/images/spares_$(REV).png PICTURE_RESOLUTION=1.4 \
		openroad -no_init -no_splash -threads $(THREADS) -gui $(PROJECT_DIR)/scripts/spare_picture.tcl

# Pictures of the placed and the routed revision
picture: $(PROJECT_DIR)/doc/images/placed_$(REV).png
picture-routed: $(PROJECT_DIR)/doc/images/routed_$(REV).png
$(PROJECT_DIR)/doc/images/placed_$(REV).png: $(FLOW_BUILD_DIR)/placed.def $(PROJECT_DIR)/scripts/layout_picture.tcl
$(PROJECT_DIR)/doc/images/routed_$(REV).png: $(FLOW_BUILD_DIR)/final.def $(PROJECT_DIR)/scripts/layout_picture.tcl
$(PROJECT_DIR)/doc/images/placed_$(REV).png: PICTURE_RESOLUTION = 2.3
$(PROJECT_DIR)/doc/images/routed_$(REV).png: PICTURE_RESOLUTION = 2.8
$(PROJECT_DIR)/doc/images/placed_$(REV).png $(PROJECT_DIR)/doc/images/routed_$(REV).png:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
		PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) $(OPENROAD) $(PROJECT_DIR)/scripts/layout_picture.tcl

# Synthesis, floorplan, scan and global placement with their checks, for CI
ci-flow:
	$(MAKE) place-gp
	$(MAKE) flow-checks
	$(MAKE) flow-checks-fails
	$(MAKE) equivalence
	$(MAKE) early-signoff
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

clean-flow:
	rm -rf $(FLOW_BUILD_DIR)

# ============================================================================
# Checks for every landing
# ============================================================================

# Sign-off of both revisions, with the project's own netlist and layout checks
.PHONY: test signoff
test:
	THREADS=$(THREADS) scripts/run_checks.sh

# Own power and IR drop of the final layout, independent of sign-off's power and ir checks. The
# workload run of the bench is simulated on the netlist of OWN_DEF over the whole run and over its
# stream window, and the power of each window is computed at tt_025C_1v80 on OWN_SIGNOFF's typical
# parasitics. OWN_COMPARE=yes holds both results to sign-off's figures of the same layout, which
# only fast_lp has: its power on the whole workload and, from the stream-power run, on the window.
# Every output goes to the flow folder of the revision.
.PHONY: own-power own-power-fails own-ir own-ir-fails
OWN_DEF ?= $(FLOW_BUILD_DIR)/final.def
OWN_SIGNOFF ?= $(SIGNOFF_OUT)
OWN_OUT ?= $(PROJECT_DIR)/build/flow/$(REV)
OWN_WORK = $(OWN_OUT)/own_power
OWN_COMPARE ?= $(if $(filter fast_lp,$(REV)),yes)
OWN_LIMITS = signoff/limpet_sfb_$(REV).limits.toml
OWN_SUPPLY = $(firstword $(filter signoff/limpet_sfb_compact.toml,signoff/limpet_sfb_$(REV).toml) signoff/limpet_sfb_supply.toml)
OWN_LEFS = $(SIM_LEFS)
OWN_TLEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
OWN_POWER_TCL = POWER_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)" \
	POWER_LEFS="$(OWN_LEFS)" POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	POWER_PORTS_SDC=$(OWN_WORK)/ports.sdc $(OPENROAD) $(PROJECT_DIR)/scripts/stream_power.tcl 2>&1 | grep -v '^\[INFO ODB'
OWN_POWER_SPLIT = $(PROJECT_DIR)/scripts/own_power.py --activity $(OWN_WORK)/activity/activity.json \
	--workload-table $(OWN_WORK)/workload_instances.tsv --stream-table $(OWN_WORK)/stream_instances.tsv --limits $(OWN_LIMITS) \
	--signoff-report $(OWN_SIGNOFF)/report.json \
	$(if $(OWN_COMPARE),--signoff-run $(OWN_SIGNOFF) --stream-reference-mw $$(python3 -c 'import json, sys; \
	print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(STREAM_OUT)/report.json))
OWN_IR = $(PROJECT_DIR)/scripts/own_ir.py $(OWN_DEF) --limits $(OWN_LIMITS) --kit-tlef $(OWN_TLEF) \
	$(foreach lef,$(OWN_LEFS),--lef $(lef)) --threads $(THREADS)
OWN_IR_REFERENCE = $(if $(OWN_COMPARE),--reference-pct $$(python3 -c 'import json, sys; \
	print(json.load(open(sys.argv[1]))["figures"]["ir_drop_pct"])' $(OWN_SIGNOFF)/report.json) --tolerance-pct 0.05)
OWN_FAULTS = $(OWN_OUT)/own_power_faults

# Activity of both windows, then the power of each, split by class
$(OWN_WORK)/activity/activity.json: $(OWN_DEF) | $(ECO3_SOURCES)
	@echo "Activity of $(REV) from $(OWN_DEF)"
	mkdir -p $(OWN_WORK)
	ACTIVITY_SIMULATION=$(ACTIVITY_SIMULATION) $(PROJECT_DIR)/scripts/own_activity.py $(OWN_DEF) \
		--design designs/$(REV).json --work $(OWN_WORK)/activity --threads $(THREADS) $(foreach lef,$(OWN_LEFS),--lef $(lef)) \
		| tee $(OWN_WORK).activity.log

$(OWN_WORK)/%_instances.tsv: $(OWN_WORK)/activity/activity.json
	grep -E '^set_(driving_cell|load) ' $(CONSTRAINTS_DIR)/func.sdc > $(OWN_WORK)/ports.sdc
	@echo "Power of $(REV) on the $* activity"
	POWER_NETS=$(OWN_WORK)/activity/$*_nets.tsv POWER_TABLE=$@.part $(OWN_POWER_TCL) | tee $(OWN_WORK)/$*_power.log
	mv $@.part $@

own-power: $(OWN_WORK)/workload_instances.tsv $(OWN_WORK)/stream_instances.tsv
	$(OWN_POWER_SPLIT) | tee $(OWN_OUT)/own_power.rpt

# Refusals: the window's net table cut to half its lines, the whole run's activity file checked
# against the stream window, a netlist whose first output bit is held low, and where sign-off's
# figures are compared, the whole workload's table given as the window's
own-power-fails: own-power
	rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)
	@echo "Own power on the stream window's net table cut to half its lines"
	head -n $$(( $$(wc -l < $(OWN_WORK)/activity/stream_nets.tsv) / 2 )) $(OWN_WORK)/activity/stream_nets.tsv \
		> $(OWN_FAULTS)/stream_nets_half.tsv
	! POWER_NETS=$(OWN_FAULTS)/stream_nets_half.tsv POWER_TABLE=$(OWN_FAULTS)/half.tsv $(OWN_POWER_TCL) > $(OWN_FAULTS)/half.log
	grep "FAIL: activity covers .* under 95%" $(OWN_FAULTS)/half.log
	@echo "Own power on the whole run's activity file given as the stream window's"
	window=$$(python3 -c 'import json, sys; w = json.load(open(sys.argv[1])); print(w["stream_start_ns"], w["stream_end_ns"])' \
		$(OWN_WORK)/activity/activity.json); \
	! $(PROJECT_DIR)/scripts/own_activity.py --design designs/$(REV).json \
		--check $(OWN_WORK)/activity/workload.saif $$window > $(OWN_FAULTS)/window.log
	grep "FAIL: workload.saif: DURATION .* not the window's" $(OWN_FAULTS)/window.log
	@echo "Own power on the netlist with the D input of out_i[0]'s register tied low"
	awk '/^ [a-z]/ { name = $$2 } index(name, "\\u_collect.out_i[0]$$") == 1 && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)") } \
		{ print }' $(OWN_WORK)/activity/netlist.v > $(OWN_FAULTS)/tied_output.v
	test "$$(diff $(OWN_WORK)/activity/netlist.v $(OWN_FAULTS)/tied_output.v | grep -c '^> .*\.D(1.b0)')" = 1
	! ACTIVITY_SIMULATION=$(ACTIVITY_SIMULATION) $(PROJECT_DIR)/scripts/own_activity.py $(OWN_FAULTS)/tied_output.v \
		--design designs/$(REV).json --work $(OWN_FAULTS)/tied_output --threads $(THREADS) > $(OWN_FAULTS)/tied_output.log
	grep "FAIL: the workload run on the netlist ended without BENCH PASS" $(OWN_FAULTS)/tied_output.log
	grep -m1 "^ *ERROR \[" $(OWN_FAULTS)/tied_output.log || grep -m1 "^ERROR \[" $(OWN_FAULTS)/tied_output/workload.log
ifneq ($(OWN_COMPARE),)
	@echo "Own power with the whole workload's table given as the stream window's"
	! $(subst --stream-table $(OWN_WORK)/stream_instances.tsv,--stream-table $(OWN_WORK)/workload_instances.tsv,$(OWN_POWER_SPLIT)) \
		> $(OWN_FAULTS)/tables.log
	grep "FAIL: stream window: .* differs from sign-off's .* over 3.0%" $(OWN_FAULTS)/tables.log
endif
	@echo "Own power refused every input, as it must"

# Static IR drop on both windows' instance powers; the whole workload's is the one held to the limit
own-ir: $(OWN_WORK)/workload_instances.tsv $(OWN_WORK)/stream_instances.tsv
	@echo "IR drop of $(REV) on the whole workload's power" | tee $(OWN_OUT)/own_ir.rpt
	$(OWN_IR) --table $(OWN_WORK)/workload_instances.tsv --supply $(OWN_SUPPLY) --work $(OWN_OUT)/own_ir/workload \
		$(OWN_IR_REFERENCE) | grep -v '^ *Via resistance' | tee -a $(OWN_OUT)/own_ir.rpt
	@echo "IR drop of $(REV) on the stream window's power" | tee -a $(OWN_OUT)/own_ir.rpt
	$(OWN_IR) --table $(OWN_WORK)/stream_instances.tsv --supply $(OWN_SUPPLY) --work $(OWN_OUT)/own_ir/stream \
		| grep -v '^ *Via resistance' | tee -a $(OWN_OUT)/own_ir.rpt

# Refusal: the first VDD source moved 20 um off its strap, into the gap before the next VSS strap
own-ir-fails: $(OWN_WORK)/workload_instances.tsv
	mkdir -p $(OWN_FAULTS)
	@echo "IR drop of $(REV) with a supply source off its strap"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r"(sources\.VDD = \[\s*\[\"met5\", [0-9.]+, )([0-9.]+)\]", \
			lambda match: match.group(1) + f"{float(match.group(2)) + 20:.1f}]", text, count=1); \
		assert moved != text; open(sys.argv[2], "w").write(moved)' $(OWN_SUPPLY) $(OWN_FAULTS)/moved_source.toml
	! $(OWN_IR) --table $(OWN_WORK)/workload_instances.tsv --supply $(OWN_FAULTS)/moved_source.toml \
		--work $(OWN_FAULTS)/moved_source > $(OWN_FAULTS)/moved_source.log
	grep "FAIL: source VDD met5 (.*) lies on no met5 shape of VDD" $(OWN_FAULTS)/moved_source.log
	@echo "Own IR refused the moved source, as it must"

signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

# ============================================================================
# Gate-level scan shift and reset checks
# ============================================================================

# The netlist is a DEF or a Verilog file, taken as it stands, so these targets never start the flow
GATE_SIM_DIR = $(PROJECT_DIR)/build/gate_sim/$(REV)
SIM_NETLIST ?= $(FLOW_BUILD_DIR)/placed.def
SIM_CHAINS ?= $(if $(filter %/final.def,$(SIM_NETLIST)),$(ECO3_BUILD_DIR)/scan_chains.txt,$(FLOW_BUILD_DIR)/scan_chains.txt)
SIM_THREADS ?= 4
SIM_ENV = SIM_THREADS=$(SIM_THREADS) GATE_SIMULATION=$(GATE_SIMULATION)
SIM_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: scan-sim scan-sim-fails reset-xcheck reset-xcheck-fails

# Write the Verilog of SIM_NETLIST to $(1), for the faulty copies
define write_sim_verilog
	@mkdir -p $(GATE_SIM_DIR)
	$(if $(filter %.def,$(SIM_NETLIST)),printf '%s\n' $(foreach lef,$(SIM_LEFS),'read_lef $(lef)') \
		'read_def $(SIM_NETLIST)' 'write_verilog $(1)' \
		| openroad -no_init -no_splash -threads $(SIM_THREADS) -exit /dev/stdin > $(1).log,cp $(SIM_NETLIST) $(1))
endef

# Flush a pattern through all nine chains in shift mode and measure each chain
scan-sim:
	@echo "Scan shift simulation of $(SIM_NETLIST)"
	$(SIM_ENV) $(PROJECT_DIR)/scripts/scan_shift_sim.py $(SIM_NETLIST) --chains $(SIM_CHAINS) \
		--work $(GATE_SIM_DIR)/scan_shift $(foreach lef,$(SIM_LEFS),--lef $(lef))

# The scan simulation must refuse a copy with the SCD pins of chain 2's 101st and chain 5's 151st flip-flops swapped
scan-sim-fails:
	@echo "Scan shift simulation of $(REV) with chains 2 and 5 crossed, which must fail"
	$(call write_sim_verilog,$(GATE_SIM_DIR)/scan_source.v)
	first=$$(awk '$$1 == 2 && ++n == 101 {gsub(/\\/, "", $$2); print $$2}' $(SIM_CHAINS)); \
	second=$$(awk '$$1 == 5 && ++n == 151 {gsub(/\\/, "", $$2); print $$2}' $(SIM_CHAINS)); \
	awk -v first="$$first" -v second="$$second" ' \
		FNR == 1 { pass++ } \
		/^ [a-z]/ { name = $$2; sub(/^\\/, "", name) } \
		/\.SCD\(/ && (name == first || name == second) { \
			start = index($$0, ".SCD(") + 5; net = substr($$0, start); sub(/\)[),;]*$$/, "", net); \
			if (pass == 1) scd[name] = net; \
			else $$0 = substr($$0, 1, start - 1) scd[name == first ? second : first] substr($$0, start + length(net)) } \
		pass == 2 { print }' \
		$(GATE_SIM_DIR)/scan_source.v $(GATE_SIM_DIR)/scan_source.v > $(GATE_SIM_DIR)/crossed_chains.v
	test "$$(diff $(GATE_SIM_DIR)/scan_source.v $(GATE_SIM_DIR)/crossed_chains.v | grep -c '^> *\.SCD(')" = 2
	! $(SIM_ENV) $(PROJECT_DIR)/scripts/scan_shift_sim.py $(GATE_SIM_DIR)/crossed_chains.v --chains $(SIM_CHAINS) \
		--work $(GATE_SIM_DIR)/crossed_chains 2>&1 | tee $(GATE_SIM_DIR)/crossed_chains.log
	grep "FAIL: chain 2: carries chain 5's pattern" $(GATE_SIM_DIR)/crossed_chains.log
	grep "FAIL: chain 5: carries chain 2's pattern" $(GATE_SIM_DIR)/crossed_chains.log
	@echo "Scan shift simulation refused the crossed chains, as it must"

# Start from X, pulse both resets, then each alone, and look for X or Z on every output
reset-xcheck:
	@echo "Reset X check of $(SIM_NETLIST)"
	$(SIM_ENV) $(PROJECT_DIR)/scripts/reset_xcheck.py $(SIM_NETLIST) \
		--work $(GATE_SIM_DIR)/reset_xcheck $(foreach lef,$(SIM_LEFS),--lef $(lef))

# The reset check must refuse a copy with the reset pin of the out_i[0] register tied inactive
reset-xcheck-fails:
	@echo "Reset X check of $(REV) with the reset of out_i[0] tied off, which must fail"
	$(call write_sim_verilog,$(GATE_SIM_DIR)/reset_source.v)
	awk -v tie="1'b1" ' \
		/^ [a-z]/ { name = $$2 } \
		index(name, "\\u_collect.out_i[0]$$") == 1 && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" tie ")") } \
		{ print }' $(GATE_SIM_DIR)/reset_source.v > $(GATE_SIM_DIR)/tied_reset.v
	test "$$(diff $(GATE_SIM_DIR)/reset_source.v $(GATE_SIM_DIR)/tied_reset.v | grep -c '^> *\.RESET_B(1.b1)')" = 1
	! $(SIM_ENV) $(PROJECT_DIR)/scripts/reset_xcheck.py $(GATE_SIM_DIR)/tied_reset.v \
		--work $(GATE_SIM_DIR)/tied_reset 2>&1 | tee $(GATE_SIM_DIR)/tied_reset.log
	grep "FAIL: reset both: X or Z on out_i" $(GATE_SIM_DIR)/tied_reset.log
	@echo "Reset X check refused the tied reset, as it must"

# Four-state runs of the testbench on the RTL
.PHONY: bench-4state
bench-4state: $(ECO3_SOURCES)
	@echo "Four-state bench of $(REV)"
	BENCH_SIMULATION=$(BENCH_SIMULATION) $(PROJECT_DIR)/scripts/bench_4state.py $(REV)

# Mutant draws of every revision at the seeds of the verification guide, outside the landing checks
.PHONY: mutant-draws
mutant-draws: eco3-sources
	@echo "Mutant draws"
	$(PROJECT_DIR)/scripts/mutant_draws.py --jobs 3 --threads 4

# Hand-made mutants of the RTL, each of which must fail its bench run with the error listed for it
HAND_MUTANTS = $(PROJECT_DIR)/tests/cases/mutants
.PHONY: hand-mutants hand-mutants-fails
hand-mutants: $(ECO3_ALL_SOURCES)
	@echo "Hand mutants of the RTL"
	BENCH_SIMULATION=$(BENCH_SIMULATION) $(PROJECT_DIR)/scripts/hand_mutants.py $(HAND_MUTANTS)/list.txt

# The mutant check must refuse a copy that changes only a comment, since that copy survives
hand-mutants-fails: $(ECO3_DIR)/eco2/sources.stamp
	@echo "Hand mutant that changes only a comment, which must fail the check"
	@mkdir -p $(PROJECT_DIR)/build/hand_mutants
	! BENCH_SIMULATION=$(BENCH_SIMULATION) $(PROJECT_DIR)/scripts/hand_mutants.py $(HAND_MUTANTS)/survivor.txt \
		2>&1 | tee $(PROJECT_DIR)/build/hand_mutants/survivor.log
	grep "^FAIL  comment_only on base_eco2 survived" $(PROJECT_DIR)/build/hand_mutants/survivor.log
	@echo "Hand mutant check refused the surviving copy, as it must"

# Two-state runs of the testbench on the RTL of every revision at other clock periods, CORExRING in ns,
# each built in build/bench_clocks/REV_CORExRING. The fast grades run at the released core period
# with their own ring period.
BENCH_CLOCK_RATIOS ?= 10x40 12.7x30
BENCH_CLOCK_REVS ?= base final base_eco1 final_eco1 base_eco2 final_eco2
BENCH_CLOCK_FAST_RATIOS ?= 12.7x40
BENCH_CLOCK_RUNS = $(foreach rev,$(BENCH_CLOCK_REVS),$(foreach ratio,$(BENCH_CLOCK_RATIOS),bench-clocks-$(rev)_$(ratio))) \
	$(foreach rev,$(FAST_REVS),$(foreach ratio,$(BENCH_CLOCK_FAST_RATIOS),bench-clocks-$(rev)_$(ratio)))
bench_clock_ratio = $(lastword $(subst _, ,$(1)))

.PHONY: bench-clocks $(BENCH_CLOCK_RUNS)
bench-clocks: $(BENCH_CLOCK_RUNS)
	@echo "Bench at other clock periods: $(words $(BENCH_CLOCK_RUNS)) builds passed"

$(BENCH_CLOCK_RUNS): bench-clocks-%: eco3-sources
	python3 $(PROJECT_DIR)/scripts/bench_clocks.py $(patsubst %_$(call bench_clock_ratio,$*),%,$*) \
		$(subst x, ,$(call bench_clock_ratio,$*)) --threads $(THREADS)

# The iq_swap run of the fast grade at seeds 1 to 40, whose check that a change of IQ_SWAP shows at
# the outputs depends on where the source's gaps fall
.PHONY: iq-swap-seeds
iq-swap-seeds: $(ECO3_DIR)/fast/sources.stamp
	python3 $(PROJECT_DIR)/scripts/bench_seeds.py fast iq_swap 1 40 --threads $(THREADS)

# The same seeds on the low-power fast grade
.PHONY: iq-swap-seeds-fast-lp
iq-swap-seeds-fast-lp: $(ECO3_DIR)/fast_lp/sources.stamp
	python3 $(PROJECT_DIR)/scripts/bench_seeds.py fast_lp iq_swap 1 40 --threads $(THREADS)

# The same seeds on the compact derivative
.PHONY: iq-swap-seeds-compact
iq-swap-seeds-compact: $(ECO3_DIR)/compact/sources.stamp
	python3 $(PROJECT_DIR)/scripts/bench_seeds.py compact iq_swap 1 40 --threads $(THREADS)

# The SRAM models start from words drawn from the seed, and a read that meets a write of its word
# returns another word drawn from the seed; SRAM_MODELS selects the models to check
SRAM_MODELS ?= $(wildcard $(PROJECT_DIR)/tb/models/sky130_sram_*.v)
SRAM_CHECK_DIR ?= $(PROJECT_DIR)/build/sram_models
.PHONY: sram-models-check
sram-models-check:
	@echo "SRAM model check of $(notdir $(SRAM_MODELS))"
	mkdir -p $(SRAM_CHECK_DIR)
	verilator --binary --timing -Wno-fatal --top-module sram_models_tb -j $(THREADS) --Mdir $(SRAM_CHECK_DIR) -o sim \
		$(PROJECT_DIR)/tb/models/sfb_sram_rules_pkg.sv $(SRAM_MODELS) $(PROJECT_DIR)/tb/models/sram_models_tb.sv \
		> $(SRAM_CHECK_DIR)/build.log 2>&1
	for seed in 1 2; do \
		$(SRAM_CHECK_DIR)/sim +verilator+rand+reset+2 +verilator+seed+$$seed | tee $(SRAM_CHECK_DIR)/seed$$seed.log; \
		grep -qx "SRAM CHECK PASS" $(SRAM_CHECK_DIR)/seed$$seed.log; \
	done
	for kind in START COLLIDE; do \
		if [ "$$(grep "^$$kind " $(SRAM_CHECK_DIR)/seed1.log)" = "$$(grep "^$$kind " $(SRAM_CHECK_DIR)/seed2.log)" ]; then \
			echo "FAIL: the $$kind words are the same for seeds 1 and 2"; exit 1; fi; \
	done
	@echo "SRAM models: start and collision words follow the seed"

# Bounded proofs of mutants from reset
include $(PROJECT_DIR)/proofs/proofs.mk

# Unit benches of the bank pair unit and the coefficient store
include $(PROJECT_DIR)/tests/unit.mk
