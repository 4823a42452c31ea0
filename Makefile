# itc

STAMPS = build/stamps
SYNTH_DIR = build/synth
LAYOUT_DIR = $(abspath build/flow)
RESULTS = $(LAYOUT_DIR)/results/asap7/itc/base
REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/base
LOGS = $(LAYOUT_DIR)/logs/asap7/itc/base
EQ_DIR = $(realpath build)/equivalence
EARLY_DIR = build/signoff/early
CI_DIR = build/signoff/ci
CASES_DIR = build/check_cases

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
MISS_DEPTH ?= 24
FUNC_SDC = constraints/itc_func.sdc
SHIFT_SDC = constraints/itc_shift.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/itc.v
PLACED_NETLIST = $(RESULTS)/3_3_place_gp.v
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD = openroad -exit -no_splash -threads 8
REFERENCE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/fakeram_256x64.lib \
	$(LIB_DIR)/fakeregfile_32x46.lib

FLOORPLAN_INPUTS = flow/config.mk flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
	flow/floorplan_def.tcl flow/rc.tcl $(FUNC_SDC)
PLACE_INPUTS = flow/scan_stitch.tcl flow/place_report.tcl
CTS_INPUTS = flow/cts_prepare.tcl flow/post_cts.tcl $(SHIFT_SDC)
ROUTE_INPUTS = flow/global_route_report.tcl flow/route_def.tcl
ECO_INPUTS = flow/eco.tcl flow/vt_recover.tcl $(FUNC_SDC) $(SHIFT_SDC)
FINAL_INPUTS = flow/final_timing.tcl

# Rebuild every release, checking the final layouts of 1.0 to 2.0 against their released sums before the
# derivative, release 3.0
.DEFAULT_GOAL := all

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/prove.mk
include scripts/pictures.mk
include eco/eco.mk
include eco/metal/metal.mk
include g1000/g1000.mk
include g1000/signoff.mk
include r12/r12.mk
include r12/signoff.mk
include d2k/d2k.mk
include d2k/signoff.mk

.PHONY: all views views-run check-view-sdc views-commit signoff signoff-1.0 synth floorplan place cts route eco final equivalence early image check-floorplan check-cases ci FORCE

# Write a stage's input hash, touching it only when the content changed
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

all:
	$(MAKE) --no-print-directory d2k-start
	$(MAKE) --no-print-directory d2k-final

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(RTL_FILES) MISS_DEPTH=$(MISS_DEPTH))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	$(run_synthesis)

# Rename the macros' typical view for the fast corner
MACRO_VIEWS = $(LAYOUT_DIR)/macro_views
FAST_MACRO_LIBS = $(MACRO_VIEWS)/fakeram_256x64_fast.lib $(MACRO_VIEWS)/fakeregfile_32x46_fast.lib

$(MACRO_VIEWS)/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# Floorplan, macros, taps, power grid and scan swap
floorplan: $(RESULTS)/2_floorplan.def

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.hash $(FAST_MACRO_LIBS)
	@echo "floorplan: from $(SYNTH_NETLIST)"
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan

check-floorplan: $(RESULTS)/2_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl

# Global placement with pins and scan chains, then the CI checks
place: $(STAMPS)/place.checked

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$(STAMPS)/floorplan.hash $(PLACE_INPUTS))

$(RESULTS)/3_3_place_gp.def: $(STAMPS)/place.hash $(RESULTS)/2_floorplan.def $(FAST_MACRO_LIBS)
	@echo "place: global placement"
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/place.checked: $(RESULTS)/3_3_place_gp.def scripts/check_place.tcl scripts/check_floorplan.tcl \
		scripts/memory_masters.tcl
	CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) CHECK_MODE=func $(OPENROAD) scripts/check_place.tcl
	CHECK_DEF=$< CHECK_SDC=$(SHIFT_SDC) CHECK_MODE=shift $(OPENROAD) scripts/check_place.tcl
	CHECK_DEF=$< CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl
	touch $@

# Clock tree from the placed database
cts: $(RESULTS)/4_cts.def

$(STAMPS)/cts.hash: $(STAMPS)/place.checked FORCE
	$(call stamp,$(STAMPS)/place.hash $(CTS_INPUTS))

$(RESULTS)/4_cts.def: $(STAMPS)/cts.hash
	@echo "cts: detailed placement and clock tree"
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global and detailed routing, antenna repair and fill cells
route: $(RESULTS)/5_route.def

