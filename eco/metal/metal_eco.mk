# Release 1.2 as a metal-only ECO on the release 1.1 database

# Release 1.2 is now laid out anew (r12/r12.mk), and the build no longer includes this file. It keeps the
# metal-only layout of the earlier release 1.2, which reads after the Makefile:
#   make -f Makefile -f eco/metal/metal_eco.mk metal-final
# Its views go to build/views/1.2-metal, apart from those of the current layout.

# Pass both files on to the stages that make calls again
METAL_ECO_MAKE = $(MAKE) --no-print-directory -f Makefile -f eco/metal/metal_eco.mk

# Release 1.0 and 1.1 must rebuild byte for byte before the change starts on them
METAL_START_DEF = $(ECO_RESULTS)/6_final.def
METAL_RESULTS = $(LAYOUT_DIR)/results/asap7/itc/metal
METAL_REPORTS = $(LAYOUT_DIR)/reports/asap7/itc/metal
METAL_LOGS = $(LAYOUT_DIR)/logs/asap7/itc/metal

.PHONY: metal-start metal-edit metal-route metal-final metal-views metal-equivalence metal-equivalence-run \
	metal-own-checks metal-power-idle-windows metal-timing metal-check-cases metal-pictures

metal-start: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	@cd $(LAYOUT_DIR)/results/asap7/itc && sha256sum --check --strict $(CURDIR)/eco/metal/start.sha256 \
		|| { echo "metal-start: releases 1.0 and 1.1 did not rebuild as released"; exit 1; }

# Connections: spares off their tie nets and into the three fixes
METAL_EDIT = $(METAL_DIR)/edit

metal-edit: $(METAL_EDIT)/edited.def

$(STAMPS)/metal_edit.hash: FORCE
	$(call stamp,eco/metal/start.sha256 eco/metal/edit.tcl eco/metal/read_layout.tcl)

$(METAL_EDIT)/edited.def: $(STAMPS)/metal_edit.hash
	$(METAL_ECO_MAKE) metal-start
	@mkdir -p $(METAL_EDIT)
	$(run_metal_edit)

# Equivalence of the release 1.2 netlist and its RTL
METAL_EQ_DIR = $(realpath build)/metal_equivalence

metal-equivalence: $(METAL_RESULTS)/6_final.gds $(METAL_SYNTH_NETLIST)
	$(METAL_ECO_MAKE) metal-equivalence-run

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
	$(MAKE) --no-print-directory views-run VIEWS_FROM=$(METAL_RESULTS) VIEWS_DIR=$(VIEWS_BUILD)/1.2-metal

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

# Picture of the metal-only layout, with the rewired spares and the changed nets
metal-pictures: doc/metal_layout.png

$(PICTURE_DIR)/metal_final.txt: $(METAL_RESULTS)/6_final.odb $(METAL_EDIT)/changed_nets.txt scripts/layout_dump.tcl
	$(call picture_dump,scripts/layout_dump.tcl,$(METAL_EDIT)/changed_nets.txt)

doc/metal_layout.png: $(PICTURE_DIR)/metal_final.txt $(METAL_EDIT)/spares.txt $(METAL_EDIT)/changed_nets.txt \
		$(METAL_ROUTE)/wires.log scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py metal $< $@ "metal/6_final.odb, $(PICTURE_RUN)" \
		$(METAL_EDIT)/spares.txt $(METAL_EDIT)/changed_nets.txt $(METAL_ROUTE)/wires.log
