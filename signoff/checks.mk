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
# All own checks
# ---------------------------------------------------------------------------
.PHONY: own-checks own-checks-bad-input FORCE
own-checks: scan-shift xprop
own-checks-bad-input: scan-shift-bad-input xprop-bad-input
FORCE:
