# Testbench

TB_TOP = itc_tb
TB_DIR = build/tb
TB_PERIOD_NS = 1.176
TB_SEED = 1
TB_RTL_FILES = $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.v)))
TB_FILES = tb/itc_ref.sv tb/itc_axi_mem.sv $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) $(TB_RTL_FILES) \
	tb/itc_tb.sv
TB_INCLUDES = tb tests/cases
TB_DEPENDS = $(TB_FILES) tb/itc_tests.svh $(wildcard tests/cases/*.svh)

# One word per run, with commas between plusargs
TB_RUNS = test=workload test=misses test=commands test=ecc test=faults test=locks test=backpressure \
	test=resets test=pipeline test=random,seed=1 test=random,seed=2

# Judge $$log by its last line from the bench, after the simulator's own closing lines starting with "- "
TB_JUDGE = last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
		grep '^FIGURE' $$log | sed 's/^/  /'; echo "  pass in $$(( $$(date +%s) - start )) s"; \
	else \
		grep -m 5 '^BENCH FAIL' $$log | sed 's/^/  /'; echo "  FAIL, see $$log"; echo $$run >> $$failed; \
	fi

.PHONY: sim sim-four-state

$(TB_DIR)/files.f: $(TB_DEPENDS)
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(addprefix +incdir+,$(TB_INCLUDES)) $(TB_FILES) > $@

$(TB_DIR)/obj/V$(TB_TOP): $(TB_DIR)/files.f
	@echo "bench: building with Verilator"
	@verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $(TB_TOP) -Mdir $(TB_DIR)/obj -f $(TB_DIR)/files.f > $(TB_DIR)/build.log 2>&1 \
		|| { grep -m 20 -A 3 '%Error' $(TB_DIR)/build.log; exit 1; }

sim: $(TB_DIR)/obj/V$(TB_TOP)
	@failed=$(TB_DIR)/failed; rm -f $$failed; \
	for run in $(TB_RUNS); do \
		echo "bench: $$run"; \
		log=$(TB_DIR)/$$run.log; \
		start=$$(date +%s); \
		$(TB_DIR)/obj/V$(TB_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		$(TB_JUDGE); \
	done; \
	if [ -f $$failed ]; then echo "bench: failed runs: $$(tr '\n' ' ' < $$failed)"; exit 1; fi; \
	echo "bench: every run passed"

# The four-state simulator's command line comes from the tools include
sim-four-state: $(TB_DIR)/files.f
	$(if $(value sim_four_state),,$(error sim-four-state needs sim_four_state and SIM_FOUR_STATE_DIR from the tools include))
	@mkdir -p $(SIM_FOUR_STATE_DIR)
	@failed=$(SIM_FOUR_STATE_DIR)/failed; rm -f $$failed; \
	for run in $(TB_RUNS); do \
		echo "bench, four-state: $$run"; \
		log=$(SIM_FOUR_STATE_DIR)/$$run.log; \
		start=$$(date +%s); \
		args="$$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
		$(call sim_four_state,$(TB_DIR)/files.f,$(TB_TOP),$(TB_SEED),$$args) > $$log 2>&1; \
		$(TB_JUDGE); \
	done; \
	if [ -f $$failed ]; then echo "bench: failed four-state runs: $$(tr '\n' ' ' < $$failed)"; exit 1; fi; \
	echo "bench: every four-state run passed"
