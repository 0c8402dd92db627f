# ===========================================================================
# bench.mk: testbench runs in Verilator and the simulator
# ===========================================================================

VERILATOR  ?= verilator
PYTHON     ?= python3
BENCH_DIR  := $(BUILD)/bench
BENCH_TOP  := vrf_tb
PERIOD_NS  := 0.938

# sources and runs come from design.json, as sign-off reads them
BENCH_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/icg.sv
BENCH_SRC    := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_RUNS   := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

BENCH_BIN    := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
REFCHECK_RUN := +test=random +seed=1

.PHONY: bench bench-sim refcheck replay-carry

$(BENCH_BIN): $(BENCH_SRC) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_SRC) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -30 $(BENCH_DIR)/verilator.log; false)

# Every run must end with BENCH PASS, as sign-off judges it. Lines starting
# with "- " are Verilator's own closing report.
bench: $(BENCH_BIN)
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then status=1; result="FAIL ($$log)"; fi; \
	  printf "%-28s %6.2f s  %s\n" "$$run" $$(echo "$$end - $$start" | bc) "$$result"; \
	done; exit $$status

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  $(SIM) $(BENCH_SRC) $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  if [ "$$result" != "BENCH PASS" ]; then status=1; result="FAIL ($$log)"; fi; \
	  printf "%-28s %s\n" "$$run" "$$result"; \
	done; exit $$status

# The reference model replays three traced runs. Each must be rejected once
# it is altered: the random run with one operand bit flipped, and the core
# and register-port reset runs each with one SCRATCH read changed to a value
# that the model cannot allow. In the register-port run that read is the
# first one after a reset that cut a write short, so the value before the
# write and the written value are both allowed there. In the core reset run
# it is the first read after a write that straddled a core reset and returned
# the value from before it. That write was done before the reset and cleared
# by it, so the model accepts 0 there and not the written value, which the
# altered copy shows as if the write had been done again after the reset.
REFCHECK_RESET_RUN := +test=regport
REFCHECK_PORT_RUN  := +test=reg_reset
REFCHECK_BAD_VALUE := 0badc0de

