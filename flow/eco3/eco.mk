# ECO 3 stages: the register bridge's view of the core reset, made of spare cells in metal only on
# the routed layout of every revision

ECO3_BUILD_DIR = $(FLOW_BUILD_DIR)/eco3
ECO3_ORFS_DIR = $(ECO3_BUILD_DIR)/orfs
ECO3_RESULTS = $(patsubst $(ORFS_DIR)/%,$(ECO3_ORFS_DIR)/%,$(ORFS_RESULTS))
ECO3_ORFS = $(subst WORK_HOME=$(ORFS_DIR),WORK_HOME=$(ECO3_ORFS_DIR),$(ORFS))
ECO3_SCRIPTS = $(PROJECT_DIR)/flow/eco3

.PHONY: eco3-synth eco3-edit eco3-route unmended unmended-parasitics
eco3-synth: $(ECO3_BUILD_DIR)/synth.v
eco3-edit: $(ECO3_BUILD_DIR)/edit.odb
eco3-route: $(ECO3_BUILD_DIR)/route.odb
unmended: $(UNMENDED_DIR)/final.def $(UNMENDED_DIR)/final.gds

# Synthesis of the revision's RTL with the mended bridge, in the revision's own way: the netlist
# that sign-off proves the edited layout against
$(ECO3_BUILD_DIR)/synth.stamp: FORCE $(COPY_SOURCES) $(ECO3_SOURCES) $(if $(RELEASE_REV),$(FLOW_BUILD_DIR)/release_choices.txt)
	$(call stamp,$(MENDED_RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(CONSTRAINTS_DIR)/flow.sdc \
		$(SYNTH_STAMP_EXTRA),$(DEFINES_$(REV)) $(SYNTHESIS_VERSION))

$(ECO3_BUILD_DIR)/synth.v: $(ECO3_BUILD_DIR)/synth.stamp $(SRAM_LIBS)
	@echo "Synthesis of $(REV) with ECO 3"
	rm -rf $(ECO3_BUILD_DIR)/stages && mkdir -p $(ECO3_BUILD_DIR)/stages
	SYNTH_TOP=limpet_sfb SYNTH_OUT=$@.new SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SYNTH_CELL_LIBS="$(SLOW_LIB)" \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DEFINES="$(DEFINES_$(REV))" \
	SYNTH_FILES="$(MENDED_RTL_FILES)" SYNTH_SDC=$(CONSTRAINTS_DIR)/flow.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(ECO3_BUILD_DIR)/stages SYNTH_REGISTERS=$(ECO3_BUILD_DIR)/registers.tsv $(SYNTH_EXTRA) \
	$(SYNTHESIS) > $(ECO3_BUILD_DIR)/synth.log 2>&1
	mv $@.new $@

# Edit: spares beside the bridge's synchronizer of the core reset, wired in metal only
ECO3_TAP_REACH = 150
ECO3_HOP = 350
$(ECO3_BUILD_DIR)/edit.stamp: FORCE
	$(call stamp,$(ORFS_RESULTS)/6_final.odb $(FLOW_BUILD_DIR)/scan_chains.txt $(ECO3_SCRIPTS)/edit.tcl \
		$(PROJECT_DIR)/flow/eco1/load.tcl $(CONSTRAINTS_DIR)/func.sdc,$(PNR_EXE) $(ECO3_TAP_REACH) $(ECO3_HOP))
$(ECO3_BUILD_DIR)/edit.stamp: $(UNMENDED_DIR)/final.def

$(ECO3_BUILD_DIR)/edit.odb: $(ECO3_BUILD_DIR)/edit.stamp $(SRAM_LIBS) $(SRAM_LEFS)
	@echo "ECO 3 edit of $(REV)"
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACRO_LEFS="$(SRAM_LEFS)" ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
	ECO_DB_IN=$(ORFS_RESULTS)/6_final.odb ECO_SDC=$(CONSTRAINTS_DIR)/func.sdc ECO_REPORT=$(ECO3_BUILD_DIR)/edit.rpt \
	ECO_NETS=$(ECO3_BUILD_DIR)/nets.txt ECO_TAP_REACH=$(ECO3_TAP_REACH) ECO_HOP=$(ECO3_HOP) ECO_DB_OUT=$@.new \
	ECO_CHAINS_IN=$(FLOW_BUILD_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(ECO3_BUILD_DIR)/scan_chains.txt \
		$(PNR) $(ECO3_SCRIPTS)/edit.tcl 2>&1 | tee $(ECO3_BUILD_DIR)/edit.log
	mv $@.new $@

# Route: the touched nets only, with ECO 2's metal-only route script
$(ECO3_BUILD_DIR)/route.odb: $(ECO3_BUILD_DIR)/edit.odb $(PROJECT_DIR)/flow/eco2/route.tcl $(PROJECT_DIR)/flow/eco1/load.tcl \
		$(PROJECT_DIR)/flow/global_route.tcl $(PNR_HOOKS)
	@echo "ECO 3 route of $(REV)"
	env $(FLOW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACRO_LEFS="$(SRAM_LEFS)" \
	ECO_ROUTE_SETTINGS=$(PROJECT_DIR)/flow/global_route.tcl PNR_ROUTE_HOOK=$(PNR_HOOKS) \
	ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_SDC=$(CONSTRAINTS_DIR)/func.sdc ECO_DB_IN=$< \
	ECO_NETS=$(ECO3_BUILD_DIR)/nets.txt ECO_DRC_REPORT=$(ECO3_BUILD_DIR)/route_drc.rpt \
	ECO_ANTENNA_REPORT=$(ECO3_BUILD_DIR)/antennas.rpt ECO_DB_OUT=$@.new \
		$(PNR) $(PROJECT_DIR)/flow/eco2/route.tcl 2>&1 | tee $(ECO3_BUILD_DIR)/route.log
	mv $@.new $@

# Final database, netlist and GDS of the revision, made as before ECO 3 from the routed edit and
# the mended netlist. OpenROAD's antenna check must pass first.
$(FLOW_BUILD_DIR)/final.def $(FLOW_BUILD_DIR)/final.gds &: $(ECO3_BUILD_DIR)/route.odb $(ECO3_BUILD_DIR)/synth.v \
		$(PROJECT_DIR)/scripts/gds_pins.py $(PROJECT_DIR)/scripts/antenna_check.tcl
	@echo "Final layout of $(REV) with ECO 3"
	rm -rf $(ECO3_ORFS_DIR) && mkdir -p $(ECO3_RESULTS)
	cp $(ECO3_BUILD_DIR)/synth.v $(ECO3_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $< $(ECO3_RESULTS)/6_1_fill.odb
	$(ECO3_ORFS) do-6_final.sdc do-6_report do-gds
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(ECO3_RESULTS)/6_final.def CHECK_REPORT=$(FLOW_BUILD_DIR)/antennas.rpt \
		$(OPENROAD) $(PROJECT_DIR)/scripts/antenna_check.tcl 2>&1 | grep -v '^\[INFO ODB'
	cp $(ECO3_RESULTS)/6_final.def $(FLOW_BUILD_DIR)/final.def
	klayout -b -r $(PROJECT_DIR)/scripts/gds_pins.py -rd input=$(ECO3_RESULTS)/6_final.gds \
		-rd output=$(FLOW_BUILD_DIR)/final.gds -rd top=limpet_sfb

# Parasitics of the layout before ECO 3 from sign-off's extraction alone, which the ECO 1 and ECO 2
# edits time their changes with
UNMENDED_SIGNOFF = $(PROJECT_DIR)/build/signoff/limpet_sfb-$(REV)-unmended
unmended-parasitics: $(UNMENDED_DIR)/final.def $(UNMENDED_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -D layout=unmended/final --only parasitics -j $(THREADS) --out $(UNMENDED_SIGNOFF)
	test -f $(UNMENDED_SIGNOFF)/parasitics/ss_100C_1v60.spef
