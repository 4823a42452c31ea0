# Own sign-off checks

OWN_DIR = build/own_checks
OWN_CASES_DIR = $(OWN_DIR)/cases
OWN_OPENROAD = openroad -exit -no_splash -threads 4
OWN_TB_PERIOD_NS = $(if $(TB_PERIOD_NS),$(TB_PERIOD_NS),1.176)

OWN_PLACED_DEF ?= $(RESULTS)/3_3_place_gp.def
OWN_PLACED_NETLIST ?= $(RESULTS)/3_3_place_gp.v
OWN_CTS_DEF ?= $(RESULTS)/4_cts.def
OWN_ROUTE_DEF ?= $(RESULTS)/5_route.def
OWN_HOLD_DEFS ?= $(OWN_CTS_DEF) $(OWN_ROUTE_DEF)
OWN_LATENCY_LOG ?= build/tb/test=workload.log
# A chain length that the layout does not have
OWN_SCAN_WRONG_LENGTH ?= tests/cases/scan_wrong_length.f
CLOCK_DEF ?= $(RESULTS)/6_final.def
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_REPORT_DIR ?= $(OWN_DIR)/clock
CLOCK_CORNERS = ss ff

POWER_DIR = $(OWN_DIR)/power

# Bench and RTL of a patched release, for the gate simulations and the four-state run
export POWER_BENCH_DIR XPROP_RTL_DIR
SCAN_DIR = $(OWN_DIR)/scan
XPROP_DIR = $(OWN_DIR)/xprop

.PHONY: own-checks check-slvt check-hold-buffers clock-report power-idle power-idle-windows worst-paths check-latency xprop-reset scan-shift \
	check-cases-own

# Copy a layout file of the flow into $(2), failing when it is missing
define take_copy
	@test -r $(1) || { echo "$(3): $(1) is missing: FAIL"; exit 1; }
	@mkdir -p $(dir $(2))
	@cp $(1) $(2)
endef

# Run every check, going on past a failure
own-checks:
	@failed=""; \
	for target in check-slvt check-hold-buffers clock-report power-idle check-latency xprop-reset scan-shift \
			check-cases-own; do \
		echo "own-checks: $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# SLVT share of the placed netlist
check-slvt:
	$(call take_copy,$(OWN_PLACED_DEF),$(OWN_DIR)/slvt/placed.def,check_slvt)
	@tclsh scripts/check_slvt.tcl $(OWN_DIR)/slvt/placed.def

# Hold buffer area after the clock tree and after routing
check-hold-buffers:
	@status=0; \
	for def in $(OWN_HOLD_DEFS); do \
		copy=$(OWN_DIR)/hold/$$(basename $$def); \
		if [ ! -r $$def ]; then echo "check_hold_buffers: hold: $$def is missing: FAIL"; status=1; continue; fi; \
		mkdir -p $(OWN_DIR)/hold; cp $$def $$copy; \
		CHECK_DEF=$$copy $(OWN_OPENROAD) scripts/check_hold_buffers.tcl > $$copy.log 2>&1 || status=1; \
		grep "^check_hold_buffers:" $$copy.log || echo "check_hold_buffers: hold: no result, see $$copy.log: FAIL"; \
	done; \
	exit $$status

# Clock insertion and skew of the routed tree, in one session for each corner
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_REPORT_DIR)/clock_report_$$corner.log; \
		echo "clock_report: $$corner: $(CLOCK_DEF) with $(CLOCK_SPEF)"; \
		CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_CORNER=$$corner \
			CLOCK_REPORT=$(CLOCK_REPORT_DIR)/clock_report_$$corner.txt $(OWN_OPENROAD) scripts/clock_report.tcl \
			> $$log 2>&1 || status=1; \
		grep "^clock_report:" $$log | grep -v ": \(loads\|parasitics\|arrivals\|macros\): .*: ok$$"; \
		grep -q "^clock_report: \(all passed\|[0-9]* failed\)$$" $$log \
			|| { echo "clock_report: $$corner: no result, see $$log: FAIL"; status=1; }; \
	done; \
	exit $$status

# Idle against full-load power of the placed netlist
power-idle:
	$(call take_copy,$(OWN_PLACED_NETLIST),$(POWER_DIR)/placed.v,power_idle)
	$(call take_copy,$(OWN_PLACED_DEF),$(POWER_DIR)/placed.def,power_idle)
	@POWER_SIM='$(call sim_gate_vcd,$(POWER_DIR)/files.f,itc_tb,+test=workload +period_ns=$(OWN_TB_PERIOD_NS),$(POWER_DIR)/workload.vcd)' \
		scripts/power_idle.sh simulate $(POWER_DIR)/placed.v $(POWER_DIR)
	@OPENROAD_COMMAND='$(OWN_OPENROAD)' scripts/power_idle.sh measure $(POWER_DIR)/placed.def $(POWER_DIR) \
		$(POWER_DIR)/workload.log

