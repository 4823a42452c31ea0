# Release 1.1: functional ECO on the release 1.0 database

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb

.PHONY: eco-src eco-synth eco-synth-run eco-patch eco-layout eco-final eco-frozen eco-equivalence eco-equivalence-run eco-sim eco-views eco-own-checks signoff-1.1 eco-verify eco-power-idle-windows

# Copy the frozen sources and apply the release 1.1 patches
eco-src: $(ECO_SRC)/applied

$(STAMPS)/eco_src.hash: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh tb/*.mk tb/macros/*.v tb/cells/*.v)) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	touch $@

# Synthesize the patched RTL with the release 1.0 settings
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/itc.v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.v))))

eco-synth: $(ECO_SYNTH_NETLIST)

$(STAMPS)/eco_synth.hash: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC),MISS_DEPTH=$(MISS_DEPTH))

# The stage rules pass the patched sources to a target without prerequisites, since make hands
# target-specific variables on to every prerequisite, and the release 1.0 stages must never see them
$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.hash
	$(MAKE) --no-print-directory eco-synth-run

eco-synth-run: SYNTH_DIR = $(ECO_DIR)/synth
eco-synth-run: RTL_FILES = $(ECO_RTL_FILES)
eco-synth-run:
	$(run_synthesis)

# Functional patch: the new netlist's changed cones, cut where the routed netlist already has the same net
ECO_PATCH = $(ECO_DIR)/patch/patch.tcl
ECO_START = $(RESULTS)/6_final.odb
ECO_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/eco
ECO_REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/eco
ECO_LOGS = $(LAYOUT_DIR)/logs/asap7/itc/eco
ECO_LIBS = $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib* $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
ECO_TARGETS = u_regs.lookups[* u_regs.hits[* u_regs.misses[* u_regs.corrected[* u_regs.uncorrectable[* \
	u_regs.dropped[* u_regs.faults[* u_regs.axi_errors[* u_regs.u_gate_counters.u_cell
ECO_QUIET = u_regs.core_armed=1 u_regs.core_acknowledge=0 u_regs.held_write=1 u_regs.u_request_sync.stage[1]=1

eco-patch: $(ECO_PATCH)

$(STAMPS)/eco_patch.hash: $(ECO_SYNTH_NETLIST) $(RESULTS)/6_final.gds FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(RESULTS)/6_final.v eco/patch_cones.py,$(ECO_TARGETS) $(ECO_QUIET))

$(ECO_PATCH): $(STAMPS)/eco_patch.hash
	@mkdir -p $(@D)
	python3 eco/patch_cones.py $(RESULTS)/6_final.v $(ECO_SYNTH_NETLIST) $(@D) --libs $(ECO_LIBS) --patterns 8192 \
		--quiet $(foreach item,$(ECO_QUIET),'$(item)') --targets $(foreach target,$(ECO_TARGETS),'$(target)') > $(@D)/patch.log 2>&1 \
		|| { tail -5 $(@D)/patch.log; exit 1; }
	@grep "^patch-cones:" $(@D)/patch.log

# Patch, spare cells, repair and routing on the release 1.0 database
eco-layout: $(ECO_RESULTS)/5_route.odb

$(STAMPS)/eco_layout.hash: $(ECO_PATCH) FORCE
	$(call stamp,$(STAMPS)/eco_patch.hash $(ECO_PATCH) eco/functional.tcl eco/repair.tcl eco/route.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_layout.hash
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(run_functional_eco)

# Final reports, DEF, netlist and GDS of the ECO layout
eco-final: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco_final.hash: $(ECO_RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/eco_layout.hash $(FINAL_INPUTS))

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_final.hash
	@echo "eco-final: reports, DEF, netlist and GDS"
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-finish do-gds

# Write the frozen table from the cells that the patch removes
eco-frozen: $(ECO_PATCH)
	python3 eco/frozen_table.py $(ECO_DIR)/patch/removed.txt signoff/itc_eco.frozen.toml

# Equivalence of the ECO netlist and the patched RTL
ECO_EQ_DIR = $(realpath build)/eco_equivalence

eco-equivalence: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-equivalence-run

eco-equivalence-run: EQ_DIR = $(ECO_EQ_DIR)
eco-equivalence-run: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-run: SYNTH_DIR = $(ECO_DIR)/synth
eco-equivalence-run: PLACED_NETLIST = $(ECO_RESULTS)/6_final.v
eco-equivalence-run:
	@echo "eco-equivalence: ECO netlist against the patched RTL"
	@rm -rf $(EQ_DIR)
	$(run_reference)
	$(run_equivalence)

# Release 1.1 testbench runs, with the patched bench, model and RTL
ECO_TB_FILES = $(ECO_SRC)/tb/itc_ref.sv $(ECO_SRC)/tb/itc_axi_mem.sv $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) \
	$(ECO_RTL_FILES) $(ECO_SRC)/tb/itc_tb.sv
ECO_TB_RUNS = $(TB_RUNS) test=counters

eco-sim: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory sim TB_DIR=$(ECO_DIR)/tb TB_FILES="$(ECO_TB_FILES)" \
		TB_INCLUDES="$(ECO_SRC)/tb tests/cases" TB_DEPENDS="$(ECO_TB_FILES) $(ECO_SRC)/tb/itc_tests.svh" \
		TB_RUNS="$(ECO_TB_RUNS)"

# Hand-off views of release 1.1
eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(ECO_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.1

# Own checks on the ECO layout
ECO_OWN_DIR = build/own_checks_eco

eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_OWN_DIR) OWN_PLACED_DEF=$(ECO_RESULTS)/6_final.def \
		OWN_PLACED_NETLIST=$(ECO_RESULTS)/6_final.v OWN_HOLD_DEFS=$(ECO_RESULTS)/6_final.def \
		OWN_LATENCY_LOG="$(ECO_DIR)/tb/test=workload.log" CLOCK_DEF=$(ECO_RESULTS)/6_final.def \
		CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef POWER_BENCH_DIR=$(ECO_SRC)/tb XPROP_RTL_DIR=$(ECO_SRC)/rtl

# Idle power of the ECO layout with the long idle window at SS, and both windows at FF
eco-power-idle-windows: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory power-idle power-idle-windows OWN_DIR=$(ECO_OWN_DIR)_windows \
		OWN_PLACED_DEF=$(ECO_RESULTS)/6_final.def OWN_PLACED_NETLIST=$(ECO_RESULTS)/6_final.v \
		POWER_BENCH_DIR=$(ECO_SRC)/tb

# Sign-off of release 1.1, its bench runs and the own checks on its layout
signoff-1.1: eco-views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/itc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/itc-eco.log; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/itc-eco.log) || status=1; \
	$(MAKE) --no-print-directory check-view-sdc VIEWS_FROM=$(ECO_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.1 || status=1; \
	$(MAKE) --no-print-directory eco-verify || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-run || status=1; \
	$(MAKE) --no-print-directory eco-sim || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Simulate the ECO netlist against the patched synthesis from the same start states
eco-verify: $(ECO_RESULTS)/6_final.gds
	python3 eco/patch_cones.py $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_NETLIST) $(ECO_DIR)/verify --libs $(ECO_LIBS) \
		--patterns 8192 --seed 2 --quiet $(foreach item,$(ECO_QUIET),'$(item)') --verify > $(ECO_DIR)/verify.log 2>&1 \
		|| { tail -3 $(ECO_DIR)/verify.log; exit 1; }
	@grep "^patch-cones:" $(ECO_DIR)/verify.log | tail -2
