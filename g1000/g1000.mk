# Release 2.0: the 1 GHz grade of release 1.2, a base-layer implementation on the same outline and pins

G1000_DIR = build/g1000
G1000_SRC = $(G1000_DIR)/src
G1000_PATCH = g1000/rtl.patch
G1000_FUNC_SDC = constraints/itc_g1000_func.sdc
G1000_SHIFT_SDC = constraints/itc_g1000_shift.sdc
G1000_PERIOD_NS = 1.0

.PHONY: g1000-src g1000-synth g1000-synth-run g1000-sim g1000-study g1000-study-synth g1000-study-synth-run \
	g1000-study-place g1000-study-report

# Copy the release 1.2 sources and apply the timing changes of release 2.0, which are one diff against them
g1000-src: $(G1000_SRC)/applied

$(STAMPS)/g1000_src.hash: $(METAL_SRC)/applied FORCE
	$(call stamp,$(STAMPS)/metal_src.hash $(G1000_PATCH))

$(G1000_SRC)/applied: $(STAMPS)/g1000_src.hash
	@rm -rf $(G1000_SRC)
	@mkdir -p $(G1000_SRC)
	cp -r $(addprefix $(METAL_SRC)/,$(ECO_COPIED)) $(G1000_SRC)/
	@if test -s $(G1000_PATCH); then \
		echo "g1000-src: $(G1000_PATCH)"; \
		patch -p1 --no-backup-if-mismatch -d $(G1000_SRC) < $(G1000_PATCH) > $(G1000_SRC)/patch.log 2>&1 \
			|| { cat $(G1000_SRC)/patch.log; exit 1; }; \
	fi
	touch $@

G1000_RTL_FILES = $(addprefix $(G1000_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.v))))

# Release 1.2 testbench, unchanged, on the release 2.0 RTL at 1 ns
G1000_TB_FILES = $(METAL_SRC)/tb/itc_ref.sv $(METAL_SRC)/tb/itc_axi_mem.sv $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) \
	$(G1000_RTL_FILES) $(METAL_SRC)/tb/itc_tb.sv

g1000-sim: $(G1000_SRC)/applied
	$(MAKE) --no-print-directory sim TB_DIR=$(G1000_DIR)/tb TB_FILES="$(G1000_TB_FILES)" \
		TB_INCLUDES="$(METAL_SRC)/tb tests/cases" TB_DEPENDS="$(G1000_TB_FILES) $(METAL_SRC)/tb/itc_tests.svh" \
		TB_RUNS="$(METAL_TB_RUNS)" TB_PERIOD_NS=$(G1000_PERIOD_NS)

# The same runs in the four-state simulator
.PHONY: g1000-sim-four-state

g1000-sim-four-state: $(G1000_SRC)/applied
	$(MAKE) --no-print-directory sim-four-state TB_DIR=$(G1000_DIR)/tb TB_FILES="$(G1000_TB_FILES)" \
		TB_INCLUDES="$(METAL_SRC)/tb tests/cases" TB_DEPENDS="$(G1000_TB_FILES) $(METAL_SRC)/tb/itc_tests.svh" \
		TB_RUNS="$(METAL_TB_RUNS)" TB_PERIOD_NS=$(G1000_PERIOD_NS) SIM_FOUR_STATE_DIR=$(G1000_DIR)/tb_four_state

# Synthesis of the release 2.0 RTL at 1,000 ps
G1000_SYNTH_NETLIST = $(G1000_DIR)/synth/itc.v

g1000-synth: $(G1000_SYNTH_NETLIST)

$(STAMPS)/g1000_synth.hash: $(G1000_SRC)/applied FORCE
	$(call stamp,$(G1000_RTL_FILES) tools/synth.tcl $(G1000_FUNC_SDC),MISS_DEPTH=$(MISS_DEPTH))

$(G1000_SYNTH_NETLIST): $(STAMPS)/g1000_synth.hash
	$(MAKE) --no-print-directory g1000-synth-run

g1000-synth-run: SYNTH_DIR = $(G1000_DIR)/synth
g1000-synth-run: RTL_FILES = $(G1000_RTL_FILES)
g1000-synth-run: FUNC_SDC = $(G1000_FUNC_SDC)
g1000-synth-run:
	$(run_synthesis)

# Timing study: the release 1.2 RTL synthesized at 1,000 ps and placed on the release 1.2 floorplan, with
# scan flops, clock gates, derates and uncertainty, then every failing endpoint sorted into classes
STUDY_DIR = $(G1000_DIR)/study
STUDY_SYNTH_NETLIST = $(STUDY_DIR)/synth/itc.v
STUDY_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/g1000_study
STUDY_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/g1000/study.mk FLOW_VARIANT=g1000_study \
	SYNTH_NETLIST_FILES=$(abspath $(STUDY_SYNTH_NETLIST))