# Hit latency of the workload run
check-latency:
	@scripts/check_latency.sh '$(OWN_LATENCY_LOG)'

# Control outputs known after reset, in four states
xprop-reset:
	@XPROP_SIM='$(call sim_four_state,$(XPROP_DIR)/files.f,itc_reset_idle_tb,1,)' \
		scripts/xprop_reset.sh $(XPROP_DIR)

# Shift through every chain of the placed netlist
scan-shift:
	$(call take_copy,$(OWN_PLACED_NETLIST),$(SCAN_DIR)/placed.v,scan_shift)
	$(call take_copy,$(OWN_PLACED_DEF),$(SCAN_DIR)/placed.def,scan_shift)
	@SCAN_SIM='$(call sim_gate,$(SCAN_DIR)/files.f,itc_scan_shift_tb,)' OPENROAD_COMMAND='$(OWN_OPENROAD)' \
		scripts/scan_shift.sh $(SCAN_DIR)/placed.v $(SCAN_DIR)/placed.def $(SCAN_DIR)

# Fail each check on its bad input in tests/cases, on the item named
define expect_miss
	@echo "check-cases-own: $(2) on $(notdir $(3))"
	@mkdir -p $(OWN_CASES_DIR)
	@if $(4) > $(OWN_CASES_DIR)/$(notdir $(3)).log 2>&1; then \
		echo "  passed a bad input, see $(OWN_CASES_DIR)/$(notdir $(3)).log"; exit 1; fi
	@grep "^$(1): $(2): .*FAIL$$" $(OWN_CASES_DIR)/$(notdir $(3)).log | head -n 2 | cut -c 1-200 | sed 's/^/  /' | grep . \
		|| { echo "  failed for another reason, see $(OWN_CASES_DIR)/$(notdir $(3)).log"; exit 1; }
endef

check-cases-own:
	$(call expect_miss,check_slvt,slvt,tests/cases/slvt_heavy.v,tclsh scripts/check_slvt.tcl tests/cases/slvt_heavy.v)
	$(call expect_miss,check_hold_buffers,hold,tests/cases/hold_heavy.def,\
		CHECK_DEF=tests/cases/hold_heavy.def $(OWN_OPENROAD) scripts/check_hold_buffers.tcl)
	$(call expect_miss,check_hold_buffers,hold,tests/cases/hold_delay_heavy.def,\
		CHECK_DEF=tests/cases/hold_delay_heavy.def $(OWN_OPENROAD) scripts/check_hold_buffers.tcl)
	$(call expect_miss,clock_report,skew,tests/cases/clock_skewed.def,CHECK_DEF=tests/cases/clock_skewed.def \
		CHECK_SDC=tests/cases/clock_skewed.sdc CLOCK_REPORT=$(OWN_CASES_DIR)/clock_skewed.txt \
		$(OWN_OPENROAD) scripts/clock_report.tcl)
	$(call expect_miss,check_latency,latency,tests/cases/latency_missing.txt,\
		scripts/check_latency.sh tests/cases/latency_missing.txt)
	$(call expect_miss,check_latency,latency,tests/cases/latency_slow.txt,\
		scripts/check_latency.sh tests/cases/latency_slow.txt)
	$(call expect_miss,xprop_reset,xprop,tests/cases/xprop_no_reset.f,\
		XPROP_SIM='$(call sim_four_state,$(OWN_CASES_DIR)/xprop/files.f,itc_reset_idle_tb,1,-f tests/cases/xprop_no_reset.f)' \
		scripts/xprop_reset.sh $(OWN_CASES_DIR)/xprop)
	$(call take_copy,$(OWN_PLACED_NETLIST),$(OWN_CASES_DIR)/scan/placed.v,scan_shift)
	$(call take_copy,$(OWN_PLACED_DEF),$(OWN_CASES_DIR)/scan/placed.def,scan_shift)
	$(call expect_miss,scan_shift,shift,$(OWN_SCAN_WRONG_LENGTH),\
		SCAN_SIM='$(call sim_gate,$(OWN_CASES_DIR)/scan/files.f,itc_scan_shift_tb,)' OPENROAD_COMMAND='$(OWN_OPENROAD)' \
		scripts/scan_shift.sh $(OWN_CASES_DIR)/scan/placed.v $(OWN_CASES_DIR)/scan/placed.def $(OWN_CASES_DIR)/scan \
		$(OWN_SCAN_WRONG_LENGTH))
	$(call expect_miss,scan_shift,chains,tests/cases/scan_mux_select_wrong.tcl,\
		SCAN_LAYOUT_EDIT=tests/cases/scan_mux_select_wrong.tcl \
		SCAN_SIM='$(call sim_gate,$(OWN_CASES_DIR)/scan_mux/files.f,itc_scan_shift_tb,)' OPENROAD_COMMAND='$(OWN_OPENROAD)' \
		scripts/scan_shift.sh $(OWN_CASES_DIR)/scan/placed.v $(OWN_CASES_DIR)/scan/placed.def $(OWN_CASES_DIR)/scan_mux)
	@grep -q "no scan mux at scan_mux_gate/" $(OWN_CASES_DIR)/scan_mux_select_wrong.tcl.log \
		|| { echo "  the planted gate mux was not the cause, see $(OWN_CASES_DIR)/scan_mux_select_wrong.tcl.log"; exit 1; }
	@mkdir -p $(OWN_CASES_DIR)/power
	@ln -sf $(abspath $(POWER_DIR))/workload.vcd $(OWN_CASES_DIR)/power/workload.vcd
	$(call expect_miss,power_idle,idle,tests/cases/power_busy_idle.txt,\
		OPENROAD_COMMAND='$(OWN_OPENROAD)' scripts/power_idle.sh measure $(POWER_DIR)/placed.def $(OWN_CASES_DIR)/power \
		tests/cases/power_busy_idle.txt)
	@echo "check-cases-own: every bad input failed on its item"

