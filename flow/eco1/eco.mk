# ECO 1 stages: the I/Q swap, edited into the routed release 1.0 layout of a revision

ORFS_RESULTS = $(ORFS_DIR)/results/sky130hd/$(RELEASE_REV)/base
ORFS_REPORTS = $(ORFS_DIR)/reports/sky130hd/$(RELEASE_REV)/base
ORFS_LOGS = $(ORFS_DIR)/logs/sky130hd/$(RELEASE_REV)/base
RELEASE_RESULTS = $(RELEASE_BUILD_DIR)/orfs/results/sky130hd/$(RELEASE_REV)/base
RELEASE_SIGNOFF = $(PROJECT_DIR)/build/signoff/limpet_sfb-$(RELEASE_REV)-unmended
ECO_SCRIPTS = $(PROJECT_DIR)/flow/eco1

.PHONY: eco eco-edit eco-route
eco: $(FLOW_BUILD_DIR)/final.def $(FLOW_BUILD_DIR)/final.gds
eco-edit: $(FLOW_BUILD_DIR)/eco_edit.odb
eco-route: $(FLOW_BUILD_DIR)/eco_route.odb

# Release layout before ECO 3 and its sign-off parasitics at the slow corner, taken as they stand:
# make unmended-parasitics must have run on that layout
$(FLOW_BUILD_DIR)/release.stamp: FORCE
	@test -f $(RELEASE_RESULTS)/6_final.odb || { echo "No release layout of $(RELEASE_REV): run make final REV=$(RELEASE_REV)"; exit 1; }
	@test -f $(RELEASE_SIGNOFF)/parasitics/ss_100C_1v60.spef || { echo "No sign-off parasitics of $(RELEASE_REV): run make unmended-parasitics REV=$(RELEASE_REV) first"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
		$(RELEASE_SIGNOFF)/report.json build/flow/$(RELEASE_REV)/unmended/final.def $$(sha256sum < $(RELEASE_BUILD_DIR)/unmended/final.def | cut -d' ' -f1) \
		|| { echo "The last sign-off of $(RELEASE_REV) judged another layout than build/flow/$(RELEASE_REV)/unmended/final.def"; exit 1; }
	$(call stamp,$(RELEASE_RESULTS)/6_final.odb $(RELEASE_BUILD_DIR)/scan_chains.txt $(RELEASE_SIGNOFF)/parasitics/ss_100C_1v60.spef,release)

# Edit: new cells and connections, scan stitching and placement of the new cells. The repair of
# the new nets keeps 60% of each slew limit in hand, because the estimates from the placement
# missed the detours that the routes take through the crowded collector: with none, a partner
# multiplexer's input on a release buffer read 1.07 ns against the limit of 0.75 once routed, and
# with 40% in hand, 0.843 ns on the layout with spare cells.
ECO_SLEW_MARGIN = 60
$(FLOW_BUILD_DIR)/eco_edit.stamp: FORCE
	$(call stamp,$(FLOW_BUILD_DIR)/release.stamp $(FLOW_BUILD_DIR)/synth.v $(ECO_SCRIPTS)/edit.tcl $(ECO_SCRIPTS)/load.tcl \
		$(PROJECT_DIR)/flow/place_padding.tcl $(PROJECT_DIR)/constraints/func.sdc,$(PNR_EXE))
$(FLOW_BUILD_DIR)/eco_edit.stamp: $(FLOW_BUILD_DIR)/release.stamp $(FLOW_BUILD_DIR)/synth.v

$(FLOW_BUILD_DIR)/eco_edit.odb: $(FLOW_BUILD_DIR)/eco_edit.stamp $(SRAM_LIBS) $(SRAM_LEFS)
	@echo "ECO edit of $(REV) on the release layout of $(RELEASE_REV)"
	cp $(RELEASE_SIGNOFF)/parasitics/ss_100C_1v60.spef $(FLOW_BUILD_DIR)/release_ss_100C_1v60.spef
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACRO_LEFS="$(SRAM_LEFS)" ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
	ECO_DB_IN=$(RELEASE_RESULTS)/6_final.odb ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	ECO_SPEF=$(FLOW_BUILD_DIR)/release_ss_100C_1v60.spef ECO_REFERENCE=$(FLOW_BUILD_DIR)/synth.v \
	ECO_CHAINS_IN=$(RELEASE_BUILD_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(FLOW_BUILD_DIR)/scan_chains.txt \
	ECO_PADDING=$(PROJECT_DIR)/flow/place_padding.tcl ECO_REPORT=$(FLOW_BUILD_DIR)/eco_edit.rpt \
	ECO_NETS=$(FLOW_BUILD_DIR)/eco_nets.txt ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_DB_OUT=$@.new \
		$(PNR) $(ECO_SCRIPTS)/edit.tcl 2>&1 | tee $(FLOW_BUILD_DIR)/eco_edit.log
	mv $@.new $@

# Route: incremental global route of the touched nets, detailed route, antennas and filler
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS ?= //p' $(PLATFORM_DIR)/config.mk)
$(FLOW_BUILD_DIR)/eco_route.odb: $(FLOW_BUILD_DIR)/eco_edit.odb $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/load.tcl \
		$(PROJECT_DIR)/flow/global_route.tcl $(PNR_HOOKS)
	@echo "ECO route of $(REV)"
	env $(FLOW_ENV) FILL_CELLS="$(ECO_FILL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACRO_LEFS="$(SRAM_LEFS)" \
	ECO_ROUTE_SETTINGS=$(PROJECT_DIR)/flow/global_route.tcl PNR_ROUTE_HOOK=$(PNR_HOOKS) \
	ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc ECO_DB_IN=$< \
	ECO_NETS=$(FLOW_BUILD_DIR)/eco_nets.txt ECO_DRC_REPORT=$(FLOW_BUILD_DIR)/eco_route_drc.rpt \
	ECO_ANTENNA_REPORT=$(FLOW_BUILD_DIR)/eco_antennas.rpt ECO_DB_OUT=$@.new \
		$(PNR) $(ECO_SCRIPTS)/route.tcl 2>&1 | tee $(FLOW_BUILD_DIR)/eco_route.log
	mv $@.new $@

# Final database, netlist and GDS, as the release's final stage makes them from the filled route.
# OpenROAD's antenna check must pass first, as in the release.
$(UNMENDED_DIR)/final.def $(UNMENDED_DIR)/final.gds &: $(FLOW_BUILD_DIR)/eco_route.odb $(PROJECT_DIR)/scripts/gds_pins.py \
		$(PROJECT_DIR)/scripts/antenna_check.tcl
	@echo "Final layout of $(REV)"
	rm -rf $(ORFS_DIR) && mkdir -p $(ORFS_RESULTS) $(UNMENDED_DIR)
	cp $(FLOW_BUILD_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(RELEASE_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	cp $(RELEASE_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_1_fill.sdc
	cp $< $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report do-gds
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(ORFS_RESULTS)/6_final.def CHECK_REPORT=$(UNMENDED_DIR)/antennas.rpt \
		$(OPENROAD) $(PROJECT_DIR)/scripts/antenna_check.tcl 2>&1 | grep -v '^\[INFO ODB'
	cp $(ORFS_RESULTS)/6_final.def $(UNMENDED_DIR)/final.def
	klayout -b -r $(PROJECT_DIR)/scripts/gds_pins.py -rd input=$(ORFS_RESULTS)/6_final.gds \
		-rd output=$(UNMENDED_DIR)/final.gds -rd top=limpet_sfb

# Picture of the ECO layout with the added cells and the touched nets highlighted. Highlights need
# the viewer, so the script runs it off screen and exits itself.
.PHONY: picture-eco
picture-eco: $(PROJECT_DIR)/doc/images/eco_$(REV).png
$(PROJECT_DIR)/doc/images/eco_$(REV).png: $(FLOW_BUILD_DIR)/final.def $(RELEASE_BUILD_DIR)/unmended/final.def \
		$(FLOW_BUILD_DIR)/eco_nets.txt $(PROJECT_DIR)/scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< PICTURE_RELEASE_DEF=$(RELEASE_BUILD_DIR)/unmended/final.def \
	PICTURE_NETS=$(FLOW_BUILD_DIR)/eco_nets.txt PICTURE_PNG=$@ PICTURE_RESOLUTION=1.4 \
		openroad -no_init -no_splash -threads $(THREADS) -gui $(PROJECT_DIR)/scripts/eco_picture.tcl

# The patched copy's netlist against the release netlist, outside the cones of the change
SYNTHESIS_CHANGE = 'u_collect.sum[[]*]/D' 'u_ring_node.ring_out_data[[]*]/D' 'u_regs.swap/*' 'u_sequencer.swap/*'
.PHONY: synthesis-compare synthesis-compare-fails
synthesis-compare: $(FLOW_BUILD_DIR)/synth.v
	$(PROJECT_DIR)/scripts/netlist_compare.py $(RELEASE_BUILD_DIR)/synth.v $< $(addprefix --allow ,$(SYNTHESIS_CHANGE)) \
		| tee $(FLOW_BUILD_DIR)/synthesis_compare.rpt

# The comparison must refuse the other release revision's netlist, whose correction is new logic
SYNTHESIS_OTHER = $(FLOW_ROOT)/$(if $(filter base,$(RELEASE_REV)),final,base)/synth.v
synthesis-compare-fails:
	@echo "Synthesis comparison of $(RELEASE_REV) against the other revision's netlist, which must fail"
	! $(PROJECT_DIR)/scripts/netlist_compare.py $(RELEASE_BUILD_DIR)/synth.v $(SYNTHESIS_OTHER) \
		$(addprefix --allow ,$(SYNTHESIS_CHANGE)) > $(FLOW_BUILD_DIR)/synthesis_other.log 2>&1
	grep -m 1 "FAIL: u_.* is \(new\|removed\) in the patched netlist" $(FLOW_BUILD_DIR)/synthesis_other.log
	@echo "Synthesis comparison refused the other revision, as it must"