g1000-study-synth: $(STUDY_SYNTH_NETLIST)

$(STAMPS)/g1000_study_synth.hash: $(METAL_SRC)/applied FORCE
	$(call stamp,$(METAL_RTL_FILES) tools/synth.tcl $(G1000_FUNC_SDC),MISS_DEPTH=$(MISS_DEPTH))

$(STUDY_SYNTH_NETLIST): $(STAMPS)/g1000_study_synth.hash
	$(MAKE) --no-print-directory g1000-study-synth-run

g1000-study-synth-run: SYNTH_DIR = $(STUDY_DIR)/synth
g1000-study-synth-run: RTL_FILES = $(METAL_RTL_FILES)
g1000-study-synth-run: FUNC_SDC = $(G1000_FUNC_SDC)
g1000-study-synth-run:
	$(run_synthesis)

g1000-study-place: $(STUDY_RESULTS)/3_3_place_gp.def

$(STAMPS)/g1000_study_place.hash: $(STUDY_SYNTH_NETLIST) FORCE
	$(call stamp,$(STUDY_SYNTH_NETLIST) g1000/study.mk $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(G1000_FUNC_SDC) \
		$(G1000_SHIFT_SDC))

$(STUDY_RESULTS)/3_3_place_gp.def: $(STAMPS)/g1000_study_place.hash $(FAST_MACRO_LIBS)
	@mkdir -p $(STUDY_RESULTS)
	cp $(STUDY_SYNTH_NETLIST) $(STUDY_RESULTS)/1_2_yosys.v
	cp $(G1000_FUNC_SDC) $(STUDY_RESULTS)/1_2_yosys.sdc
	$(STUDY_FLOW) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Every failing endpoint at SS (setup) and FF (hold) of the placed study layout, and of release 1.2's
# sign-off layout at 850 MHz with 176 ps taken off each setup slack. The release 1.2 rules come later, in
# r12/r12.mk, so its layout is named here in full.
# Core of 244.512 x 152.01 um, and the LEF areas of 16 way and 4 PLRU macros
STUDY_CORE_AREA = 37168.3
STUDY_MACRO_AREA = 11644.4

g1000-study: $(STUDY_RESULTS)/3_3_place_gp.def $(LAYOUT_DIR)/results/asap7/itc/r12/6_final.gds
	@mkdir -p $(STUDY_DIR)
	for corner in ss ff; do \
		STUDY_DEF=$(STUDY_RESULTS)/3_3_place_gp.def STUDY_SDC=$(G1000_FUNC_SDC) STUDY_CORNER=$$corner \
			STUDY_OUT=$(STUDY_DIR)/placed_$$corner.tsv $(OPENROAD) g1000/study.tcl > $(STUDY_DIR)/placed_$$corner.log 2>&1 \
			|| { tail -20 $(STUDY_DIR)/placed_$$corner.log; exit 1; }; \
		STUDY_DEF=$(R12_RESULTS)/6_final.def STUDY_SPEF=$(R12_RESULTS)/6_final.spef STUDY_SDC=$(FUNC_SDC) \
			STUDY_CORNER=$$corner STUDY_MARGIN=176 STUDY_OUT=$(STUDY_DIR)/release_1.2_$$corner.tsv \
			$(OPENROAD) g1000/study.tcl > $(STUDY_DIR)/release_1.2_$$corner.log 2>&1 \
			|| { tail -20 $(STUDY_DIR)/release_1.2_$$corner.log; exit 1; }; \
	done
	CHECK_DEF=$(STUDY_RESULTS)/2_floorplan.def CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl \
		> $(STUDY_DIR)/floorplan.log 2>&1 || { tail -5 $(STUDY_DIR)/floorplan.log; exit 1; }
	python3 g1000/study_classes.py --synth-log $(STUDY_DIR)/synth/synth.log --floorplan-log $(STUDY_DIR)/floorplan.log \
		--core-area $(STUDY_CORE_AREA) --macro-lef-area $(STUDY_MACRO_AREA) --out $(STUDY_DIR)/classes.rst \
		$(STUDY_DIR)/placed_ss.tsv $(STUDY_DIR)/placed_ff.tsv $(STUDY_DIR)/release_1.2_ss.tsv $(STUDY_DIR)/release_1.2_ff.tsv

