# ===========================================================================
# eco.mk: A1 stepping sources, patched from the frozen A0 copy
# ===========================================================================

# The A0 rtl/ and tb/ stay as they are. A1 is a copy of both under
# $(BUILD)/a1 with every eco/a1/*.patch applied in name order. The A1 design
# files in designs/ name that copy, so this target runs before sign-off of
# either A1 level.
A1_DIR     := $(BUILD)/a1
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))

.PHONY: a1-rtl a1-bench-bin a1-bench a1-refcheck

# A hunk that needs fuzz or an offset is refused, because the patches must
# fit the frozen sources exactly.
a1-rtl:
	@rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb
	@mkdir -p $(A1_DIR)
	@cp -r rtl tb $(A1_DIR)/
	@for patch in $(A1_PATCHES); do \
	  patch -d $(A1_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(A1_DIR)/patch.log 2>&1 \
	    || { cat $(A1_DIR)/patch.log; echo "a1-rtl: $$patch does not apply"; exit 1; }; \
	  if grep -q "offset\|fuzz" $(A1_DIR)/patch.log; then \
	    cat $(A1_DIR)/patch.log; echo "a1-rtl: $$patch applies only with an offset"; exit 1; fi; \
	  echo "a1-rtl: applied $$patch"; \
	done
	@if find $(A1_DIR) -name '*.rej' | grep -q .; then echo "a1-rtl: rejected hunks left"; exit 1; fi

# ---------------------------------------------------------------------------
# Testbench on the A1 sources
# ---------------------------------------------------------------------------

# Runs come from the A1 top design file. A1_RUNS can name others, for
# example the A0 runs without +a1.
A1_DESIGN    := designs/vrf_top_a1.json
A1_BENCH_DIR := $(A1_DIR)/bench
A1_BENCH_BIN := $(A1_BENCH_DIR)/verilator/V$(BENCH_TOP)
A1_RUNS      ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(A1_DESIGN)"))["bench"]["plusargs"]))')

a1-bench-bin: a1-rtl
	@mkdir -p $(A1_BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(A1_BENCH_DIR)/verilator \
	  $(addprefix $(A1_DIR)/,$(BENCH_MODELS)) \
	  $(shell $(PYTHON) -c 'import json; d = json.load(open("$(A1_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  > $(A1_BENCH_DIR)/verilator.log 2>&1 || (tail -30 $(A1_BENCH_DIR)/verilator.log; false)

a1-bench: a1-bench-bin
	@status=0; for run in $(A1_RUNS); do \
	  log=$(A1_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  $(A1_BENCH_BIN) $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then status=1; result="FAIL ($$log)"; fi; \
	  printf "%-28s %s\n" "$$run" "$$result"; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Reference model on an A1 trace
# ---------------------------------------------------------------------------

# The vmem run reads STATUS set, clears it and reads it clear. The model must
# accept the trace and reject it once a read shows the flag after that clear
# or a bit above bit 0.
A1_REFCHECK_RUN := +test=vmem +a1

a1-refcheck: a1-bench-bin
	$(A1_BENCH_BIN) $(A1_REFCHECK_RUN) +trace +period_ns=$(PERIOD_NS) > $(A1_BENCH_DIR)/trace.log 2>&1
	grep -v '^- ' $(A1_BENCH_DIR)/trace.log | tail -1 | grep -qx "BENCH PASS"
	$(PYTHON) model/vrf_model.py --stepping a1 --period-ns $(PERIOD_NS) $(A1_BENCH_DIR)/trace.log
	awk '/ RP 1 20 / && $$6 == "00000001" { cleared = 1 } \
	  / RP 0 20 / && cleared && !done { $$7 = "00000001"; done = 1 } { print }' \
	  $(A1_BENCH_DIR)/trace.log > $(A1_BENCH_DIR)/trace_cleared_bad.log
	awk '/ RP 0 20 / && !done { $$7 = ($$7 == "00000001") ? "00000003" : "00000002"; done = 1 } { print }' \
	  $(A1_BENCH_DIR)/trace.log > $(A1_BENCH_DIR)/trace_bit1_bad.log
	for bad in trace_cleared_bad trace_bit1_bad; do \
	  ! $(PYTHON) model/vrf_model.py --stepping a1 --period-ns $(PERIOD_NS) $(A1_BENCH_DIR)/$$bad.log \
	    > $(A1_BENCH_DIR)/$$bad.model.log 2>&1 || { echo "a1-refcheck: $$bad accepted"; exit 1; }; \
	  grep -q "MISMATCH.*STATUS reads" $(A1_BENCH_DIR)/$$bad.model.log || { echo "a1-refcheck: $$bad rejected for another reason"; exit 1; }; \
	done
	@echo "a1-refcheck: model agrees with the A1 trace and rejects both altered STATUS reads"

# ---------------------------------------------------------------------------
# Spare-cell maps on the routed A0 levels
# ---------------------------------------------------------------------------

# Each map is checked against its reference expression and placed on the
# nearest free spare cells of the routed A0 level. The edited netlist is
# timed at SS with the routed parasitics, and an estimated wire on every net
# the change touches. The figures are an estimate before the ECO route.
STA             ?= sta
A1_ESTIMATE_DIR := $(A1_DIR)/estimate
A0_SLICE_FINAL  ?= $(BUILD)/vrf_slice/final

# The new flop, the old first-try flop and the taps on the grant cone, and
# the endpoint groups that the taps load.
A1_SLICE_THROUGH := spare_106_0_SDFHx1/QN spare_106_0_SDFHx1/D u_arbiter.first_try_q$$_SDFF_PP0_/QN \
                    _30132_/A1 _28933_/A1 _28051_/A1 _27178_/A1 _41437_/Y
A1_SLICE_GROUPS  := {macro address and enable} {u_bank*.u_sram_*.u_macro/addr_in* u_bank*.u_sram_*.u_macro/we_in u_bank*.u_sram_*.u_macro/ce_in} \
                    {entry clock-gate enables} {u_write_buffer.g_bank*u_entry_gate.u_icg/ENA} \
                    {count registers} {u_write_buffer.count_q*/D}

.PHONY: a1-check-maps a1-estimate-slice

# The maps against their reference expressions, without a netlist
a1-check-maps:
	$(PYTHON) eco/spare_map.py --check-only --map eco/a1/bank_priority.map
	$(PYTHON) eco/spare_map.py --check-only --map eco/a1/conflict_flag.map
	$(PYTHON) eco/spare_map.py --check-only --map eco/a1/conflict_read.map

a1-estimate-slice:
	@mkdir -p $(A1_ESTIMATE_DIR)
	$(PYTHON) eco/spare_map.py --netlist $(A0_SLICE_FINAL)/vrf_slice.v --def $(A0_SLICE_FINAL)/vrf_slice.def \
	  --spef $(A0_SLICE_FINAL)/vrf_slice.spef --map eco/a1/bank_priority.map \
	  --out-netlist $(A1_ESTIMATE_DIR)/vrf_slice.v --out-spef $(A1_ESTIMATE_DIR)/vrf_slice.spef \
	  --report $(A1_ESTIMATE_DIR)/bank_priority.map.rpt
	for view in a0 a1; do \
	  if [ $$view = a0 ]; then netlist=$(A0_SLICE_FINAL)/vrf_slice.v; spef=$(A0_SLICE_FINAL)/vrf_slice.spef; \
	  else netlist=$(A1_ESTIMATE_DIR)/vrf_slice.v; spef=$(A1_ESTIMATE_DIR)/vrf_slice.spef; fi; \
	  ESTIMATE_LIBS='$(vrf_slice_LIB_FILES)' ESTIMATE_NETLIST=$$netlist ESTIMATE_TOP=vrf_slice \
	    ESTIMATE_SDC=constraints/vrf_slice.func.sdc ESTIMATE_SPEF=$$spef \
	    ESTIMATE_REPORT=$(A1_ESTIMATE_DIR)/slice_$$view.rpt \
	    ESTIMATE_THROUGH='$(A1_SLICE_THROUGH)' ESTIMATE_GROUPS='$(A1_SLICE_GROUPS)' \
	    $(STA) -no_init -exit eco/spare_timing.tcl > $(A1_ESTIMATE_DIR)/slice_$$view.log 2>&1 \
	    || { tail -5 $(A1_ESTIMATE_DIR)/slice_$$view.log; exit 1; }; \
	done
	@cat $(A1_ESTIMATE_DIR)/slice_a0.rpt $(A1_ESTIMATE_DIR)/slice_a1.rpt
