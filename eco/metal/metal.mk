# Release 1.2: metal-only ECO on the release 1.1 database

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

# Release 1.0 and 1.1 must rebuild byte for byte before the change starts on them
METAL_START_DEF = $(ECO_RESULTS)/6_final.def
METAL_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/metal
METAL_REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/metal
METAL_LOGS = $(LAYOUT_DIR)/logs/asap7/itc/metal

.PHONY: metal-start metal-edit metal-route metal-final metal-views metal-equivalence metal-equivalence-run \
	metal-own-checks metal-power-idle-windows metal-timing metal-check-cases signoff-1.2

metal-start: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	@cd $(LAYOUT_DIR)/results/asap7/itc && sha256sum --check --strict $(CURDIR)/eco/metal/start.sha256 \
		|| { echo "metal-start: releases 1.0 and 1.1 did not rebuild as released"; exit 1; }

# Connections: spares off their tie nets and into the three fixes
METAL_EDIT = $(METAL_DIR)/edit

metal-edit: $(METAL_EDIT)/edited.def

$(STAMPS)/metal_edit.hash: FORCE
	$(call stamp,eco/metal/start.sha256 eco/metal/edit.tcl eco/metal/read_layout.tcl)

$(METAL_EDIT)/edited.def: $(STAMPS)/metal_edit.hash
	$(MAKE) --no-print-directory metal-start
	@mkdir -p $(METAL_EDIT)
	$(run_metal_edit)

# Equivalence of the release 1.2 netlist and its RTL
METAL_EQ_DIR = $(realpath build)/metal_equivalence

metal-equivalence: $(METAL_RESULTS)/6_final.gds $(METAL_SYNTH_NETLIST)
	$(MAKE) --no-print-directory metal-equivalence-run

metal-equivalence-run: EQ_DIR = $(METAL_EQ_DIR)
metal-equivalence-run: RTL_FILES = $(METAL_RTL_FILES)
metal-equivalence-run: SYNTH_DIR = $(METAL_DIR)/synth
metal-equivalence-run: PLACED_NETLIST = $(METAL_RESULTS)/6_final.v
metal-equivalence-run: EQ_REGISTERS = $(METAL_EDIT)/registers.txt
metal-equivalence-run:
	@echo "metal-equivalence: release 1.2 netlist against its RTL"
	@rm -rf $(EQ_DIR)
	$(run_reference)
	$(run_equivalence)

# Routing of the changed nets alone, every other wire held, and the checks of the result
METAL_ROUTE = $(METAL_DIR)/route
METAL_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

metal-route: $(METAL_ROUTE)/routed.def

$(STAMPS)/metal_route.hash: $(METAL_EDIT)/edited.def FORCE
	$(call stamp,$(STAMPS)/metal_edit.hash eco/metal/route.tcl eco/metal/splice.py eco/metal/check_route.tcl \
		eco/metal/check_wires.py tools/metal_route.tcl)

$(METAL_ROUTE)/routed.def: $(STAMPS)/metal_route.hash
	@rm -rf $(METAL_ROUTE)
	@mkdir -p $(METAL_ROUTE)
	$(run_metal_route)
	python3 eco/metal/splice.py --edited $(METAL_EDIT)/edited.def --list $(METAL_EDIT)/changed_nets.txt \
		--scratch $(METAL_ROUTE)/scratch.def --out $(METAL_ROUTE)/spliced.def > $(METAL_ROUTE)/splice.log 2>&1 \
		|| { cat $(METAL_ROUTE)/splice.log; exit 1; }
	$(run_metal_route_check)
	python3 eco/metal/check_wires.py --tech-lef $(METAL_TECH_LEF) --start $(METAL_START_DEF) \
		--edited $(METAL_EDIT)/edited.def --routed $(METAL_ROUTE)/spliced.def --list $(METAL_EDIT)/changed_nets.txt \
		--report $(METAL_ROUTE)/wires.rpt > $(METAL_ROUTE)/wires.log 2>&1 || { cat $(METAL_ROUTE)/wires.log; exit 1; }
	@tail -5 $(METAL_ROUTE)/wires.log
	mv $(METAL_ROUTE)/spliced.def $@