refcheck: $(BENCH_BIN)
	$(BENCH_BIN) $(REFCHECK_RUN) +trace +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/trace.log 2>&1
	grep -v '^- ' $(BENCH_DIR)/trace.log | tail -1 | grep -qx "BENCH PASS"
	$(PYTHON) model/vrf_model.py --period-ns $(PERIOD_NS) $(BENCH_DIR)/trace.log
	$(PYTHON) model/vrf_model.py --period-ns $(PERIOD_NS) --flip-opnd 100 $(BENCH_DIR)/trace.log > $(BENCH_DIR)/refcheck_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q MISMATCH $(BENCH_DIR)/refcheck_bad.log

	$(BENCH_BIN) $(REFCHECK_RESET_RUN) +trace +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/trace_reset.log 2>&1
	grep -v '^- ' $(BENCH_DIR)/trace_reset.log | tail -1 | grep -qx "BENCH PASS"
	grep -q '^TRACE [0-9]* RST 0$$' $(BENCH_DIR)/trace_reset.log
	$(PYTHON) model/vrf_model.py --period-ns $(PERIOD_NS) $(BENCH_DIR)/trace_reset.log
	awk '/ RST 0$$/ { reset = 1 } \
	  / RP / && reset { armed = !done && $$4 == 1 && $$5 == "04" && $$7 != "00000000"; written = $$6; reset = 0 } \
	  / RP / && armed && $$4 == 0 && $$5 == "04" { if ($$7 == "00000000") { $$7 = written; done = 1 } armed = 0 } \
	  { print }' $(BENCH_DIR)/trace_reset.log > $(BENCH_DIR)/trace_reset_bad.log
	diff $(BENCH_DIR)/trace_reset.log $(BENCH_DIR)/trace_reset_bad.log | grep '^> ' | awk '{ print $$8 }' > $(BENCH_DIR)/trace_reset_bad.value
	test $$(wc -l < $(BENCH_DIR)/trace_reset_bad.value) -eq 1
	$(PYTHON) model/vrf_model.py --period-ns $(PERIOD_NS) $(BENCH_DIR)/trace_reset_bad.log > $(BENCH_DIR)/refcheck_reset_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q "MISMATCH.* register 04 reads $$(cat $(BENCH_DIR)/trace_reset_bad.value), expected one of 00000000$$" \
	  $(BENCH_DIR)/refcheck_reset_bad.log

	$(BENCH_BIN) $(REFCHECK_PORT_RUN) +trace +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/trace_port.log 2>&1
	grep -v '^- ' $(BENCH_DIR)/trace_port.log | tail -1 | grep -qx "BENCH PASS"
	grep -q '^TRACE [0-9]* RRST 0$$' $(BENCH_DIR)/trace_port.log
	$(PYTHON) model/vrf_model.py --period-ns $(PERIOD_NS) $(BENCH_DIR)/trace_port.log
	awk '/ RRST 0$$/ { armed = !done } \
	  / RP 0 04 / && armed { $$7 = "$(REFCHECK_BAD_VALUE)"; done = 1; armed = 0 } \
	  { print }' $(BENCH_DIR)/trace_port.log > $(BENCH_DIR)/trace_port_bad.log
	test $$(grep -c ' RP 0 04 00000000 $(REFCHECK_BAD_VALUE)$$' $(BENCH_DIR)/trace_port_bad.log) -eq 1
	$(PYTHON) model/vrf_model.py --period-ns $(PERIOD_NS) $(BENCH_DIR)/trace_port_bad.log > $(BENCH_DIR)/refcheck_port_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q 'MISMATCH.* register 04 reads $(REFCHECK_BAD_VALUE)' $(BENCH_DIR)/refcheck_port_bad.log
	@echo "refcheck: model agrees with all three runs and rejects every altered trace"

# ---------------------------------------------------------------------------
# Replay counter carry
# ---------------------------------------------------------------------------

# A long run outside the listed ones takes REPLAY0 past 2^16. It must pass on
# the RTL and fail on a copy in which counter 0 loses the carry into its
# upper half.
CARRY_RUN   := +test=replay_carry +watchdog=200000
CARRY_PATCH := tests/cases/mutants/top_replay_carry.patch
CARRY_DIR   := $(BENCH_DIR)/carry_lost
CARRY_BIN   := $(CARRY_DIR)/verilator/V$(BENCH_TOP)

$(CARRY_BIN): $(BENCH_SRC) $(CARRY_PATCH) tb/bench.mk
	rm -rf $(CARRY_DIR)
	mkdir -p $(CARRY_DIR)
	cp -r rtl $(CARRY_DIR)/rtl
	patch -s -p1 -d $(CARRY_DIR) < $(CARRY_PATCH)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(CARRY_DIR)/verilator \
	  $(BENCH_MODELS) $(patsubst rtl/%,$(CARRY_DIR)/rtl/%,$(BENCH_RTL)) $(BENCH_TB) \
	  > $(CARRY_DIR)/verilator.log 2>&1 || (tail -30 $(CARRY_DIR)/verilator.log; false)

replay-carry: $(BENCH_BIN) $(CARRY_BIN)
	$(BENCH_BIN) $(CARRY_RUN) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/replay_carry.log 2>&1
	grep -v '^- ' $(BENCH_DIR)/replay_carry.log | tail -1 | grep -qx "BENCH PASS"
	$(CARRY_BIN) $(CARRY_RUN) +period_ns=$(PERIOD_NS) > $(CARRY_DIR)/replay_carry.log 2>&1; \
	  grep -q "BENCH FAIL.*register 08 reads" $(CARRY_DIR)/replay_carry.log
	@echo "replay-carry: REPLAY0 carries past 2^16, and the run fails when counter 0 loses its carry"