$(STAMPS)/route.hash: $(RESULTS)/4_cts.def FORCE
	$(call stamp,$(STAMPS)/cts.hash $(ROUTE_INPUTS))

$(RESULTS)/5_route.def: $(STAMPS)/route.hash
	@echo "route: global route, detailed route and fill cells"
	$(LAYOUT_FLOW) do-route

# Threshold recovery and hold repair on the routed database
eco: $(REPORTS)/5_eco.rpt

$(STAMPS)/eco.hash: $(RESULTS)/5_route.def FORCE
	$(call stamp,$(STAMPS)/route.hash $(ECO_INPUTS))

$(REPORTS)/5_eco.rpt: $(STAMPS)/eco.hash
	@echo "eco: threshold recovery and hold repair on the routed database"
	$(run_eco)

# Final DEF, netlist and GDS
final: $(RESULTS)/6_final.gds

$(STAMPS)/final.hash: $(REPORTS)/5_eco.rpt FORCE
	$(call stamp,$(STAMPS)/eco.hash $(FINAL_INPUTS))

$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	@echo "final: reports, DEF, netlist and GDS"
	$(LAYOUT_FLOW) do-finish do-gds

# Equivalence of the placed netlist and the RTL
equivalence: $(STAMPS)/place.checked
	@echo "equivalence: placed netlist against the RTL"
	@rm -rf $(EQ_DIR)
	$(run_reference)
	$(run_equivalence)

# Constraints and taps of the placed design
early: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/itc.toml -j 8 --early $< --out $(EARLY_DIR)

# Picture of the routed design
image: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_PNG=doc/layout.png openroad -gui -exit -no_splash -threads 1 \
		scripts/layout_image.tcl

# Reject each bad input in tests/cases with the named check
define expect_failure
	@echo "check-cases: $(2) on $(notdir $(3))"
	@mkdir -p $(CASES_DIR)
	@if CHECK_DEF=$(3) $(4) $(OPENROAD) scripts/$(1).tcl > $(CASES_DIR)/$(notdir $(3)).log 2>&1; then \
		echo "  passed a bad input, see $(CASES_DIR)/$(notdir $(3)).log"; exit 1; fi
	@grep "^$(1): $(2): .*FAIL$$" $(CASES_DIR)/$(notdir $(3)).log | cut -c 1-160 | sed 's/^/  /' | grep . \
		|| { echo "  failed for another reason, see $(CASES_DIR)/$(notdir $(3)).log"; exit 1; }
endef

check-cases:
	$(call expect_failure,check_place,macros,tests/cases/macro_overlap.def,CHECK_MODE=func CHECK_ONLY=macros)
	$(call expect_failure,check_place,supplies,tests/cases/supply_pin_open.def,CHECK_MODE=func CHECK_ONLY=supplies)
	$(call expect_failure,check_floorplan,pins,tests/cases/pin_on_wrong_edge.def,CHECK_STAGE=pins)
	@echo "check-cases: every bad input rejected"

# Continuous integration: the RTL of releases 1.0, 2.0 and 3.0 with their benches, coverage and mutants, and the
# derivative's flow through global placement with its checks. Release 1.0's flow stage, whose inputs are frozen,
# gave way to the derivative's.
ci:
	signoff run signoff/itc.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)
	$(MAKE) --no-print-directory g1000-src
	signoff run signoff/itc_g1000.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-g1000
	$(MAKE) --no-print-directory d2k-src
	signoff run signoff/itc_2k.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-2k
	$(MAKE) --no-print-directory d2k-check-floorplan
	$(MAKE) --no-print-directory d2k-check-place
	$(MAKE) --no-print-directory d2k-equivalence-placed
	$(MAKE) --no-print-directory d2k-early

# Hand-off views of a routed design, one timing session for each corner
VIEWS_BUILD = build/views
VIEWS_OPENROAD = openroad -exit -no_splash -threads 4

views: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.0

