# Tool invocations

LAYOUT_EXE = /usr/local/bin/laypnr

# Synthesize the RTL at the slow corner
define run_synthesis
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, MISS_DEPTH=$(MISS_DEPTH)"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	ITC_SDC=$(FUNC_SDC) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
		$(SYNTH_DIR) "$(MISS_DEPTH)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(SYNTH_DIR)/synth.log
endef

# Run stages of the layout flow, named by their flow targets
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# Repair the routed database. The script reads 5_3_fillcell.odb and writes 5_route.odb,
# 5_route.def and 5_eco.rpt, or 5_eco-failed.odb and 5_eco-failed.rpt.
ECO_SCRIPT ?= flow/eco.tcl

define run_eco
	@mkdir -p $(LOGS)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		ITC_SDC=$(abspath $(FUNC_SDC)) ITC_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
		$(LAYOUT_EXE) -exit -no_splash -threads 4 $(ECO_SCRIPT) > $(LOGS)/5_4_eco.log 2>&1 \
		|| { grep "^eco:" $(LOGS)/5_4_eco.log; tail -5 $(LOGS)/5_4_eco.log; exit 1; }
	@grep "^eco:\|^vt recovery:" $(LOGS)/5_4_eco.log
endef

# Write the reference model of the RTL for equivalence
define run_reference
	@mkdir -p $(EQ_DIR)/inputs
	gatesyn ref --top itc $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) $(if $(MISS_DEPTH),-G MISS_DEPTH=$(MISS_DEPTH)) \
		--remove-port scan_out -o $(EQ_DIR)/inputs/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
endef

# Prove the placed netlist equal to the RTL
define run_equivalence
	tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(SYNTH_DIR)/hints $(PLACED_NETLIST) $(EQ_REGISTERS)
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -5 eqcheck.log; exit $$status
endef

# Run the testbench in four states: $(call sim_four_state,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_FOUR_STATE_DIR = build/tb_four_state
sim_four_state = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4)

# Simulate a netlist from X with the kit's cell models: $(call sim_gate,FILE_LIST,TOP,PLUSARGS)
sim_gate = poppy sim --timescale 1ns/1ps -nospecify -f $(1) --top $(2) $(3)

# The same, dumping every signal to a VCD: $(call sim_gate_vcd,FILE_LIST,TOP,PLUSARGS,VCD)
sim_gate_vcd = $(call sim_gate,$(1),$(2),$(3)) -vcd $(4)

# Patch, repair and route the release 1.0 database for release 1.1
define run_functional_eco
	ECO_START_ODB=$(ECO_START) ECO_PATCH_TCL=$(ECO_PATCH) ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REPORTS_DIR=$(ECO_REPORTS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ITC_SDC=$(abspath $(FUNC_SDC)) ITC_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
		$(LAYOUT_EXE) -exit -no_splash -threads 8 eco/functional.tcl > $(ECO_LOGS)/eco_layout.log 2>&1 \
		|| { grep "^eco:" $(ECO_LOGS)/eco_layout.log | tail -20; exit 1; }
	@grep "^eco:" $(ECO_LOGS)/eco_layout.log | grep -v "^eco: spare"
endef

# Connect the release 1.2 spares on the release 1.1 layout
define run_metal_edit
	METAL_START_DEF=$(METAL_START_DEF) METAL_EDIT_DIR=$(METAL_EDIT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(LAYOUT_EXE) -exit -no_splash -threads 4 eco/metal/edit.tcl > $(METAL_EDIT)/edit.log 2>&1 \
		|| { grep "^edit:" $(METAL_EDIT)/edit.log | tail -20; exit 1; }
	@grep "^edit:" $(METAL_EDIT)/edit.log
endef

# Route the release 1.2 nets with every other net held, and check the spliced layout
define run_metal_route
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_EDITED_DEF=$(METAL_EDIT)/edited.def \
		METAL_CHANGED_LIST=$(METAL_EDIT)/changed_nets.txt METAL_SCRATCH_DEF=$(METAL_ROUTE)/scratch.def \
		METAL_REPORTS_DIR=$(METAL_ROUTE) METAL_ROUTER_CALLS=tools/metal_route.tcl \
		$(LAYOUT_EXE) -exit -no_splash -threads 4 eco/metal/route.tcl \
		> $(METAL_ROUTE)/route.log 2>&1 || { grep "^metal:" $(METAL_ROUTE)/route.log | tail -20; exit 1; }
	@grep "^metal:" $(METAL_ROUTE)/route.log
endef

define run_metal_route_check
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_ROUTED_DEF=$(METAL_ROUTE)/spliced.def METAL_REPORTS_DIR=$(METAL_ROUTE) \
		METAL_ROUTER_CALLS=tools/metal_route.tcl \
		$(LAYOUT_EXE) -exit -no_splash -threads 4 eco/metal/check_route.tcl > $(METAL_ROUTE)/check.log 2>&1 \
		|| { grep "^metal:" $(METAL_ROUTE)/check.log | tail -20; exit 1; }
	@grep "^metal:" $(METAL_ROUTE)/check.log
endef

# Write the release 1.2 database for the flow's final stages
define run_metal_database
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_ROUTED_DEF=$(METAL_ROUTE)/routed.def METAL_RESULTS_DIR=$(METAL_RESULTS) \
		$(LAYOUT_EXE) -exit -no_splash -threads 4 eco/metal/database.tcl > $(METAL_LOGS)/metal_database.log 2>&1 \
		|| { tail -20 $(METAL_LOGS)/metal_database.log; exit 1; }
endef