# Layout of release 2.0: its own flow variant and settings, with the signal pins of release 1.2
G1000_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/g1000
G1000_REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/g1000
G1000_LOGS = $(LAYOUT_DIR)/logs/asap7/itc/g1000
G1000_PIN_LIST = $(abspath $(G1000_DIR)/pins.txt)
G1000_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/g1000/config.mk FLOW_VARIANT=g1000 \
	SYNTH_NETLIST_FILES=$(abspath $(G1000_SYNTH_NETLIST)) ITC_PIN_LIST=$(G1000_PIN_LIST)
G1000_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS) g1000/config.mk g1000/pins.tcl $(G1000_FUNC_SDC) $(G1000_SHIFT_SDC)
G1000_PLACE_INPUTS = $(PLACE_INPUTS) g1000/place_start.tcl g1000/place_end.tcl g1000/spares.tcl
G1000_CTS_INPUTS = $(CTS_INPUTS) g1000/post_cts.tcl $(G1000_SHIFT_SDC)

.PHONY: g1000-start g1000-pins g1000-floorplan g1000-place g1000-cts g1000-route

# Releases 1.0 and 1.1 must rebuild byte for byte, since releases 1.2 and 2.0 take their pins from 1.0
g1000-start: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	@cd $(LAYOUT_DIR)/results/asap7/itc && sha256sum --check --strict $(CURDIR)/g1000/start.sha256 \
		|| { echo "g1000-start: releases 1.0 and 1.1 did not rebuild as released"; exit 1; }

# Signal pins from the release 1.0 final DEF, which every 4,096-entry release keeps
g1000-pins: $(G1000_PIN_LIST)

$(STAMPS)/g1000_pins.hash: FORCE
	$(call stamp,g1000/start.sha256 g1000/pin_list.py)

$(G1000_PIN_LIST): $(STAMPS)/g1000_pins.hash
	$(MAKE) --no-print-directory g1000-start
	@mkdir -p $(@D)
	python3 g1000/pin_list.py $(RESULTS)/6_final.def $@

# Floorplan, macros, pins, taps, power grid and scan swap
g1000-floorplan: $(G1000_RESULTS)/2_floorplan.def

$(STAMPS)/g1000_floorplan.hash: $(G1000_SYNTH_NETLIST) $(G1000_PIN_LIST) FORCE
	$(call stamp,$(G1000_SYNTH_NETLIST) $(G1000_PIN_LIST) $(G1000_FLOORPLAN_INPUTS))

$(G1000_RESULTS)/2_floorplan.def: $(STAMPS)/g1000_floorplan.hash $(FAST_MACRO_LIBS)
	@mkdir -p $(G1000_RESULTS)
	cp $(G1000_SYNTH_NETLIST) $(G1000_RESULTS)/1_2_yosys.v
	cp $(G1000_FUNC_SDC) $(G1000_RESULTS)/1_2_yosys.sdc
	$(G1000_FLOW) do-1_synth do-floorplan

# Global placement with the edge regions and the scan chains
g1000-place: $(G1000_RESULTS)/3_3_place_gp.def

$(STAMPS)/g1000_place.hash: $(STAMPS)/g1000_floorplan.hash FORCE
	$(call stamp,$(STAMPS)/g1000_floorplan.hash $(G1000_PLACE_INPUTS))

