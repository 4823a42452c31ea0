# Release 1.2: sources, synthesis and bench

METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-src metal-synth metal-synth-run metal-sim metal-bench-cases

# Copy the patched release 1.1 sources and apply the release 1.2 patches
metal-src: $(METAL_SRC)/applied

$(STAMPS)/metal_src.hash: $(ECO_SRC)/applied FORCE
	$(call stamp,$(STAMPS)/eco_src.hash $(METAL_PATCHES))

$(METAL_SRC)/applied: $(STAMPS)/metal_src.hash
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
		echo "metal-src: $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch > $(METAL_SRC)/patch.log 2>&1 \
			|| { cat $(METAL_SRC)/patch.log; exit 1; }; \
	done
	touch $@

# Synthesize the release 1.2 RTL with the release 1.0 settings
METAL_SYNTH_NETLIST = $(METAL_DIR)/synth/itc.v
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.v))))

metal-synth: $(METAL_SYNTH_NETLIST)

$(STAMPS)/metal_synth.hash: $(METAL_SRC)/applied FORCE
	$(call stamp,$(METAL_RTL_FILES) tools/synth.tcl $(FUNC_SDC),MISS_DEPTH=$(MISS_DEPTH))

$(METAL_SYNTH_NETLIST): $(STAMPS)/metal_synth.hash
	$(MAKE) --no-print-directory metal-synth-run

metal-synth-run: SYNTH_DIR = $(METAL_DIR)/synth
metal-synth-run: RTL_FILES = $(METAL_RTL_FILES)
metal-synth-run:
	$(run_synthesis)

# Release 1.2 testbench runs, with the patched bench, model and RTL
METAL_TB_FILES = $(METAL_SRC)/tb/itc_ref.sv $(METAL_SRC)/tb/itc_axi_mem.sv $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) \
	$(METAL_RTL_FILES) $(METAL_SRC)/tb/itc_tb.sv
METAL_TB_RUNS = $(ECO_TB_RUNS)

metal-sim: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory sim TB_DIR=$(METAL_DIR)/tb TB_FILES="$(METAL_TB_FILES)" \
		TB_INCLUDES="$(METAL_SRC)/tb tests/cases" TB_DEPENDS="$(METAL_TB_FILES) $(METAL_SRC)/tb/itc_tests.svh" \
		TB_RUNS="$(METAL_TB_RUNS)"

# Planted RTL faults of release 1.2, each of which the bench must catch in the faults run
METAL_CASES = $(sort $(wildcard tests/cases/release_1.2_*.patch))

metal-bench-cases: $(METAL_SRC)/applied
	@status=0; \
	for case in $(METAL_CASES); do \
		name=$$(basename $$case .patch); \
		dir=$(METAL_DIR)/cases/$$name; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $$dir/; \
		patch -p1 -s -d $$dir < $$case || exit 1; \
		$(MAKE) --no-print-directory sim TB_DIR=$$dir/run TB_FILES="$(subst $(METAL_SRC),$$dir,$(METAL_TB_FILES))" \
			TB_INCLUDES="$$dir/tb tests/cases" TB_DEPENDS="$(subst $(METAL_SRC),$$dir,$(METAL_TB_FILES))" \
			TB_RUNS=test=faults > $$dir/sim.log 2>&1; \
		if grep -q "^BENCH FAIL" $$dir/run/test=faults.log 2>/dev/null; then \
			echo "metal-bench-cases: $$name: caught"; \
		else \
			echo "metal-bench-cases: $$name: not caught, see $$dir/sim.log: FAIL"; \
			status=1; \
		fi; \
	done; \
	exit $$status
