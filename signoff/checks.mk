# ===========================================================================
# checks.mk: the project's own sign-off checks
# ===========================================================================

PYTHON     ?= python3
CHECKS_DIR := $(BUILD)/checks

# Netlists come from the stitched layout, or with CHECK_VIEW=final from the
# routed one. Chains are fixed at stitching.
CHECK_VIEW ?= layout
check_netlist = $(if $(filter final,$(CHECK_VIEW)),$(BUILD)/$(1)/final/$(1).v, \
                $(if $(filter synth,$(CHECK_VIEW)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/layout/5_stitch.v))
CHECK_NETLIST_vrf_slice ?= $(strip $(call check_netlist,vrf_slice))
CHECK_NETLIST_vrf_top   ?= $(strip $(call check_netlist,vrf_top))
CHECK_CHAINS_vrf_slice  ?= $(BUILD)/vrf_slice/layout/5_stitch.chains.txt
CHECK_CHAINS_vrf_top    ?= $(BUILD)/vrf_top/layout/5_stitch.chains.txt

# ---------------------------------------------------------------------------
# Cell models for netlist simulation
# ---------------------------------------------------------------------------
CELL_LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY     ?= $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,LVT RVT SLVT, \
                      $(wildcard $(CELL_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(flavor)_TT_nldm_2*.lib*)))
MACRO_MODELS     := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
CELL_MODELS      := $(CHECKS_DIR)/models/cells.v

# Rewritten on every call, since the netlists behind it change in place
$(CELL_MODELS): FORCE
	@mkdir -p $(@D)
	@for file in $(CHECK_NETLIST_vrf_slice) $(CHECK_NETLIST_vrf_top); do \
	  test -s $$file || { echo "cell models: $$file is missing"; exit 1; }; done
	@test -n "$(CELL_LIBERTY)" || { echo "cell models: no Liberty files in $(CELL_LIBERTY_DIR)"; exit 1; }
	@$(PYTHON) tests/models/cell_models.py --liberty $(CELL_LIBERTY) \
	  --netlist $(CHECK_NETLIST_vrf_slice) $(CHECK_NETLIST_vrf_top) \
	  --modeled fakeram_256x128 fakeram7_256x32 --output $@

include tests/scan/scan.mk
include tests/xprop/xprop.mk

# ---------------------------------------------------------------------------
# Layout targets
# ---------------------------------------------------------------------------
TARGETS_DIR := $(CHECKS_DIR)/targets
check_def    = $(if $(filter final,$(CHECK_VIEW)),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/layout/5_stitch.def)
TARGET_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# $(call targets_run,TOP DEF,REPORT)
targets_run = $(PYTHON) signoff/targets.py --slice $(call check_def,vrf_slice) --top $(1) \
  --slice-start $(BUILD)/vrf_slice/layout/3_scan.def --slice-check $(BUILD)/vrf_slice/layout/6_check.rpt \
  --top-check $(BUILD)/vrf_top/layout/6_check.rpt --lef $(TARGET_LEFS) --report $(2)

.PHONY: targets targets-bad-input
targets:
	@mkdir -p $(TARGETS_DIR)
	@$(call targets_run,$(call check_def,vrf_top),$(TARGETS_DIR)/targets.rpt)

# The top with slice 3 moved 20 um east must fail the channel target.
targets-bad-input:
	@mkdir -p $(TARGETS_DIR)/bad_input
	@awk '$$2 == "u_slice3" && $$3 == "vrf_slice" { for (i = 4; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 20000; break } } \
	  { print }' $(call check_def,vrf_top) > $(TARGETS_DIR)/bad_input/vrf_top.def
	@if $(call targets_run,$(TARGETS_DIR)/bad_input/vrf_top.def,$(TARGETS_DIR)/bad_input/targets.rpt) \
	  > $(TARGETS_DIR)/bad_input/targets.log; then echo "targets passed a slice 20 um off its row"; exit 1; fi
	@grep -E '^slice_channel' $(TARGETS_DIR)/bad_input/targets.rpt
	@grep -qE '^slice_channel +FAIL' $(TARGETS_DIR)/bad_input/targets.rpt

# ---------------------------------------------------------------------------
# All own checks
# ---------------------------------------------------------------------------
.PHONY: own-checks own-checks-bad-input FORCE
own-checks: scan-shift xprop targets
own-checks-bad-input: scan-shift-bad-input xprop-bad-input targets-bad-input
FORCE:
