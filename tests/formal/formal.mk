# ===========================================================================
# formal.mk: proofs of surviving mutants against the RTL
# ===========================================================================

SBY          ?= sby
ABC          ?= yosys-abc
FORMAL_DIR   := tests/formal
FORMAL_BUILD := $(BUILD)/formal
FORMAL_CASES := tests/cases/mutants
FORMAL_SRC   := $(wildcard $(FORMAL_DIR)/slice_pair.*) $(FORMAL_DIR)/macro_stubs.sv $(wildcard rtl/*.sv) tb/models/icg.sv

# Survivors of the slice's sign-off draw, which must be proved equal to the
# RTL, and two mutants beside them that change the ports, which the same
# check must reject with a counterexample.
FORMAL_EQUAL     := slice_entry_clock slice_bypass_bit
FORMAL_DIFFERENT := slice_entry_clock_stuck slice_bypass_head

.PHONY: mutant-proofs

# ---------------------------------------------------------------------------
# Stages on the original slice
# ---------------------------------------------------------------------------

# reach covers a full write queue in every bank and an operand quarter under
# legal traffic alone, and lemma proves the lemma for every reachable state.
FORMAL_STAGES := reach lemma

$(foreach stage,$(FORMAL_STAGES),$(FORMAL_BUILD)/$(stage)/verdict): $(FORMAL_BUILD)/%/verdict: $(FORMAL_SRC) $(FORMAL_DIR)/formal.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(FORMAL_DIR) && FORMAL_ROOT=$(CURDIR) FORMAL_MUTANT=none FORMAL_MUTANT_RTL=$(CURDIR)/rtl \
	  $(SBY) -f -d $(abspath $(@D))/sby slice_pair.sby $* > $(abspath $(@D))/sby.log 2>&1; \
	  if grep -q "DONE (PASS" $(abspath $(@D))/sby.log; then echo pass; else echo fail; fi > $(abspath $@)

# ---------------------------------------------------------------------------
# One mutant against the RTL
# ---------------------------------------------------------------------------

# The pair model comes from the solver front end, which also checks its
# first cycle. Signal correspondence under the constraints (legal traffic
# and the lemma) then merges the two copies, and what is left of the miter
# goes to a combinational check, or to a bounded search for a difference and
# then an unbounded proof. The verdict is "equal" only on a proof,
# "different" only on a counterexample, and "undecided" or "error" otherwise.
$(FORMAL_BUILD)/%/verdict: $(FORMAL_CASES)/%.patch $(FORMAL_SRC) $(FORMAL_DIR)/formal.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	cd $(FORMAL_DIR) && FORMAL_ROOT=$(CURDIR) FORMAL_MUTANT=$* FORMAL_MUTANT_RTL=$(abspath $(@D))/rtl \
	  $(SBY) -f -d $(abspath $(@D))/sby slice_pair.sby equal > $(abspath $(@D))/sby.log 2>&1 || true
	$(ABC) -c "read_aiger $(@D)/sby/model/design_aiger.aig; strash; print_stats; scorr -c; \
	  fold; orpos; strash; print_stats; write_aiger $(@D)/residue.aig" > $(@D)/abc.log 2>&1 || true
	$(ABC) -c "read_aiger $(@D)/residue.aig; iprove" > $(@D)/residue.log 2>&1 || true
	if grep -q "^Error: The network has registers" $(@D)/residue.log; then \
	  $(ABC) -c "read_aiger $(@D)/residue.aig; bmc3 -F 60" >> $(@D)/residue.log 2>&1 || true; \
	  grep -q "was asserted in frame" $(@D)/residue.log || \
	  $(ABC) -c "read_aiger $(@D)/residue.aig; pdr -T 1800" >> $(@D)/residue.log 2>&1 || true; \
	fi
	@if grep -q "DONE (FAIL" $(@D)/sby.log; then echo different; \
	 elif ! grep -q "DONE (PASS" $(@D)/sby.log; then echo error; \
	 elif grep -Eq "^SATISFIABLE|was asserted in frame" $(@D)/residue.log; then echo different; \
	 elif grep -Eq "^UNSATISFIABLE|^Property proved" $(@D)/residue.log; then echo equal; \
	 else echo undecided; fi > $@

# ---------------------------------------------------------------------------
# All proofs
# ---------------------------------------------------------------------------

mutant-proofs: $(foreach name,$(FORMAL_STAGES) $(FORMAL_EQUAL) $(FORMAL_DIFFERENT),$(FORMAL_BUILD)/$(name)/verdict)
	@status=0; \
	for name in $(FORMAL_STAGES); do \
	  verdict=$$(cat $(FORMAL_BUILD)/$$name/verdict); \
	  printf "%-26s %-10s %s\n" $$name $$verdict "(must pass)"; \
	  test "$$verdict" = pass || status=1; \
	done; \
	for name in $(FORMAL_EQUAL); do \
	  verdict=$$(cat $(FORMAL_BUILD)/$$name/verdict); \
	  printf "%-26s %-10s %s\n" $$name $$verdict "(must be equal)"; \
	  test "$$verdict" = equal || status=1; \
	done; \
	for name in $(FORMAL_DIFFERENT); do \
	  verdict=$$(cat $(FORMAL_BUILD)/$$name/verdict); \
	  printf "%-26s %-10s %s\n" $$name $$verdict "(must be different)"; \
	  test "$$verdict" = different || status=1; \
	done; \
	exit $$status
