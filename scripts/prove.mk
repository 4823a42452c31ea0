# Mutant proofs

PROVE_DIR ?= build/prove
PROVE_SECONDS ?= 1800
PROVE_MUTANTS ?= 103 106
PROVE_BLOCK_SECONDS ?= 2400
PROVE_BLOCK ?= walk_quiet

# Block invariants proved lemma by lemma, each by one step of induction over its listed supports, after a bounded
# check of every lemma from the initial state. None is run by default, because the writeback order proof of
# mutant 13 takes about an hour with two solvers. Give PROVE_INVARIANT=writeback_order to run it.
PROVE_INVARIANT ?=
PROVE_INVARIANT_SECONDS ?= 600
PROVE_INVARIANT_JOBS ?= 2

# Harness, proof depth and cover depth of each mutant
PROVE_103 = tests/mutants/bank_walk_order.sv 1 6
PROVE_106 = tests/mutants/cmd_bank_reset.sv 4 12
PROVE_PATCH_103 ?= tests/mutants/103.patch
PROVE_PATCH_106 ?= tests/mutants/106.patch

# Mutants of later releases, each proved on the sources of every release that holds its line. They are not part of
# prove-mutants, which reads the release 1.0 RTL.
PROVE_RELEASES ?= 1.2 2.0
PROVE_RTL_1.2 = $(METAL_SRC)/rtl
PROVE_RTL_2.0 = $(G1000_SRC)/rtl
PROVE_OVERFLOW_RESET = tests/mutants/drop_overflow_reset.sv 1 6
PROVE_PATCH_OVERFLOW_RESET ?= tests/mutants/overflow_reset.patch

.PHONY: prove-mutants prove-overflow-reset

# Prove the block properties that the mutant proofs assume, then every listed mutant equal to the RTL at the ports
# of its module, going on past a failure
prove-mutants:
	@status=0; \
	$(foreach property,$(PROVE_BLOCK),scripts/prove_block.sh $(property) tests/mutants/$(property).sv \
		tests/mutants/clock_gate_latch.v $(PROVE_BLOCK_SECONDS) $(PROVE_DIR)/$(property) || status=1;) \
	$(foreach property,$(PROVE_INVARIANT),scripts/prove_invariant.sh $(property) tests/mutants/$(property).sv \
		tests/mutants/$(property).lemmas tests/mutants/clock_gate_latch.v tests/mutants/clock_step.v \
		tests/mutants/step_hold.v $(PROVE_INVARIANT_SECONDS) $(PROVE_INVARIANT_JOBS) $(PROVE_DIR)/$(property) \
		|| status=1;) \
	$(foreach mutant,$(PROVE_MUTANTS),scripts/prove_mutant.sh $(mutant) $(PROVE_PATCH_$(mutant)) $(PROVE_$(mutant)) \
		$(PROVE_SECONDS) $(PROVE_DIR)/$(mutant) || status=1;) \
	if [ $$status -ne 0 ]; then echo "prove-mutants: not every proof passed"; exit 1; fi; \
	echo "prove-mutants: $(words $(PROVE_BLOCK) $(PROVE_INVARIANT)) block properties and" \
		"$(words $(PROVE_MUTANTS)) mutants proved"

# Prove the DROP_CAUSE overflow flop without its reset equal to the RTL at the ports of itc_regs
prove-overflow-reset: metal-src g1000-src
	@status=0; \
	$(foreach release,$(PROVE_RELEASES),PROVE_RTL_DIR=$(PROVE_RTL_$(release)) scripts/prove_mutant.sh \
		overflow_reset_$(release) $(PROVE_PATCH_OVERFLOW_RESET) $(PROVE_OVERFLOW_RESET) $(PROVE_SECONDS) \
		$(PROVE_DIR)/overflow_reset_$(release) || status=1;) \
	if [ $$status -ne 0 ]; then echo "prove-overflow-reset: not every release passed"; exit 1; fi; \
	echo "prove-overflow-reset: proved on releases $(PROVE_RELEASES)"

# Writeback order invariant on the release 2.0 sources, whose slot and write handshake differ from release 1.0. The
# release 1.0 harness and lemmas name no signal that the release 2.0 patch removed, so both releases share them. It
# answers mutant 25 of release 2.0 and, like the release 1.0 proof, runs only on request.
.PHONY: prove-writeback-order-2.0

prove-writeback-order-2.0: g1000-src
	@PROVE_RTL_DIR=$(PROVE_RTL_2.0) scripts/prove_invariant.sh writeback_order_2.0 tests/mutants/writeback_order.sv \
		tests/mutants/writeback_order.lemmas tests/mutants/clock_gate_latch.v tests/mutants/clock_step.v \
		tests/mutants/step_hold.v $(PROVE_INVARIANT_SECONDS) $(PROVE_INVARIANT_JOBS) \
		$(PROVE_DIR)/writeback_order_2.0

# The block property and mutant proofs of prove-mutants on the release 2.0 sources, which keep itc_bank.v and
# itc_cmd.v of release 1.0. They answer the release 2.0 survivors 107 and 110.
.PHONY: prove-mutants-2.0

prove-mutants-2.0: g1000-src
	@PROVE_RTL_DIR=$(PROVE_RTL_2.0) $(MAKE) --no-print-directory prove-mutants PROVE_DIR=$(PROVE_DIR)/mutants_2.0
