# Release 3.0 sign-off

# The shared views, power and view checks read constraints/itc_func.sdc and itc_shift.sdc by name. Run them in
# a folder where the two names are links to the derivative's constraints, with every path absolute, and with the
# derivative's memories named for the scripts that read them.
D2K_RUN = $(abspath $(D2K_DIR)/run)
D2K_RUN_OPENROAD = env -C $(D2K_RUN) openroad -exit -no_splash -threads 4
D2K_RUN_SETTINGS = OWN_OPENROAD='$(D2K_RUN_OPENROAD)' CHECK_SDC=$(abspath $(D2K_FUNC_SDC)) \
	CHECK_CONFIG=$(CURDIR)/d2k/config.mk $(D2K_MASTERS) ITC_MACRO_MODELS='$(D2K_MACRO_MODELS)'

.PHONY: d2k-run d2k-views d2k-views-commit d2k-check-view-sdc d2k-equivalence d2k-equivalence-run \
	d2k-own-checks d2k-power-idle-windows signoff-3.0

# Link the run folder
d2k-run:
	@mkdir -p $(D2K_RUN)/constraints
	@ln -sfn $(abspath $(D2K_FUNC_SDC)) $(D2K_RUN)/constraints/itc_func.sdc
	@ln -sfn $(abspath $(D2K_SHIFT_SDC)) $(D2K_RUN)/constraints/itc_shift.sdc
	@for folder in scripts flow tests tb d2k; do ln -sfn $(CURDIR)/$$folder $(D2K_RUN)/$$folder; done

# Write the hand-off views of release 3.0, then give the constraint views' headers the derivative's file names
D2K_VIEWS = $(abspath $(VIEWS_BUILD)/3.0)

d2k-views: $(D2K_RESULTS)/6_final.gds d2k-run
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(D2K_RESULTS) VIEWS_DIR=$(D2K_VIEWS) \
		VIEWS_OPENROAD='$(D2K_RUN_OPENROAD)' $(D2K_RUN_SETTINGS)
	sed -i '/^# Generated from/s|constraints/itc_|constraints/itc_2k_|; s|make views rather|make d2k-views rather|' \
		$(D2K_VIEWS)/itc_func.sdc $(D2K_VIEWS)/itc_shift.sdc

# Copy the views that the repository keeps into views/3.0
d2k-views-commit: d2k-views
	@mkdir -p views/3.0
	cd $(D2K_VIEWS) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/3.0/

# Time the block alone with each constraint view and with its own constraints
d2k-check-view-sdc: d2k-run
	cd $(D2K_RUN) && $(D2K_MASTERS) VIEWS_RESULTS=$(D2K_RESULTS) VIEWS_DIR=$(D2K_VIEWS) CHECK_DIR=$(D2K_VIEWS)/check \
		scripts/check_view_sdc.sh

# Prove a netlist of the derivative equal to its RTL: the placed one in CI, the final one at sign-off
D2K_EQ_DIR = $(realpath build)/d2k_equivalence
D2K_REFERENCE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/$(D2K_WAY_MASTER).lib \
	$(LIB_DIR)/fakeregfile_32x46.lib
D2K_EQ_NETLIST ?= $(D2K_RESULTS)/6_final.v

d2k-equivalence: $(D2K_RESULTS)/6_final.gds $(D2K_SYNTH_NETLIST)
	$(MAKE) --no-print-directory d2k-equivalence-run

d2k-equivalence-placed: $(STAMPS)/d2k_place.checked
	$(MAKE) --no-print-directory d2k-equivalence-run D2K_EQ_NETLIST=$(D2K_RESULTS)/3_3_place_gp.v

d2k-equivalence-run: EQ_DIR = $(D2K_EQ_DIR)
d2k-equivalence-run: RTL_FILES = $(D2K_RTL_FILES)
d2k-equivalence-run: SYNTH_DIR = $(D2K_DIR)/synth
d2k-equivalence-run: PLACED_NETLIST = $(D2K_EQ_NETLIST)
d2k-equivalence-run: REFERENCE_LIBS = $(D2K_REFERENCE_LIBS)
d2k-equivalence-run: export ITC_WAY_MASTER = $(D2K_WAY_MASTER)
d2k-equivalence-run: export ITC_PLRU_MASTER = fakeregfile_32x46
d2k-equivalence-run:
	@echo "d2k-equivalence: $(D2K_EQ_NETLIST) against the derivative's RTL"
	@rm -rf $(EQ_DIR)
	$(run_reference)
	$(run_equivalence)

# Run the own checks on the release 3.0 layout, with its bench
D2K_OWN_DIR = $(abspath build/own_checks_d2k)
D2K_OWN_SETTINGS = POWER_BENCH_DIR=$(D2K_SRC)/tb OWN_SCAN_WRONG_LENGTH=d2k/cases/scan_wrong_length.f $(D2K_RUN_SETTINGS)