# Idle power on a longer idle window at SS, where the limit is judged, and both windows at FF
POWER_LONG_DIR = $(OWN_DIR)/power_long
POWER_FF_DIR = $(OWN_DIR)/power_ff
POWER_LONG_FF_DIR = $(OWN_DIR)/power_long_ff
POWER_LONG_CYCLES = 10000

power-idle-windows:
	$(call take_copy,$(POWER_DIR)/placed.v,$(POWER_LONG_DIR)/placed.v,power_idle)
	@POWER_SIM='$(call sim_gate_vcd,$(POWER_LONG_DIR)/files.f,itc_tb,+test=workload +idle_cycles=$(POWER_LONG_CYCLES) +period_ns=$(OWN_TB_PERIOD_NS),$(POWER_LONG_DIR)/workload.vcd)' \
		scripts/power_idle.sh simulate $(POWER_LONG_DIR)/placed.v $(POWER_LONG_DIR)
	@echo "power-idle-windows: SS, idle window of $(POWER_LONG_CYCLES) cycles"
	@OPENROAD_COMMAND='$(OWN_OPENROAD)' scripts/power_idle.sh measure $(POWER_DIR)/placed.def $(POWER_LONG_DIR) \
		$(POWER_LONG_DIR)/workload.log
	@mkdir -p $(POWER_FF_DIR) $(POWER_LONG_FF_DIR)
	@ln -sf $(abspath $(POWER_DIR))/workload.vcd $(POWER_FF_DIR)/workload.vcd
	@ln -sf $(abspath $(POWER_LONG_DIR))/workload.vcd $(POWER_LONG_FF_DIR)/workload.vcd
	@echo "power-idle-windows: FF, idle window of 2000 cycles"
	@POWER_CORNER=ff OPENROAD_COMMAND='$(OWN_OPENROAD)' scripts/power_idle.sh measure $(POWER_DIR)/placed.def \
		$(POWER_FF_DIR) $(POWER_DIR)/workload.log
	@echo "power-idle-windows: FF, idle window of $(POWER_LONG_CYCLES) cycles"
	@POWER_CORNER=ff OPENROAD_COMMAND='$(OWN_OPENROAD)' scripts/power_idle.sh measure $(POWER_DIR)/placed.def \
		$(POWER_LONG_FF_DIR) $(POWER_LONG_DIR)/workload.log

# Ten worst setup paths at SS and hold paths at FF in both modes, from the sign-off's parasitics
PATHS_DIR = $(OWN_DIR)/paths
PATHS_PARASITICS ?= build/signoff/itc/parasitics

worst-paths:
	@mkdir -p $(PATHS_DIR)
	@for job in "setup ss func SS" "hold ff func FF" "hold ff shift FF"; do \
		set -- $$job; \
		log=$(PATHS_DIR)/$$1_$$2_$$3.log; \
		test -r $(PATHS_PARASITICS)/$$4.spef || { echo "worst_paths: $(PATHS_PARASITICS)/$$4.spef is missing: FAIL"; exit 1; }; \
		PATHS_DEF=$(RESULTS)/6_final.def PATHS_SPEF=$(PATHS_PARASITICS)/$$4.spef PATHS_SDC=constraints/itc_$$3.sdc \
			PATHS_CORNER=$$2 PATHS_CHECK=$$1 $(OWN_OPENROAD) scripts/worst_paths.tcl > $$log 2>&1 \
			|| { tail -5 $$log; exit 1; }; \
		grep -v '^\[\|^$$' $$log; \
	done