views-run:
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FROM)/6_final.v $(VIEWS_DIR)/itc.v
	cp $(VIEWS_FROM)/6_final.spef $(VIEWS_DIR)/itc.spef
	$(or $(PYTHON_EXE),python3) scripts/gds_views.py $(VIEWS_FROM)/6_final.gds $(VIEWS_DIR)/itc.gds
	gzip -n -9 $(VIEWS_DIR)/itc.gds
	for mode in func shift; do \
		VIEWS_RESULTS=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$$mode $(VIEWS_OPENROAD) scripts/views_sdc.tcl \
			> $(VIEWS_DIR)/views_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$mode.log; exit 1; }; \
		grep '^views:' $(VIEWS_DIR)/views_$$mode.log; \
	done
	for corner in ss tt ff; do \
		VIEWS_RESULTS=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) scripts/views.tcl \
			> $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
		grep '^views:' $(VIEWS_DIR)/views_$$corner.log; \
	done
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(VIEWS_FROM)/6_final.def CLOCK_SPEF=$(VIEWS_FROM)/6_final.spef \
		CLOCK_REPORT_DIR=$(VIEWS_DIR) || echo "views: the clock report misses a target, which own-checks fails on"
	test -s $(VIEWS_DIR)/clock_report_ss.txt && test -s $(VIEWS_DIR)/clock_report_ff.txt
	@cd $(VIEWS_DIR) && for file in itc.v itc.gds.gz itc.spef; do \
		echo "views: $$file, $$(stat -c %s $$file) bytes, sha256 $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done

# Time the block alone with each constraint view and with the block's own constraints, which must agree
check-view-sdc:
	VIEWS_RESULTS=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_DIR)/check scripts/check_view_sdc.sh

# Copy the views that the repository keeps for each release, which the sign-off compares with each rebuild
COMMITTED_VIEWS = itc.lef itc_ss.lib itc_tt.lib itc_ff.lib itc_func.sdc itc_shift.sdc clock_report_ss.txt \
	clock_report_ff.txt

views-commit: views eco-views r12-views
	@for release in 1.0 1.1 1.2; do \
		mkdir -p views/$$release; \
		(cd $(VIEWS_BUILD)/$$release && cp $(COMMITTED_VIEWS) $(CURDIR)/views/$$release/); \
	done

# Every level from a clean checkout to GDS, then the sign-off command and the own checks, for release
# 1.0, its functional ECO release 1.1, the new layout of release 1.2, the 1 GHz grade release 2.0 and the
# derivative release 3.0. Each whole sign-off needs about 30 GB at four jobs, and they run one after the other. Give
# SIGNOFF_FLAGS=--record to renew runs/signoff.csv. The own checks run even when the sign-off fails, and the
# target fails if either does.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASES ?= 1.0 1.1 1.2 2.0 3.0
SIGNOFF_LOGS = build/signoff/logs

signoff:
	@status=0; \
	for release in $(SIGNOFF_RELEASES); do \
		$(MAKE) --no-print-directory signoff-$$release || status=1; \
	done; \
	exit $$status

signoff-1.0: views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/itc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/itc.log; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/itc.log) || status=1; \
	$(MAKE) --no-print-directory check-view-sdc VIEWS_FROM=$(RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.0 || status=1; \
	$(MAKE) --no-print-directory sim || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_PLACED_DEF=$(RESULTS)/6_final.def \
		OWN_PLACED_NETLIST=$(RESULTS)/6_final.v OWN_ROUTE_DEF=$(RESULTS)/5_route.def || status=1; \
	exit $$status

# Take a sign-off log only when its last line, the verdict, is SIGNOFF PASS. SIGNOFF OPEN and SIGNOFF PARTIAL
# exit 0, so the exit status alone would let them through.
signoff_verdict = { tail -n 1 $(1) | grep -q '^SIGNOFF PASS' \
	|| { echo "signoff verdict: $(1) ends in \"$$(tail -n 1 $(1))\", not SIGNOFF PASS"; false; }; }

.PHONY: signoff-verdict-cases

# Refuse the planted SIGNOFF OPEN and SIGNOFF FAIL logs, and take the SIGNOFF PASS one
signoff-verdict-cases:
	@for log in tests/cases/signoff_open.txt tests/cases/signoff_fail.txt; do \
		if $(call signoff_verdict,$$log); then echo "signoff-verdict-cases: $$log taken: FAIL"; exit 1; fi; \
	done
	@$(call signoff_verdict,tests/cases/signoff_pass.txt) \
		|| { echo "signoff-verdict-cases: tests/cases/signoff_pass.txt refused: FAIL"; exit 1; }
	@echo "signoff-verdict-cases: OPEN and FAIL refused, PASS taken"
