# Release 3.0: the 2,048-entry derivative, with 128x64 way memories in its own outline

D2K_DIR = build/d2k
D2K_SRC = $(D2K_DIR)/src
D2K_RTL_PATCH = d2k/rtl.patch
D2K_BENCH_PATCH = d2k/bench.patch
D2K_FUNC_SDC = constraints/itc_2k_func.sdc
D2K_SHIFT_SDC = constraints/itc_2k_shift.sdc
D2K_WAY_MASTER = fakeram7_128x64
D2K_MASTERS = ITC_WAY_MASTER=$(D2K_WAY_MASTER) ITC_PLRU_MASTER=fakeregfile_32x46

.PHONY: d2k-src d2k-synth d2k-synth-run d2k-sim d2k-sim-four-state d2k-first-synthesis

# Copy the release 2.0 sources, then turn the RTL and the release 1.2 bench into the derivative's, one diff each
d2k-src: $(D2K_SRC)/applied

$(STAMPS)/d2k_src.hash: $(G1000_SRC)/applied FORCE
	$(call stamp,$(STAMPS)/g1000_src.hash $(D2K_RTL_PATCH) $(D2K_BENCH_PATCH))

$(D2K_SRC)/applied: $(STAMPS)/d2k_src.hash
	@rm -rf $(D2K_SRC)
	@mkdir -p $(D2K_SRC)
	cp -r $(addprefix $(G1000_SRC)/,$(ECO_COPIED)) $(D2K_SRC)/
	@for patch in $(D2K_RTL_PATCH) $(D2K_BENCH_PATCH); do \
		echo "d2k-src: $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(D2K_SRC) < $$patch >> $(D2K_SRC)/patch.log 2>&1 \
			|| { cat $(D2K_SRC)/patch.log; exit 1; }; \
	done
	touch $@

D2K_RTL_FILES = $(addprefix $(D2K_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.v))))
D2K_MACRO_MODELS = d2k/macros/$(D2K_WAY_MASTER).v tb/macros/fakeregfile_32x46.v

