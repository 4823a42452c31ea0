# Release 2.0 sign-off

# The shared views, power and view checks read constraints/itc_func.sdc and itc_shift.sdc by name, and the
# 1.x releases still build from them. Run those scripts in a folder where the two names are links to the
# release 2.0 constraints, and give every input and output to them as an absolute path.
G1000_RUN = $(abspath $(G1000_DIR)/run)
G1000_RUN_OPENROAD = env -C $(G1000_RUN) openroad -exit -no_splash -threads 4
G1000_RUN_SETTINGS = OWN_OPENROAD='$(G1000_RUN_OPENROAD)' CHECK_SDC=$(abspath $(G1000_FUNC_SDC))

.PHONY: g1000-run g1000-views g1000-views-commit g1000-check-view-sdc g1000-equivalence g1000-equivalence-run \
	g1000-own-checks g1000-power-idle-windows signoff-2.0

# Link the run folder
g1000-run:
	@mkdir -p $(G1000_RUN)/constraints
	@ln -sfn $(abspath $(G1000_FUNC_SDC)) $(G1000_RUN)/constraints/itc_func.sdc
	@ln -sfn $(abspath $(G1000_SHIFT_SDC)) $(G1000_RUN)/constraints/itc_shift.sdc
	@for folder in scripts flow tests tb; do ln -sfn $(CURDIR)/$$folder $(G1000_RUN)/$$folder; done

# Write the hand-off views of release 2.0, then give the constraint views' headers the release 2.0 file
# names in place of the names that the run folder uses
G1000_VIEWS = $(abspath $(VIEWS_BUILD)/2.0)

g1000-views: $(G1000_RESULTS)/6_final.gds g1000-run
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(G1000_RESULTS) VIEWS_DIR=$(G1000_VIEWS) \
		VIEWS_OPENROAD='$(G1000_RUN_OPENROAD)' $(G1000_RUN_SETTINGS)
	sed -i '/^# Generated from/s|constraints/itc_|constraints/itc_g1000_|; s|make views rather|make g1000-views rather|' \
		$(G1000_VIEWS)/itc_func.sdc $(G1000_VIEWS)/itc_shift.sdc

# Copy the views that the repository keeps into views/2.0
g1000-views-commit: g1000-views
	@mkdir -p views/2.0
	cd $(G1000_VIEWS) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/2.0/

# Time the block alone with each constraint view and with its own constraints
g1000-check-view-sdc: g1000-run
	cd $(G1000_RUN) && VIEWS_RESULTS=$(G1000_RESULTS) VIEWS_DIR=$(G1000_VIEWS) CHECK_DIR=$(G1000_VIEWS)/check \
		scripts/check_view_sdc.sh

# Prove the release 2.0 netlist equal to its RTL
G1000_EQ_DIR = $(realpath build)/g1000_equivalence

g1000-equivalence: $(G1000_RESULTS)/6_final.gds $(G1000_SYNTH_NETLIST)
	$(MAKE) --no-print-directory g1000-equivalence-run

g1000-equivalence-run: EQ_DIR = $(G1000_EQ_DIR)
g1000-equivalence-run: RTL_FILES = $(G1000_RTL_FILES)
g1000-equivalence-run: SYNTH_DIR = $(G1000_DIR)/synth
g1000-equivalence-run: PLACED_NETLIST = $(G1000_RESULTS)/6_final.v
g1000-equivalence-run:
	@echo "g1000-equivalence: release 2.0 netlist against its RTL"
	@rm -rf $(EQ_DIR)
	$(run_reference)
	$(run_equivalence)

# Run the own checks on the release 2.0 layout, with the release 1.2 bench at 1 ns
G1000_OWN_DIR = $(abspath build/own_checks_g1000)
G1000_OWN_SETTINGS = TB_PERIOD_NS=$(G1000_PERIOD_NS) POWER_BENCH_DIR=$(METAL_SRC)/tb $(G1000_RUN_SETTINGS)

g1000-own-checks: g1000-run
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(G1000_OWN_DIR) OWN_PLACED_DEF=$(G1000_RESULTS)/6_final.def \
		OWN_PLACED_NETLIST=$(G1000_RESULTS)/6_final.v OWN_HOLD_DEFS=$(G1000_RESULTS)/6_final.def \
		OWN_LATENCY_LOG="$(G1000_DIR)/tb/test=workload.log" CLOCK_DEF=$(G1000_RESULTS)/6_final.def \
		CLOCK_SPEF=$(G1000_RESULTS)/6_final.spef XPROP_RTL_DIR=$(G1000_SRC)/rtl $(G1000_OWN_SETTINGS)

# Measure idle power of the release 2.0 layout on the long idle window at SS, and on both windows at FF
g1000-power-idle-windows: $(G1000_RESULTS)/6_final.gds g1000-run
	$(MAKE) --no-print-directory power-idle power-idle-windows OWN_DIR=$(G1000_OWN_DIR)_windows \
		OWN_PLACED_DEF=$(G1000_RESULTS)/6_final.def OWN_PLACED_NETLIST=$(G1000_RESULTS)/6_final.v \
		$(G1000_OWN_SETTINGS)

# Sign off release 2.0, then run its bench and the own checks on its layout, and compare its views with 1.2's
signoff-2.0: g1000-views $(G1000_SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/itc_g1000.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/itc-g1000.log; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/itc-g1000.log) || status=1; \
	$(MAKE) --no-print-directory g1000-check-view-sdc || status=1; \
	$(MAKE) --no-print-directory g1000-equivalence || status=1; \
	$(MAKE) --no-print-directory g1000-sim || status=1; \
	$(MAKE) --no-print-directory g1000-own-checks || status=1; \
	$(MAKE) --no-print-directory g1000-power-idle-windows || status=1; \
	$(MAKE) --no-print-directory g1000-compare-views || status=1; \
	$(MAKE) --no-print-directory g1000-compare-cases || status=1; \
	$(MAKE) --no-print-directory g1000-mean-arrival || status=1; \
	exit $$status