d2k-own-checks: d2k-run
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(D2K_OWN_DIR) OWN_PLACED_DEF=$(D2K_RESULTS)/6_final.def \
		OWN_PLACED_NETLIST=$(D2K_RESULTS)/6_final.v OWN_HOLD_DEFS=$(D2K_RESULTS)/6_final.def \
		OWN_LATENCY_LOG="$(D2K_DIR)/tb/test=workload.log" CLOCK_DEF=$(D2K_RESULTS)/6_final.def \
		CLOCK_SPEF=$(D2K_RESULTS)/6_final.spef XPROP_RTL_DIR=$(D2K_SRC)/rtl $(D2K_OWN_SETTINGS)

# Measure idle power of the release 3.0 layout on the long idle window at SS, and on both windows at FF
d2k-power-idle-windows: $(D2K_RESULTS)/6_final.gds d2k-run
	$(MAKE) --no-print-directory power-idle power-idle-windows OWN_DIR=$(D2K_OWN_DIR)_windows \
		OWN_PLACED_DEF=$(D2K_RESULTS)/6_final.def OWN_PLACED_NETLIST=$(D2K_RESULTS)/6_final.v \
		$(D2K_OWN_SETTINGS)

# Sign off release 3.0, then run its bench, the equivalence of its final netlist and the own checks on its layout,
# and compare its views with release 1.2's
signoff-3.0: d2k-views $(D2K_SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/itc_2k.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/itc-2k.log; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/itc-2k.log) || status=1; \
	$(MAKE) --no-print-directory d2k-check-view-sdc || status=1; \
	$(MAKE) --no-print-directory d2k-equivalence || status=1; \
	$(MAKE) --no-print-directory d2k-sim || status=1; \
	$(MAKE) --no-print-directory d2k-own-checks || status=1; \
	$(MAKE) --no-print-directory d2k-power-idle-windows || status=1; \
	$(MAKE) --no-print-directory d2k-compare-views || status=1; \
	$(MAKE) --no-print-directory d2k-mean-arrival || status=1; \
	$(MAKE) --no-print-directory d2k-derate-report || status=1; \
	exit $$status

# Pins by edge and port arcs of the release 3.0 views beside release 1.2's, and the mean clock arrival at the
# registers of both, from which the port budgets count. The mean arrival needs the released 1.2 layout, so it
# rebuilds releases 1.0 to 2.0 and checks their sums first.
.PHONY: d2k-compare-views d2k-mean-arrival d2k-derate-report

d2k-compare-views:
	python3 d2k/compare_views.py --old views/1.2 --new $(D2K_VIEWS) --out $(D2K_VIEWS)/compare.rst

d2k-mean-arrival: $(STAMPS)/d2k_start.checked $(D2K_RESULTS)/6_final.gds
	@for corner in ss ff; do \
		ARRIVAL_NAME=1.2 ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(R12_RESULTS)/6_final.def ARRIVAL_SPEF=$(R12_RESULTS)/6_final.spef \
			ARRIVAL_SDC=$(FUNC_SDC) $(OPENROAD) g1000/mean_arrival.tcl 2>&1 | grep '^mean_arrival:' \
			|| { echo "d2k-mean-arrival: no figure for 1.2 at $$corner: FAIL"; exit 1; }; \
		$(D2K_MASTERS) ARRIVAL_NAME=3.0 ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(D2K_RESULTS)/6_final.def \
			ARRIVAL_SPEF=$(D2K_RESULTS)/6_final.spef ARRIVAL_SDC=$(D2K_FUNC_SDC) $(OPENROAD) g1000/mean_arrival.tcl 2>&1 \
			| grep '^mean_arrival:' || { echo "d2k-mean-arrival: no figure for 3.0 at $$corner: FAIL"; exit 1; }; \
	done

# The way memories' read at SS carries the 1.10 derate of the derivative's constraints; with release 1.x's
# constraints, whose derate names fakeram_256x64, it must not
d2k-derate-report: $(D2K_RESULTS)/6_final.gds
	@mkdir -p $(D2K_DIR)/derate $(D2K_DIR)/derate_case
	$(D2K_MASTERS) DERATE_DIR=$(D2K_DIR)/derate DERATE_DEF=$(D2K_RESULTS)/6_final.def DERATE_SPEF=$(D2K_RESULTS)/6_final.spef \
		DERATE_SDC=$(D2K_FUNC_SDC) $(OPENROAD) d2k/derate_report.tcl > $(D2K_DIR)/derate/derate.log 2>&1 \
		|| { grep derate_report: $(D2K_DIR)/derate/derate.log; exit 1; }
	@grep "^derate_report:" $(D2K_DIR)/derate/derate.log
	@if $(D2K_MASTERS) DERATE_DIR=$(D2K_DIR)/derate_case DERATE_DEF=$(D2K_RESULTS)/6_final.def \
		DERATE_SPEF=$(D2K_RESULTS)/6_final.spef DERATE_SDC=$(FUNC_SDC) $(OPENROAD) d2k/derate_report.tcl \
		> $(D2K_DIR)/derate_case/derate.log 2>&1; then \
		echo "d2k-derate-report: release 1.x's constraints gave the derate: FAIL"; exit 1; fi
	@grep "does not carry" $(D2K_DIR)/derate_case/derate.log | sed 's/^/d2k-derate-report: with release 1.x constraints, as planted: /'