# The derivative's bench at 850 MHz
D2K_TB_FILES = $(D2K_SRC)/tb/itc_ref.sv $(D2K_SRC)/tb/itc_axi_mem.sv $(D2K_MACRO_MODELS) $(sort $(wildcard tb/cells/*.v)) \
	$(D2K_RTL_FILES) $(D2K_SRC)/tb/itc_tb.sv

d2k-sim: $(D2K_SRC)/applied
	$(MAKE) --no-print-directory sim TB_DIR=$(D2K_DIR)/tb TB_FILES="$(D2K_TB_FILES)" \
		TB_INCLUDES="$(D2K_SRC)/tb tests/cases" TB_DEPENDS="$(D2K_TB_FILES) $(D2K_SRC)/tb/itc_tests.svh" \
		TB_RUNS="$(METAL_TB_RUNS)"

# The same runs in the four-state simulator
d2k-sim-four-state: $(D2K_SRC)/applied
	$(MAKE) --no-print-directory sim-four-state TB_DIR=$(D2K_DIR)/tb TB_FILES="$(D2K_TB_FILES)" \
		TB_INCLUDES="$(D2K_SRC)/tb tests/cases" TB_DEPENDS="$(D2K_TB_FILES) $(D2K_SRC)/tb/itc_tests.svh" \
		TB_RUNS="$(METAL_TB_RUNS)" SIM_FOUR_STATE_DIR=$(D2K_DIR)/tb_four_state

# Synthesis at 1,176 ps with the derivative's memories
D2K_SYNTH_NETLIST = $(D2K_DIR)/synth/itc.v

d2k-synth: $(D2K_SYNTH_NETLIST)

$(STAMPS)/d2k_synth.hash: $(D2K_SRC)/applied FORCE
	$(call stamp,$(D2K_RTL_FILES) tools/synth.tcl $(D2K_FUNC_SDC),MISS_DEPTH=$(MISS_DEPTH) $(D2K_MASTERS))

$(D2K_SYNTH_NETLIST): $(STAMPS)/d2k_synth.hash
	$(MAKE) --no-print-directory d2k-synth-run

d2k-synth-run: SYNTH_DIR = $(D2K_DIR)/synth
d2k-synth-run: RTL_FILES = $(D2K_RTL_FILES)
d2k-synth-run: FUNC_SDC = $(D2K_FUNC_SDC)
d2k-synth-run: export ITC_WAY_MASTER = $(D2K_WAY_MASTER)
d2k-synth-run: export ITC_PLRU_MASTER = fakeregfile_32x46
d2k-synth-run:
	$(run_synthesis)

# Outline at 54% and 1.6 to 1 from the first synthesis, inside the locked die goal
d2k-first-synthesis: $(D2K_SYNTH_NETLIST)
	python3 d2k/outline.py $(D2K_DIR)/synth/synth.log | tee $(D2K_DIR)/outline.txt

# Layout of release 3.0: its own flow variant, outline, pins, grid and settings
D2K_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/d2k
D2K_REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/d2k
D2K_LOGS = $(LAYOUT_DIR)/logs/asap7/itc/d2k
D2K_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/d2k/config.mk FLOW_VARIANT=d2k \
	SYNTH_NETLIST_FILES=$(abspath $(D2K_SYNTH_NETLIST))
D2K_FAST_MACRO_LIBS = $(LAYOUT_DIR)/macro_views/$(D2K_WAY_MASTER)_fast.lib $(LAYOUT_DIR)/macro_views/fakeregfile_32x46_fast.lib
D2K_FLOORPLAN_INPUTS = d2k/config.mk flow/config.mk d2k/macros.tcl d2k/pins.tcl d2k/pdn.tcl flow/scan_swap.tcl \
	flow/floorplan_def.tcl flow/rc.tcl $(D2K_FUNC_SDC) $(D2K_SHIFT_SDC)
D2K_PLACE_INPUTS = flow/scan_stitch.tcl flow/place_report.tcl g1000/place_start.tcl g1000/place_end.tcl g1000/spares.tcl
D2K_CTS_INPUTS = flow/cts_prepare.tcl flow/post_cts.tcl g1000/post_cts.tcl d2k/post_cts.tcl $(D2K_SHIFT_SDC)
D2K_ECO_INPUTS = d2k/eco.tcl flow/vt_recover.tcl $(D2K_FUNC_SDC) $(D2K_SHIFT_SDC)

.PHONY: d2k-start d2k-floorplan d2k-place d2k-cts d2k-route d2k-eco d2k-eco-run d2k-final

# Releases 1.0 to 2.0 must rebuild byte for byte before the derivative. A layout without a line in the sums
# fails, so that a sum taken out to be renewed cannot pass unnoticed.
D2K_START = $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(R12_RESULTS)/6_final.gds $(G1000_RESULTS)/6_final.gds

d2k-start: $(STAMPS)/d2k_start.checked

$(STAMPS)/d2k_start.checked: $(D2K_START) d2k/start.sha256
	@missing=""; \
	for layout in $(patsubst $(LAYOUT_DIR)/results/asap7/itc/%/6_final.gds,%,$(D2K_START)); do \
		grep -q " $$layout/6_final.def$$" d2k/start.sha256 || missing="$$missing $$layout/6_final.def"; \
	done; \
	if [ -n "$$missing" ]; then echo "d2k-start: d2k/start.sha256 has no sum for$$missing: FAIL"; exit 1; fi
	@cd $(LAYOUT_DIR)/results/asap7/itc && sha256sum --check --strict $(CURDIR)/d2k/start.sha256 \
		|| { echo "d2k-start: releases 1.0 to 2.0 did not rebuild as released"; exit 1; }
	@mkdir -p $(@D)
	touch $@

# Floorplan, macros, taps, power grid and scan swap
d2k-floorplan: $(D2K_RESULTS)/2_floorplan.def

$(STAMPS)/d2k_floorplan.hash: $(D2K_SYNTH_NETLIST) FORCE
	$(call stamp,$(D2K_SYNTH_NETLIST) $(D2K_FLOORPLAN_INPUTS))

$(D2K_RESULTS)/2_floorplan.def: $(STAMPS)/d2k_floorplan.hash $(D2K_FAST_MACRO_LIBS)
	@mkdir -p $(D2K_RESULTS)
	cp $(D2K_SYNTH_NETLIST) $(D2K_RESULTS)/1_2_yosys.v
	cp $(D2K_FUNC_SDC) $(D2K_RESULTS)/1_2_yosys.sdc
	$(D2K_FLOW) do-1_synth do-floorplan

# Global placement with the edge regions, the pins and the scan chains
d2k-place: $(D2K_RESULTS)/3_3_place_gp.def

$(STAMPS)/d2k_place.hash: $(STAMPS)/d2k_floorplan.hash FORCE
	$(call stamp,$(STAMPS)/d2k_floorplan.hash $(D2K_PLACE_INPUTS))

$(D2K_RESULTS)/3_3_place_gp.def: $(STAMPS)/d2k_place.hash $(D2K_RESULTS)/2_floorplan.def
	$(D2K_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement checks in both modes, and the floorplan and pin checks against the derivative's settings
D2K_CHECK = $(D2K_MASTERS) CHECK_CONFIG=d2k/config.mk

.PHONY: d2k-check-place d2k-check-floorplan d2k-early d2k-equivalence-placed

d2k-check-place: $(STAMPS)/d2k_place.checked

$(STAMPS)/d2k_place.checked: $(D2K_RESULTS)/3_3_place_gp.def scripts/check_place.tcl scripts/check_floorplan.tcl \
		scripts/memory_masters.tcl d2k/config.mk
	$(D2K_CHECK) CHECK_DEF=$< CHECK_SDC=$(D2K_FUNC_SDC) CHECK_MODE=func $(OPENROAD) scripts/check_place.tcl
	$(D2K_CHECK) CHECK_DEF=$< CHECK_SDC=$(D2K_SHIFT_SDC) CHECK_MODE=shift $(OPENROAD) scripts/check_place.tcl
	$(D2K_CHECK) CHECK_DEF=$< CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl
	touch $@

d2k-check-floorplan: $(D2K_RESULTS)/2_floorplan.def
	$(D2K_CHECK) CHECK_DEF=$< CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps of the placed derivative
d2k-early: $(D2K_RESULTS)/3_3_place_gp.def
	signoff run signoff/itc_2k.toml -j 8 --early $< --out build/signoff/early-2k

# Clock tree
d2k-cts: $(D2K_RESULTS)/4_cts.def

$(STAMPS)/d2k_cts.hash: $(D2K_RESULTS)/3_3_place_gp.def FORCE
	$(call stamp,$(STAMPS)/d2k_place.hash $(D2K_CTS_INPUTS))

$(D2K_RESULTS)/4_cts.def: $(STAMPS)/d2k_cts.hash
	$(D2K_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global and detailed routing
d2k-route: $(D2K_RESULTS)/5_route.def

$(STAMPS)/d2k_route.hash: $(D2K_RESULTS)/4_cts.def FORCE
	$(call stamp,$(STAMPS)/d2k_cts.hash $(ROUTE_INPUTS))

$(D2K_RESULTS)/5_route.def: $(STAMPS)/d2k_route.hash
	$(D2K_FLOW) do-route

# Threshold recovery and hold repair on the routed database
d2k-eco: $(D2K_REPORTS)/5_eco.rpt

$(STAMPS)/d2k_eco.hash: $(D2K_RESULTS)/5_route.def FORCE
	$(call stamp,$(STAMPS)/d2k_route.hash $(D2K_ECO_INPUTS))

$(D2K_REPORTS)/5_eco.rpt: $(STAMPS)/d2k_eco.hash
	$(MAKE) --no-print-directory d2k-eco-run

d2k-eco-run: RESULTS = $(D2K_RESULTS)
d2k-eco-run: REPORTS = $(D2K_REPORTS)
d2k-eco-run: LOGS = $(D2K_LOGS)
d2k-eco-run: FUNC_SDC = $(D2K_FUNC_SDC)
d2k-eco-run: SHIFT_SDC = $(D2K_SHIFT_SDC)
d2k-eco-run: ECO_SCRIPT = d2k/eco.tcl
d2k-eco-run: export ITC_WAY_MASTER = $(D2K_WAY_MASTER)
d2k-eco-run: export ITC_PLRU_MASTER = fakeregfile_32x46
d2k-eco-run:
	$(run_eco)

# Final DEF, netlist and GDS
d2k-final: $(D2K_RESULTS)/6_final.gds

$(STAMPS)/d2k_final.hash: $(D2K_REPORTS)/5_eco.rpt FORCE
	$(call stamp,$(STAMPS)/d2k_eco.hash $(FINAL_INPUTS))

$(D2K_RESULTS)/6_final.gds: $(STAMPS)/d2k_final.hash
	$(D2K_FLOW) do-finish do-gds

# Static drop of the floorplan's grid, with the memories at the specification's power and the cells' 30 mW
# spread over the taps, fed over the M9 straps
.PHONY: d2k-grid-study

d2k-grid-study: $(D2K_RESULTS)/2_floorplan.def
	@mkdir -p $(D2K_DIR)/grid
	@for net in VDD VSS; do \
		$(D2K_MASTERS) STUDY_NET=$$net STUDY_ODB=$(D2K_RESULTS)/2_floorplan.odb STUDY_WAY_MW=3.5 STUDY_PLRU_MW=1.2 \
			STUDY_CELL_MW=30 STUDY_OUT=$(abspath $(D2K_DIR)/grid/$$net.csv) \
			$(LAYOUT_EXE) -exit -no_splash -threads 4 d2k/ir_study.tcl > $(D2K_DIR)/grid/$$net.log 2>&1 \
			|| { tail -5 $(D2K_DIR)/grid/$$net.log; exit 1; }; \
		grep "^ir_study: $$net" $(D2K_DIR)/grid/$$net.log; \
	done

# Pictures of release 3.0, drawn on request: the layout, the placement by unit and the global route congestion
.PHONY: d2k-pictures

d2k-pictures: doc/d2k_layout.png doc/d2k_placement.png doc/d2k_congestion.png

$(PICTURE_DIR)/d2k_final.txt: $(D2K_RESULTS)/6_final.gds scripts/layout_dump.tcl
	@mkdir -p $(PICTURE_DIR)
	DUMP_ODB=$(D2K_RESULTS)/6_final.odb DUMP_FILE=$@.new $(LAYOUT_EXE) -exit -no_splash -threads 1 scripts/layout_dump.tcl \
		> $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep "dump:" $@.log
	mv $@.new $@

$(PICTURE_DIR)/d2k_global_route.txt: $(D2K_RESULTS)/6_final.gds scripts/congestion_dump.tcl
	@mkdir -p $(PICTURE_DIR)
	DUMP_ODB=$(D2K_RESULTS)/5_1_grt.odb DUMP_FILE=$@.new $(LAYOUT_EXE) -exit -no_splash -threads 1 \
		scripts/congestion_dump.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep "dump:" $@.log
	mv $@.new $@

doc/d2k_placement.png: $(PICTURE_DIR)/d2k_final.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py placement $< $@ "d2k/6_final.odb, $(PICTURE_RUN)"

doc/d2k_congestion.png: $(PICTURE_DIR)/d2k_global_route.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py congestion $< $@ "d2k/5_1_grt.odb, $(PICTURE_RUN)"

doc/d2k_layout.png: $(D2K_RESULTS)/6_final.gds scripts/layout_image.tcl
	$(D2K_MASTERS) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(D2K_RESULTS)/6_final.def IMAGE_PNG=$@ \
		openroad -gui -exit -no_splash -threads 1 scripts/layout_image.tcl
