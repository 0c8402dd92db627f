# ===========================================================================
# Makefile: tests, models and layout of the VRF block
# ===========================================================================

BUILD   ?= build
THREADS ?= 4

.PHONY: all
all: bench

-include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/synth.mk
-include flow/layout.mk
-include signoff/checks.mk

# ---------------------------------------------------------------------------
# Checks of every landing
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	THREADS=$(THREADS) bash .ci/checks.sh
