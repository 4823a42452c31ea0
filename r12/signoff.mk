# Release 1.2 sign-off

.PHONY: r12-views r12-equivalence r12-equivalence-run r12-own-checks r12-power-idle-windows signoff-1.2

# Hand-off views of release 1.2
r12-views: $(R12_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(R12_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.2

# Prove the release 1.2 netlist equal to its RTL
R12_EQ_DIR = $(realpath build)/r12_equivalence

r12-equivalence: $(R12_RESULTS)/6_final.gds $(METAL_SYNTH_NETLIST)
	$(MAKE) --no-print-directory r12-equivalence-run

r12-equivalence-run: EQ_DIR = $(R12_EQ_DIR)
r12-equivalence-run: RTL_FILES = $(METAL_RTL_FILES)
r12-equivalence-run: SYNTH_DIR = $(METAL_DIR)/synth
r12-equivalence-run: PLACED_NETLIST = $(R12_RESULTS)/6_final.v
r12-equivalence-run:
	@echo "r12-equivalence: release 1.2 netlist against its RTL"
	@rm -rf $(EQ_DIR)
	$(run_reference)
	$(run_equivalence)

# Run the own checks on the release 1.2 layout, with hold buffers counted after the tree and at the end
R12_OWN_DIR = build/own_checks_r12

r12-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(R12_OWN_DIR) OWN_PLACED_DEF=$(R12_RESULTS)/6_final.def \
		OWN_PLACED_NETLIST=$(R12_RESULTS)/6_final.v OWN_HOLD_DEFS="$(R12_RESULTS)/4_cts.def $(R12_RESULTS)/6_final.def" \
		OWN_LATENCY_LOG="$(METAL_DIR)/tb/test=workload.log" CLOCK_DEF=$(R12_RESULTS)/6_final.def \
		CLOCK_SPEF=$(R12_RESULTS)/6_final.spef POWER_BENCH_DIR=$(METAL_SRC)/tb XPROP_RTL_DIR=$(METAL_SRC)/rtl

# Measure idle power of the release 1.2 layout on the long idle window at SS, and on both windows at FF
r12-power-idle-windows: $(R12_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory power-idle power-idle-windows OWN_DIR=$(R12_OWN_DIR)_windows \
		OWN_PLACED_DEF=$(R12_RESULTS)/6_final.def OWN_PLACED_NETLIST=$(R12_RESULTS)/6_final.v \
		POWER_BENCH_DIR=$(METAL_SRC)/tb

# Sign off release 1.2, then run its bench and planted faults, the equivalence of its final netlist and the own
# checks on its layout
signoff-1.2: r12-views $(METAL_SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/itc_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/itc-metal.log; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/itc-metal.log) || status=1; \
	$(MAKE) --no-print-directory check-view-sdc VIEWS_FROM=$(R12_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.2 || status=1; \
	$(MAKE) --no-print-directory r12-equivalence || status=1; \
	$(MAKE) --no-print-directory metal-sim || status=1; \
	$(MAKE) --no-print-directory metal-bench-cases || status=1; \
	$(MAKE) --no-print-directory r12-own-checks || status=1; \
	$(MAKE) --no-print-directory r12-power-idle-windows || status=1; \
	exit $$status