# The wire check must refuse a planted layout that changes a held net and an upper layer
metal-check-cases:
	@mkdir -p $(METAL_DIR)
	@if python3 eco/metal/check_wires.py --tech-lef $(METAL_TECH_LEF) --start tests/cases/metal_wires_edited.def \
		--edited tests/cases/metal_wires_edited.def --routed tests/cases/metal_wires_routed_bad.def \
		--list tests/cases/metal_wires.list > $(METAL_DIR)/check_wires_case.log 2>&1; then \
		echo "metal-check-cases: the wire check passed tests/cases/metal_wires_routed_bad.def: FAIL"; \
		exit 1; \
	fi
	@grep "FAIL" $(METAL_DIR)/check_wires_case.log | sed 's/^/metal-check-cases: refused as planted: /'

# Final reports, DEF, netlist and GDS of release 1.2
metal-final: $(METAL_RESULTS)/6_final.gds

$(STAMPS)/metal_final.hash: $(METAL_ROUTE)/routed.def FORCE
	$(call stamp,$(STAMPS)/metal_route.hash eco/metal/database.tcl $(FINAL_INPUTS))

$(METAL_RESULTS)/6_final.gds: $(STAMPS)/metal_final.hash
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	cp $(ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(run_metal_database)
	@echo "metal-final: reports, DEF, netlist and GDS"
	$(LAYOUT_FLOW) FLOW_VARIANT=metal do-finish do-gds

# Hand-off views of release 1.2
metal-views: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(METAL_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.2

# Own checks on the release 1.2 layout
METAL_OWN_DIR = build/own_checks_metal

metal-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(METAL_OWN_DIR) OWN_PLACED_DEF=$(METAL_RESULTS)/6_final.def \
		OWN_PLACED_NETLIST=$(METAL_RESULTS)/6_final.v OWN_HOLD_DEFS=$(METAL_RESULTS)/6_final.def \
		OWN_LATENCY_LOG="$(METAL_DIR)/tb/test=workload.log" CLOCK_DEF=$(METAL_RESULTS)/6_final.def \
		CLOCK_SPEF=$(METAL_RESULTS)/6_final.spef POWER_BENCH_DIR=$(METAL_SRC)/tb XPROP_RTL_DIR=$(METAL_SRC)/rtl

# Idle power of the release 1.2 layout with the long idle window at SS, and both windows at FF
metal-power-idle-windows: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory power-idle power-idle-windows OWN_DIR=$(METAL_OWN_DIR)_windows \
		OWN_PLACED_DEF=$(METAL_RESULTS)/6_final.def OWN_PLACED_NETLIST=$(METAL_RESULTS)/6_final.v \
		POWER_BENCH_DIR=$(METAL_SRC)/tb

# Slack at the endpoints of the change, from the sign-off runs of releases 1.1 and 1.2
metal-timing:
	python3 eco/metal/slack_table.py build/signoff/itc-eco build/signoff/itc-metal

# Sign-off of release 1.2, its bench runs and planted faults, and the own checks on its layout. The sign-off also
# reads the 1.2 sources and their synthesis, which the metal stage does not need.
signoff-1.2: metal-views $(METAL_SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/itc_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/itc-metal.log; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/itc-metal.log) || status=1; \
	$(MAKE) --no-print-directory check-view-sdc VIEWS_FROM=$(METAL_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.2 || status=1; \
	$(MAKE) --no-print-directory metal-equivalence || status=1; \
	$(MAKE) --no-print-directory metal-sim || status=1; \
	$(MAKE) --no-print-directory metal-bench-cases || status=1; \
	$(MAKE) --no-print-directory metal-check-cases || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	$(MAKE) --no-print-directory metal-power-idle-windows || status=1; \
	$(MAKE) --no-print-directory metal-timing || status=1; \
	exit $$status
