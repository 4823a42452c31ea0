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

# Writeback order invariant and walk order proof on the release 3.0 sources, which have 128 sets per bank, a 27-bit
# tag with its low bit in data bit 52, and the 128x64 way memories. The 3.0 harnesses are copies of the release 1.0
# ones with these widths and macros. The writeback order copy keeps the lemma vector of writeback_order.sv, so both
# share one lemma table. The command processor of release 3.0 differs from release 1.0's only in the set width, so
# the 1.0 patch and harness of mutant 106 apply to it unchanged, five lines lower. They answer survivors 24, 107 and
# 110 of release 3.0.
PROVE_RTL_3.0 = $(D2K_SRC)/rtl
PROVE_MACROS_3.0 = $(D2K_MACRO_MODELS)
PROVE_BLOCK_3.0 ?= walk_quiet_2k
PROVE_WALK_3.0 = tests/mutants/bank_walk_order_2k.sv 1 6
PROVE_PATCH_WALK_3.0 ?= tests/mutants/107_2k.patch

.PHONY: prove-writeback-order-3.0 prove-mutants-3.0

prove-writeback-order-3.0: d2k-src
	@PROVE_RTL_DIR=$(PROVE_RTL_3.0) scripts/prove_invariant.sh writeback_order_3.0 \
		tests/mutants/writeback_order_2k.sv tests/mutants/writeback_order.lemmas tests/mutants/clock_gate_latch.v \
		tests/mutants/clock_step.v tests/mutants/step_hold.v $(PROVE_INVARIANT_SECONDS) $(PROVE_INVARIANT_JOBS) \
		$(PROVE_DIR)/writeback_order_3.0

prove-mutants-3.0: d2k-src
	@PROVE_RTL_DIR=$(PROVE_RTL_3.0) ITC_MACRO_MODELS="$(PROVE_MACROS_3.0)" $(MAKE) --no-print-directory prove-mutants \
		PROVE_DIR=$(PROVE_DIR)/mutants_3.0 PROVE_BLOCK="$(PROVE_BLOCK_3.0)" PROVE_INVARIANT= PROVE_MUTANTS="107 106" \
		PROVE_107="$(PROVE_WALK_3.0)" PROVE_PATCH_107=$(PROVE_PATCH_WALK_3.0)
