# ECO 2 stages: the offset binary format, made of spare cells in the routed ECO 1 layout of a revision

ORFS_RESULTS = $(ORFS_DIR)/results/sky130hd/$(RELEASE_REV)/base
ORFS_REPORTS = $(ORFS_DIR)/reports/sky130hd/$(RELEASE_REV)/base
ORFS_LOGS = $(ORFS_DIR)/logs/sky130hd/$(RELEASE_REV)/base
ECO1_RESULTS = $(ECO1_BUILD_DIR)/orfs/results/sky130hd/$(RELEASE_REV)/base
ECO1_SIGNOFF = $(PROJECT_DIR)/build/signoff/limpet_sfb-$(ECO1_REV)-unmended
ECO2_SCRIPTS = $(PROJECT_DIR)/flow/eco2

.PHONY: eco eco-edit eco-route
eco: $(FLOW_BUILD_DIR)/final.def $(FLOW_BUILD_DIR)/final.gds
eco-edit: $(FLOW_BUILD_DIR)/eco_edit.odb
eco-route: $(FLOW_BUILD_DIR)/eco_route.odb

# ECO 1 layout before ECO 3 and its sign-off parasitics at the slow corner, taken as they stand:
# make unmended-parasitics must have run on that layout
$(FLOW_BUILD_DIR)/eco1.stamp: FORCE
	@test -f $(ECO1_RESULTS)/6_final.odb || { echo "No ECO 1 layout of $(ECO1_REV): run make eco REV=$(ECO1_REV)"; exit 1; }
	@test -f $(ECO1_SIGNOFF)/parasitics/ss_100C_1v60.spef || { echo "No sign-off parasitics of $(ECO1_REV): run make unmended-parasitics REV=$(ECO1_REV) first"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
		$(ECO1_SIGNOFF)/report.json build/flow/$(ECO1_REV)/unmended/final.def $$(sha256sum < $(ECO1_BUILD_DIR)/unmended/final.def | cut -d' ' -f1) \
		|| { echo "The last sign-off of $(ECO1_REV) judged another layout than build/flow/$(ECO1_REV)/unmended/final.def"; exit 1; }
	$(call stamp,$(ECO1_RESULTS)/6_final.odb $(ECO1_BUILD_DIR)/scan_chains.txt $(ECO1_SIGNOFF)/parasitics/ss_100C_1v60.spef,eco1)

# Edit: spares mapped onto the change and wired to it, in metal only. A tapped net takes a spare
# buffer beside its driver when its new load stands more than ECO_TAP_REACH away, and a long net
# a spare buf_4 every ECO_HOP at most, which keeps each span of met3 into a buf_4 input under the
# antenna limit of about 450 um.
ECO_TAP_REACH = 150
ECO_HOP = 350
$(FLOW_BUILD_DIR)/eco_edit.stamp: FORCE
	$(call stamp,$(FLOW_BUILD_DIR)/eco1.stamp $(FLOW_BUILD_DIR)/synth.v $(ECO2_SCRIPTS)/edit.tcl \
		$(PROJECT_DIR)/flow/eco1/load.tcl $(PROJECT_DIR)/constraints/func.sdc,$(PNR_EXE) $(ECO_TAP_REACH) $(ECO_HOP))
$(FLOW_BUILD_DIR)/eco_edit.stamp: $(FLOW_BUILD_DIR)/eco1.stamp $(FLOW_BUILD_DIR)/synth.v

$(FLOW_BUILD_DIR)/eco_edit.odb: $(FLOW_BUILD_DIR)/eco_edit.stamp $(SRAM_LIBS) $(SRAM_LEFS)
	@echo "ECO 2 edit of $(REV) on the ECO 1 layout of $(ECO1_REV)"
	cp $(ECO1_SIGNOFF)/parasitics/ss_100C_1v60.spef $(FLOW_BUILD_DIR)/eco1_ss_100C_1v60.spef
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACRO_LEFS="$(SRAM_LEFS)" ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
	ECO_DB_IN=$(ECO1_RESULTS)/6_final.odb ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	ECO_SPEF=$(FLOW_BUILD_DIR)/eco1_ss_100C_1v60.spef ECO_CHAINS_IN=$(ECO1_BUILD_DIR)/scan_chains.txt \
	ECO_CHAINS_OUT=$(FLOW_BUILD_DIR)/scan_chains.txt ECO_REPORT=$(FLOW_BUILD_DIR)/eco_edit.rpt \
	ECO_NETS=$(FLOW_BUILD_DIR)/eco_nets.txt ECO_TAP_REACH=$(ECO_TAP_REACH) ECO_HOP=$(ECO_HOP) ECO_DB_OUT=$@.new \
		$(PNR) $(ECO2_SCRIPTS)/edit.tcl 2>&1 | tee $(FLOW_BUILD_DIR)/eco_edit.log
	mv $@.new $@

# Route: incremental global route of the touched nets and detailed route, the filler left in place
$(FLOW_BUILD_DIR)/eco_route.odb: $(FLOW_BUILD_DIR)/eco_edit.odb $(ECO2_SCRIPTS)/route.tcl $(PROJECT_DIR)/flow/eco1/load.tcl \
		$(PROJECT_DIR)/flow/global_route.tcl $(PNR_HOOKS)
	@echo "ECO 2 route of $(REV)"
	env $(FLOW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACRO_LEFS="$(SRAM_LEFS)" \
	ECO_ROUTE_SETTINGS=$(PROJECT_DIR)/flow/global_route.tcl PNR_ROUTE_HOOK=$(PNR_HOOKS) \
	ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc ECO_DB_IN=$< \
	ECO_NETS=$(FLOW_BUILD_DIR)/eco_nets.txt ECO_DRC_REPORT=$(FLOW_BUILD_DIR)/eco_route_drc.rpt \
	ECO_ANTENNA_REPORT=$(FLOW_BUILD_DIR)/eco_antennas.rpt ECO_DB_OUT=$@.new \
		$(PNR) $(ECO2_SCRIPTS)/route.tcl 2>&1 | tee $(FLOW_BUILD_DIR)/eco_route.log
	mv $@.new $@

# Final database, netlist and GDS, as the ECO 1 stage makes them. OpenROAD's antenna check must
# pass first.
$(UNMENDED_DIR)/final.def $(UNMENDED_DIR)/final.gds &: $(FLOW_BUILD_DIR)/eco_route.odb $(PROJECT_DIR)/scripts/gds_pins.py \
		$(PROJECT_DIR)/scripts/antenna_check.tcl
	@echo "Final layout of $(REV)"
	rm -rf $(ORFS_DIR) && mkdir -p $(ORFS_RESULTS) $(UNMENDED_DIR)
	cp $(FLOW_BUILD_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO1_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	cp $(ECO1_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_1_fill.sdc
	cp $< $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report do-gds
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(ORFS_RESULTS)/6_final.def CHECK_REPORT=$(UNMENDED_DIR)/antennas.rpt \
		$(OPENROAD) $(PROJECT_DIR)/scripts/antenna_check.tcl 2>&1 | grep -v '^\[INFO ODB'
	cp $(ORFS_RESULTS)/6_final.def $(UNMENDED_DIR)/final.def
	klayout -b -r $(PROJECT_DIR)/scripts/gds_pins.py -rd input=$(ORFS_RESULTS)/6_final.gds \
		-rd output=$(UNMENDED_DIR)/final.gds -rd top=limpet_sfb

# Picture of the ECO 2 layout with the used spares and the touched nets highlighted
.PHONY: picture-eco
picture-eco: $(PROJECT_DIR)/doc/images/eco_$(REV).png
$(PROJECT_DIR)/doc/images/eco_$(REV).png: $(FLOW_BUILD_DIR)/final.def $(ECO1_BUILD_DIR)/unmended/final.def \
		$(FLOW_BUILD_DIR)/eco_nets.txt $(PROJECT_DIR)/scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< PICTURE_RELEASE_DEF=$(ECO1_BUILD_DIR)/unmended/final.def \
	PICTURE_NETS=$(FLOW_BUILD_DIR)/eco_nets.txt PICTURE_PNG=$@ PICTURE_RESOLUTION=1.4 \
		openroad -no_init -no_splash -threads $(THREADS) -gui $(PROJECT_DIR)/scripts/eco_picture.tcl
