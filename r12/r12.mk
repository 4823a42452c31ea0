# Release 1.2: a new layout of the release 1.2 RTL on release 1.0's outline and pins

# Layout stages: release 2.0's settings at 850 MHz, with the signal pins of release 1.0
R12_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/r12
R12_REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/r12
R12_LOGS = $(LAYOUT_DIR)/logs/asap7/itc/r12
R12_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/r12/config.mk FLOW_VARIANT=r12 \
	SYNTH_NETLIST_FILES=$(abspath $(METAL_SYNTH_NETLIST)) ITC_PIN_LIST=$(G1000_PIN_LIST)
R12_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS) g1000/config.mk r12/config.mk g1000/pins.tcl $(SHIFT_SDC)
R12_PLACE_INPUTS = $(PLACE_INPUTS) g1000/place_start.tcl g1000/place_end.tcl g1000/spares.tcl
R12_CTS_INPUTS = $(CTS_INPUTS) g1000/post_cts.tcl r12/post_cts.tcl

.PHONY: r12-floorplan r12-place r12-cts r12-route r12-eco r12-eco-run r12-final

# Floorplan, macros, pins, taps, power grid and scan swap
r12-floorplan: $(R12_RESULTS)/2_floorplan.def

$(STAMPS)/r12_floorplan.hash: $(METAL_SYNTH_NETLIST) $(G1000_PIN_LIST) FORCE
	$(call stamp,$(METAL_SYNTH_NETLIST) $(G1000_PIN_LIST) $(R12_FLOORPLAN_INPUTS))

$(R12_RESULTS)/2_floorplan.def: $(STAMPS)/r12_floorplan.hash $(FAST_MACRO_LIBS)
	@mkdir -p $(R12_RESULTS)
	cp $(METAL_SYNTH_NETLIST) $(R12_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(R12_RESULTS)/1_2_yosys.sdc
	$(R12_FLOW) do-1_synth do-floorplan

# Global placement with the edge regions, the spares and the scan chains
r12-place: $(R12_RESULTS)/3_3_place_gp.def

$(STAMPS)/r12_place.hash: $(STAMPS)/r12_floorplan.hash FORCE
	$(call stamp,$(STAMPS)/r12_floorplan.hash $(R12_PLACE_INPUTS))

$(R12_RESULTS)/3_3_place_gp.def: $(STAMPS)/r12_place.hash $(R12_RESULTS)/2_floorplan.def
	$(R12_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Clock tree, with the held words delayed on their own branches
r12-cts: $(R12_RESULTS)/4_cts.def

$(STAMPS)/r12_cts.hash: $(R12_RESULTS)/3_3_place_gp.def FORCE
	$(call stamp,$(STAMPS)/r12_place.hash $(R12_CTS_INPUTS))

$(R12_RESULTS)/4_cts.def: $(STAMPS)/r12_cts.hash
	$(R12_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global and detailed routing
r12-route: $(R12_RESULTS)/5_route.def

$(STAMPS)/r12_route.hash: $(R12_RESULTS)/4_cts.def FORCE
	$(call stamp,$(STAMPS)/r12_cts.hash $(ROUTE_INPUTS))

$(R12_RESULTS)/5_route.def: $(STAMPS)/r12_route.hash
	$(R12_FLOW) do-route

# Threshold recovery and hold repair on the routed database
r12-eco: $(R12_REPORTS)/5_eco.rpt

$(STAMPS)/r12_eco.hash: $(R12_RESULTS)/5_route.def FORCE
	$(call stamp,$(STAMPS)/r12_route.hash $(ECO_INPUTS))

$(R12_REPORTS)/5_eco.rpt: $(STAMPS)/r12_eco.hash
	$(MAKE) --no-print-directory r12-eco-run

r12-eco-run: RESULTS = $(R12_RESULTS)
r12-eco-run: REPORTS = $(R12_REPORTS)
r12-eco-run: LOGS = $(R12_LOGS)
r12-eco-run:
	$(run_eco)

# Final DEF, netlist and GDS
r12-final: $(R12_RESULTS)/6_final.gds

$(STAMPS)/r12_final.hash: $(R12_REPORTS)/5_eco.rpt FORCE
	$(call stamp,$(STAMPS)/r12_eco.hash $(FINAL_INPUTS))

$(R12_RESULTS)/6_final.gds: $(STAMPS)/r12_final.hash
	$(R12_FLOW) do-finish do-gds

# Floorplan and placement checks of release 1.2, as CI runs them on release 3.0
.PHONY: r12-check-floorplan r12-check-place

r12-check-floorplan: $(R12_RESULTS)/2_floorplan.def
	CHECK_CONFIG=r12/config.mk CHECK_DEF=$< CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl

r12-check-place: $(R12_RESULTS)/3_3_place_gp.def
	CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) CHECK_MODE=func $(OPENROAD) scripts/check_place.tcl
	CHECK_DEF=$< CHECK_SDC=$(SHIFT_SDC) CHECK_MODE=shift $(OPENROAD) scripts/check_place.tcl
	CHECK_CONFIG=r12/config.mk CHECK_DEF=$< CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

# Pictures of release 1.2, drawn on request: the layout, the placement by unit and the global route congestion
.PHONY: r12-pictures

r12-pictures: doc/r12_layout.png doc/r12_placement.png doc/r12_congestion.png

$(PICTURE_DIR)/r12_final.txt: $(R12_RESULTS)/6_final.gds scripts/layout_dump.tcl
	@mkdir -p $(PICTURE_DIR)
	DUMP_ODB=$(R12_RESULTS)/6_final.odb DUMP_FILE=$@.new $(LAYOUT_EXE) -exit -no_splash -threads 1 scripts/layout_dump.tcl \
		> $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep "dump:" $@.log
	mv $@.new $@

$(PICTURE_DIR)/r12_global_route.txt: $(R12_RESULTS)/6_final.gds scripts/congestion_dump.tcl
	@mkdir -p $(PICTURE_DIR)
	DUMP_ODB=$(R12_RESULTS)/5_1_grt.odb DUMP_FILE=$@.new $(LAYOUT_EXE) -exit -no_splash -threads 1 \
		scripts/congestion_dump.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep "dump:" $@.log
	mv $@.new $@

doc/r12_placement.png: $(PICTURE_DIR)/r12_final.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py placement $< $@ "r12/6_final.odb, $(PICTURE_RUN)"

doc/r12_congestion.png: $(PICTURE_DIR)/r12_global_route.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py congestion $< $@ "r12/5_1_grt.odb, $(PICTURE_RUN)"

doc/r12_layout.png: $(R12_RESULTS)/6_final.gds scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R12_RESULTS)/6_final.def IMAGE_PNG=$@ openroad -gui -exit -no_splash -threads 1 \
		scripts/layout_image.tcl