$(G1000_RESULTS)/3_3_place_gp.def: $(STAMPS)/g1000_place.hash $(G1000_RESULTS)/2_floorplan.def
	$(G1000_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Clock tree
g1000-cts: $(G1000_RESULTS)/4_cts.def

$(STAMPS)/g1000_cts.hash: $(G1000_RESULTS)/3_3_place_gp.def FORCE
	$(call stamp,$(STAMPS)/g1000_place.hash $(G1000_CTS_INPUTS))

$(G1000_RESULTS)/4_cts.def: $(STAMPS)/g1000_cts.hash
	$(G1000_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global and detailed routing
g1000-route: $(G1000_RESULTS)/5_route.def

$(STAMPS)/g1000_route.hash: $(G1000_RESULTS)/4_cts.def FORCE
	$(call stamp,$(STAMPS)/g1000_cts.hash $(ROUTE_INPUTS))

$(G1000_RESULTS)/5_route.def: $(STAMPS)/g1000_route.hash
	$(G1000_FLOW) do-route

# Threshold recovery and hold repair on the routed database, as in release 1.0
g1000-eco: $(G1000_REPORTS)/5_eco.rpt

$(STAMPS)/g1000_eco.hash: $(G1000_RESULTS)/5_route.def FORCE
	$(call stamp,$(STAMPS)/g1000_route.hash flow/eco.tcl flow/vt_recover.tcl $(G1000_FUNC_SDC) $(G1000_SHIFT_SDC))

$(G1000_REPORTS)/5_eco.rpt: $(STAMPS)/g1000_eco.hash
	$(MAKE) --no-print-directory g1000-eco-run

g1000-eco-run: RESULTS = $(G1000_RESULTS)
g1000-eco-run: REPORTS = $(G1000_REPORTS)
g1000-eco-run: LOGS = $(G1000_LOGS)
g1000-eco-run: FUNC_SDC = $(G1000_FUNC_SDC)
g1000-eco-run: SHIFT_SDC = $(G1000_SHIFT_SDC)
g1000-eco-run:
	$(run_eco)

# Final DEF, netlist and GDS
g1000-final: $(G1000_RESULTS)/6_final.gds

$(STAMPS)/g1000_final.hash: $(G1000_REPORTS)/5_eco.rpt FORCE
	$(call stamp,$(STAMPS)/g1000_eco.hash $(FINAL_INPUTS))

$(G1000_RESULTS)/6_final.gds: $(STAMPS)/g1000_final.hash
	$(G1000_FLOW) do-finish do-gds

# Pictures of release 2.0, drawn on request: the layout, and the placement by unit
.PHONY: g1000-pictures

g1000-pictures: doc/g1000_layout.png doc/g1000_placement.png

$(PICTURE_DIR)/g1000_final.txt: $(G1000_RESULTS)/6_final.gds scripts/layout_dump.tcl
	@mkdir -p $(PICTURE_DIR)
	DUMP_ODB=$(G1000_RESULTS)/6_final.odb DUMP_FILE=$@.new $(LAYOUT_EXE) -exit -no_splash -threads 1 scripts/layout_dump.tcl \
		> $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep "dump:" $@.log
	mv $@.new $@

doc/g1000_placement.png: $(PICTURE_DIR)/g1000_final.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py placement $< $@ "g1000/6_final.odb, $(PICTURE_RUN)"

doc/g1000_layout.png: $(G1000_RESULTS)/6_final.gds scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(G1000_RESULTS)/6_final.def IMAGE_PNG=$@ openroad -gui -exit -no_splash -threads 1 \
		scripts/layout_image.tcl

# Outline, signal pins and power pins of the 2.0 LEF against 1.2's, and the port arcs of both Liberty views
.PHONY: g1000-compare-views g1000-compare-cases

g1000-compare-views:
	python3 g1000/compare_views.py --old views/1.2 --new $(VIEWS_BUILD)/2.0 --out $(VIEWS_BUILD)/2.0/compare.rst

# Refuse a copy of the 1.2 views whose first M9 strap moved by 20 nm
g1000-compare-cases:
	@rm -rf $(G1000_DIR)/compare_case
	@mkdir -p $(G1000_DIR)/compare_case
	@cp views/1.2/itc.lef views/1.2/itc_ss.lib views/1.2/itc_tt.lib views/1.2/itc_ff.lib $(G1000_DIR)/compare_case/
	@sed -i '0,/RECT  244.48 /s//RECT  244.50 /' $(G1000_DIR)/compare_case/itc.lef
	@if python3 g1000/compare_views.py --old views/1.2 --new $(G1000_DIR)/compare_case \
		--out $(G1000_DIR)/compare_case/compare.rst > $(G1000_DIR)/compare_case/compare.log 2>&1; then \
		echo "g1000-compare-cases: a moved power strap passed: FAIL"; exit 1; fi
	@grep "pin VDD differs: FAIL" $(G1000_DIR)/compare_case/compare.log | sed 's/^/g1000-compare-cases: refused as planted: /'

# Mean clock arrival at the registers of releases 1.2 and 2.0, from which the port budgets count
.PHONY: g1000-mean-arrival

g1000-mean-arrival:
	@for corner in ss ff; do \
		ARRIVAL_NAME=1.2 ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(R12_RESULTS)/6_final.def ARRIVAL_SPEF=$(R12_RESULTS)/6_final.spef \
			ARRIVAL_SDC=$(FUNC_SDC) $(OPENROAD) g1000/mean_arrival.tcl 2>&1 | grep '^mean_arrival:' \
			|| { echo "g1000-mean-arrival: no figure for 1.2 at $$corner: FAIL"; exit 1; }; \
		ARRIVAL_NAME=2.0 ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(G1000_RESULTS)/6_final.def ARRIVAL_SPEF=$(G1000_RESULTS)/6_final.spef \
			ARRIVAL_SDC=$(G1000_FUNC_SDC) $(OPENROAD) g1000/mean_arrival.tcl 2>&1 | grep '^mean_arrival:' \
			|| { echo "g1000-mean-arrival: no figure for 2.0 at $$corner: FAIL"; exit 1; }; \
	done
