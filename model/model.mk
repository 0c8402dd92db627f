# ===========================================================================
# model.mk: Murphi models of the slice pipeline and LDS arbiter
# ===========================================================================

# Needs the rumur package. Each check is a rule variant made by setting the
# model's constants. A check named in MODEL_FAIL must find its error. A check
# named in MODEL_MISS is a rule of the interface that the design misses. It
# must fail with its error until the design meets it, and then moves to
# MODEL_PASS.

MODEL_SRC   := model/murphi
MODEL_BUILD := $(BUILD)/model
RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# ---------------------------------------------------------------------------
# Checks that must pass
# ---------------------------------------------------------------------------

MODEL_PASS := pipeline_v0q0 pipeline_v1q3 lds_direct lds_arbiter \
              pipeline_a1_v0q0 pipeline_a1_v1q3

pipeline_v0q0_SET    := WATCH_REG=0 WATCH_QUARTER=0
pipeline_v1q3_SET    := WATCH_REG=1 WATCH_QUARTER=3
pipeline_a1_v0q0_SET := WATCH_REG=0 WATCH_QUARTER=0 A1_PRIORITY=true
pipeline_a1_v1q3_SET := WATCH_REG=1 WATCH_QUARTER=3 A1_PRIORITY=true
lds_direct_SET    := VMEM_ENABLE=false SHARED_READS=4
lds_arbiter_SET   :=

# ---------------------------------------------------------------------------
# Checks that must fail, with the message they must report
# ---------------------------------------------------------------------------

MODEL_FAIL := pipeline_queue2 pipeline_load_fill pipeline_load_order \
              pipeline_stall_pulse pipeline_wb_any_order lds_no_hold pipeline_load_wait14 \
              pipeline_a1_no_bypass pipeline_a1_load_wait14

pipeline_queue2_SET       := QUEUE_DEPTH=2
pipeline_queue2_MSG       := write-back lost
pipeline_load_fill_SET    := LOAD_ROOM=3
pipeline_load_fill_MSG    := write-back lost
pipeline_load_order_SET   := LOAD_CANCEL=false
pipeline_load_order_MSG   := read data out of order
pipeline_stall_pulse_SET  := STALL_EVERY_CYCLE=false
pipeline_stall_pulse_MSG  := load register never drains
pipeline_wb_any_order_SET := WB_ANY_ORDER=true
pipeline_wb_any_order_MSG := write-back lost
lds_no_hold_SET           := HOLD_ENABLE=false
lds_no_hold_MSG           := not done within its bound
pipeline_a1_no_bypass_SET := A1_PRIORITY=true QUEUE_BYPASS=false
pipeline_a1_no_bypass_MSG := read data out of order

# A load can leave its register 15 edges after its acceptance, the bound of
# the interface, and no sooner in the worst case: one edge less must fail.
# The A1 priority leaves the bound as it is.
pipeline_load_wait14_SET    := WATCH_REG=1 WATCH_QUARTER=3 LOAD_WAIT_LIMIT=14
pipeline_load_wait14_MSG    := load register never drains
pipeline_a1_load_wait14_SET := WATCH_REG=1 WATCH_QUARTER=3 LOAD_WAIT_LIMIT=14 A1_PRIORITY=true
pipeline_a1_load_wait14_MSG := load register never drains

# ---------------------------------------------------------------------------
# Listed misses
# ---------------------------------------------------------------------------

MODEL_MISS :=

model_source = $(if $(filter lds_%,$(1)),lds_arbiter,slice_pipeline)

# ---------------------------------------------------------------------------
# Verifier builds
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_SRC)/slice_pipeline.m $(MODEL_SRC)/lds_arbiter.m model/model.mk
	@mkdir -p $(@D)
	cp $(MODEL_SRC)/$(call model_source,$*).m $@
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $@; \
	  grep -q "^  $$name *: $$value;" $@ || { echo "$@: no constant $$name"; exit 1; }; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1 | sed "s/^\s*/$*: pass, /"
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	! timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "$($*_MSG)" $(MODEL_BUILD)/$*.log || \
	  { tail -n 20 $(MODEL_BUILD)/$*.log; echo "$*: wrong or no error"; exit 1; }
	echo "$*: $(if $(filter $*,$(MODEL_MISS)),listed miss,fails as expected), $($*_MSG)"
	touch $@

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail) \
       $(MODEL_MISS:%=$(MODEL_BUILD)/%.fail)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
