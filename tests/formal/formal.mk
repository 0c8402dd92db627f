# ===========================================================================
# formal.mk: formal proofs of mutants and of the A1 flag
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

# ===========================================================================
# A1 conflict flag: lane form of the set term against the per-bank form
# ===========================================================================

A1_FLAG_BUILD    := $(FORMAL_BUILD)/a1_flag
A1_FLAG_SRC      := $(FORMAL_DIR)/a1_flag.sby $(FORMAL_DIR)/a1_flag.sv $(FORMAL_DIR)/a1_flag.patch
A1_FLAG_FILES    := rtl/vmem_port.sv rtl/lds_crossbar.sv rtl/clock_gate.sv tb/models/icg.sv
A1_FLAG_STAGES   := a1 bad
A1_FLAG_VERDICTS := $(foreach stage,$(A1_FLAG_STAGES),$(A1_FLAG_BUILD)/$(stage)/verdict)

# The bad copy writes each entry's same-bank relation on every clock instead
# of with its addresses.
A1_FLAG_PATCHES_a1   := $(FORMAL_DIR)/a1_flag.patch
A1_FLAG_PATCHES_bad  := $(FORMAL_CASES)/top_same_bank_every_clock.patch $(FORMAL_DIR)/a1_flag.patch

.PHONY: a1-flag-proof

# Scratch copies of the A1 sources take the patches exactly, as in a1-rtl.
# The A1 copy runs the k-induction proof. The bad copy runs the same
# proof and a bounded search of the set term alone, and each must end in a
# counterexample, the search's on the set term. At most three solver
# processes run at once, under any -j.
$(A1_FLAG_VERDICTS): $(A1_FLAG_BUILD)/%/verdict: $(A1_FLAG_SRC) $(A1_FLAG_PATCHES_bad) $(FORMAL_DIR)/formal.mk a1-rtl
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix $(A1_DIR)/,$(A1_FLAG_FILES)) $(@D)/rtl/
	for patch in $(A1_FLAG_PATCHES_$*); do \
	  patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(@D)/patch.log 2>&1 \
	    || { cat $(@D)/patch.log; echo "a1-flag-proof: $$patch does not apply"; exit 1; }; \
	  if grep -q "offset\|fuzz" $(@D)/patch.log; then \
	    cat $(@D)/patch.log; echo "a1-flag-proof: $$patch applies only with an offset"; exit 1; fi; \
	done
	cd $(FORMAL_DIR) && export A1_FLAG_RTL=$(abspath $(@D))/rtl; \
	  if [ $* = a1 ]; then \
	    $(SBY) -j 2 -f -d $(abspath $(@D))/proof a1_flag.sby proof > $(abspath $(@D))/proof.log 2>&1; \
	  else \
	    $(SBY) -j 1 -f -d $(abspath $(@D))/proof a1_flag.sby proof > $(abspath $(@D))/proof.log 2>&1; \
	    $(SBY) -j 1 -f -d $(abspath $(@D))/search a1_flag.sby search > $(abspath $(@D))/search.log 2>&1; \
	  fi; true
	@for task in proof search; do \
	  log=$(@D)/$$task.log; \
	  test -f $$log || continue; \
	  if grep -q "DONE (PASS" $$log && grep -q "successful proof by k-induction" $$log; then verdict=proved; \
	  elif grep -q "DONE (PASS" $$log; then verdict=no-counterexample; \
	  elif grep -q "DONE (FAIL" $$log && grep -q "counterexample trace" $$log; then verdict=counterexample; \
	  elif grep -q "DONE (TIMEOUT" $$log; then verdict=timeout; \
	  elif grep -q "DONE (UNKNOWN" $$log; then verdict=undecided; \
	  else verdict=error; fi; \
	  if [ $$task = search ] && [ $$verdict = counterexample ] && \
	     ! grep -q "failed assertion a1_flag.u_crossbar.set_term_forms" $$log; then verdict=other-counterexample; fi; \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\)).*/\1/p' $$log); \
	  printf "%-7s %-20s %s s\n" $$task $$verdict "$${seconds:-?}"; \
	done > $@

a1-flag-proof: $(A1_FLAG_VERDICTS)
	@status=0; \
	for stage in $(A1_FLAG_STAGES); do \
	  if [ $$stage = a1 ]; then required="proof proved"; else required="proof counterexample search counterexample"; fi; \
	  found=$$(awk '{ print $$1, $$2 }' $(A1_FLAG_BUILD)/$$stage/verdict | paste -s -d ' '); \
	  sed "s/^/$$stage /" $(A1_FLAG_BUILD)/$$stage/verdict; \
	  test "$$found" = "$$required" || { echo "a1-flag-proof: $$stage copy needs $$required"; status=1; }; \
	done; \
	exit $$status
