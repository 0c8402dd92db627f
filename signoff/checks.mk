# ===========================================================================
# checks.mk: the project's own sign-off checks
# ===========================================================================

PYTHON     ?= python3
CHECKS_DIR := $(BUILD)/checks

# Netlists come from the stitched layout (CHECK_VIEW=layout), the routed one
# (final), sign-off's own (signoff) or synthesis (synth, reset simulation
# only). Chains are fixed at stitching.
CHECK_VIEW ?= layout
check_netlist = $(strip $(if $(filter final,$(CHECK_VIEW)),$(BUILD)/$(1)/final/$(1).v, \
                $(if $(filter signoff,$(CHECK_VIEW)),$(BUILD)/signoff/$(1)/layout/final.v, \
                $(if $(filter synth,$(CHECK_VIEW)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/layout/5_stitch.v))))
CHECK_NETLIST_vrf_slice ?= $(call check_netlist,vrf_slice)
CHECK_NETLIST_vrf_top   ?= $(call check_netlist,vrf_top)
CHECK_CHAINS_vrf_slice  ?= $(BUILD)/vrf_slice/layout/5_stitch.chains.txt
CHECK_CHAINS_vrf_top    ?= $(BUILD)/vrf_top/layout/5_stitch.chains.txt

# Stepping A1 is checked on sign-off's own netlists and parasitics, with its
# results under checks/a1. Its chains are those of the A0 stitch, since the
# ECO keeps every chain and the spare flops that it takes stay on theirs.
A1_CHECKS_DIR        := $(CHECKS_DIR)/a1
A1_NETLIST_vrf_slice ?= $(BUILD)/signoff/vrf_slice_a1/layout/final.v
A1_NETLIST_vrf_top   ?= $(BUILD)/signoff/vrf_top_a1/layout/final.v
A1_CHAINS_vrf_slice  ?= $(CHECK_CHAINS_vrf_slice)
A1_CHAINS_vrf_top    ?= $(CHECK_CHAINS_vrf_top)

# ---------------------------------------------------------------------------
# Cell models for netlist simulation
# ---------------------------------------------------------------------------
CELL_LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY     ?= $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,LVT RVT SLVT, \
                      $(wildcard $(CELL_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(flavor)_TT_nldm_2*.lib*)))
MACRO_MODELS     := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
CELL_MODELS      := $(CHECKS_DIR)/models/cells.v
A1_CELL_MODELS   := $(A1_CHECKS_DIR)/models/cells.v

# $(call cell_models_run,NETLISTS) writes the models of the target
define cell_models_run
	@mkdir -p $(@D)
	@for file in $(1); do \
	  test -s $$file || { echo "cell models: $$file is missing"; exit 1; }; done
	@test -n "$(CELL_LIBERTY)" || { echo "cell models: no Liberty files in $(CELL_LIBERTY_DIR)"; exit 1; }
	@$(PYTHON) tests/models/cell_models.py --liberty $(CELL_LIBERTY) --netlist $(1) \
	  --modeled fakeram_256x128 fakeram7_256x32 --output $@
endef

# Rewritten on every call, since the netlists behind it change in place
$(CELL_MODELS): FORCE
	$(call cell_models_run,$(CHECK_NETLIST_vrf_slice) $(CHECK_NETLIST_vrf_top))

$(A1_CELL_MODELS): FORCE
	$(call cell_models_run,$(A1_NETLIST_vrf_slice) $(A1_NETLIST_vrf_top))

# The A1 simulations take the models of the A1 netlists' cells
scan-shift-a1% xprop-a1%: CELL_MODELS := $(A1_CELL_MODELS)

include tests/scan/scan.mk
include tests/xprop/xprop.mk

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Placed levels are timed on estimated parasitics with ideal clocks. Final
# views come from the flow, or with CHECK_VIEW=signoff from sign-off's own
# netlist and extraction.
FLAT_DIR         := $(CHECKS_DIR)/flat
FLAT_THREADS     ?= 4
FLAT_CORNERS     := ss ff
FLAT_MACRO_LIBS   = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
FLAT_LIBS_ss      = $(SS_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_ff      = $(FF_LIBS) $(FLAT_MACRO_LIBS)
FLAT_SIGNOFF_ss  := SS
FLAT_SIGNOFF_ff  := FF
FLAT_CLOCK_TREE  := $(if $(filter layout,$(CHECK_VIEW)),0,1)

flat_netlist = $(strip $(if $(filter signoff,$(CHECK_VIEW)),$(BUILD)/signoff/$(1)/layout/final.v, \
               $(if $(filter final,$(CHECK_VIEW)),$(BUILD)/$(1)/final/$(1).v,$(BUILD)/$(1)/layout/5_stitch.v)))
flat_spef    = $(strip $(if $(filter signoff,$(CHECK_VIEW)),$(BUILD)/signoff/$(1)/parasitics/$(FLAT_SIGNOFF_$(2)).spef, \
               $(if $(filter final,$(CHECK_VIEW)),$(BUILD)/$(1)/final/$(1).spef,$(FLAT_DIR)/placed/$(1).spef)))

.PHONY: flat-timing flat-parasitics
flat-parasitics:
	@mkdir -p $(FLAT_DIR)/placed
	@for level in vrf_slice vrf_top; do \
	  test -s $(BUILD)/$$level/layout/5_stitch.odb || { echo "flat timing: $$level is not placed"; exit 1; }; \
	  FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBS='$(FLAT_LIBS_ss)' PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLACED_DB=$(BUILD)/$$level/layout/5_stitch.odb PLACED_SPEF=$(FLAT_DIR)/placed/$$level.spef \
	    $(PNR) -exit -no_init -log $(FLAT_DIR)/placed/$$level.log signoff/placed_parasitics.tcl > /dev/null 2>&1 \
	    || { tail -5 $(FLAT_DIR)/placed/$$level.log; echo "flat timing: no parasitics for $$level"; exit 1; }; \
	done

# $(call flat_run,FOLDER,NETLIST FUNCTION,SPEF FUNCTION,CLOCK TREE,SDC[,bad]).
# The functions give a level's netlist and its parasitics at a corner. With
# bad every corner must finish and some verdict must fail.
define flat_run
	@mkdir -p $(1)
	@for file in $(foreach level,vrf_slice vrf_top,$(call $(2),$(level)) \
	    $(foreach corner,$(FLAT_CORNERS),$(call $(3),$(level),$(corner)))) $(5) constraints/vrf_top.ports.sdc; do \
	  test -s $$file || { echo "flat timing: no final views ($$file is missing)"; exit 1; }; done
	@status=0; finished=0; for corner in $(FLAT_CORNERS); do \
	  case $$corner in ss) libs='$(FLAT_LIBS_ss)'; top_spef=$(call $(3),vrf_top,ss); slice_spef=$(call $(3),vrf_slice,ss);; \
	                   ff) libs='$(FLAT_LIBS_ff)'; top_spef=$(call $(3),vrf_top,ff); slice_spef=$(call $(3),vrf_slice,ff);; esac; \
	  FLAT_CORNER=$$corner FLAT_REPORT=$(1)/$$corner.rpt FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBS="$$libs" \
	    FLAT_NETLISTS='$(call $(2),vrf_slice) $(call $(2),vrf_top)' FLAT_CLOCK_TREE=$(4) \
	    FLAT_SDC=$(5) FLAT_PORTS_SDC=constraints/vrf_top.ports.sdc FLAT_TOP_SPEF=$$top_spef FLAT_SLICE_SPEF=$$slice_spef \
	    $(PNR) -exit -no_init -log $(1)/$$corner.log signoff/flat_timing.tcl > /dev/null 2>&1 \
	    || { tail -5 $(1)/$$corner.log; echo "flat timing at $$corner did not finish"; status=1; continue; }; \
	  grep '^flat ' $(1)/$$corner.rpt; \
	  grep -q "^flat $$corner setup" $(1)/$$corner.rpt && finished=$$((finished + 1)) || status=1; \
	  ! grep -qE '^flat .* FAIL ' $(1)/$$corner.rpt || status=1; \
	done; \
	$(if $(6),test $$status -eq 1 -a $$finished -eq $(words $(FLAT_CORNERS)) \
	  || { echo "flat timing passed a bad input or did not finish on it"; exit 1; }, exit $$status)
endef

flat-timing: $(if $(filter layout,$(CHECK_VIEW)),flat-parasitics)
	$(call flat_run,$(FLAT_DIR),flat_netlist,flat_spef,$(FLAT_CLOCK_TREE),constraints/vrf_top.func.sdc)

# The A1 top on the A1 slice, with sign-off's parasitics of both
A1_FLAT_DIR     := $(A1_CHECKS_DIR)/flat
a1_flat_netlist  = $(A1_NETLIST_$(1))
a1_flat_spef     = $(BUILD)/signoff/$(1)_a1/parasitics/$(FLAT_SIGNOFF_$(2)).spef

.PHONY: flat-timing-a1 flat-timing-a1-bad-input
flat-timing-a1:
	$(call flat_run,$(A1_FLAT_DIR),a1_flat_netlist,a1_flat_spef,1,constraints/vrf_top.func.sdc)

# The same constraints with 200 ps of setup uncertainty on clk must fail setup
# at SS.
flat-timing-a1-bad-input:
	@mkdir -p $(A1_FLAT_DIR)/bad_input
	@printf 'source %s\nset_clock_uncertainty -setup 200 [get_clocks clk]\n' constraints/vrf_top.func.sdc \
	  > $(A1_FLAT_DIR)/bad_input/vrf_top.func.sdc
	$(call flat_run,$(A1_FLAT_DIR)/bad_input,a1_flat_netlist,a1_flat_spef,1,$(A1_FLAT_DIR)/bad_input/vrf_top.func.sdc,bad)

# ---------------------------------------------------------------------------
# Layout targets
# ---------------------------------------------------------------------------
TARGETS_DIR  := $(CHECKS_DIR)/targets
check_def     = $(strip $(if $(filter final signoff,$(CHECK_VIEW)),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/layout/5_stitch.def))
TARGET_LEFS   = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Spare reach is read from the layout check of the same placement
TARGET_CHECK_vrf_slice ?= $(BUILD)/vrf_slice/layout/6_check.rpt
TARGET_CHECK_vrf_top   ?= $(BUILD)/vrf_top/layout/6_check.rpt

# $(call targets_run,TOP DEF,REPORT)
targets_run = $(PYTHON) signoff/targets.py --slice $(call check_def,vrf_slice) --top $(1) \
  --slice-start $(BUILD)/vrf_slice/layout/3_scan.def \
  --slice-check $(TARGET_CHECK_vrf_slice) --slice-placed $(BUILD)/vrf_slice/layout/5_stitch.def \
  --top-check $(TARGET_CHECK_vrf_top) --top-placed $(BUILD)/vrf_top/layout/5_stitch.def \
  --lef $(TARGET_LEFS) --report $(2)

.PHONY: targets targets-bad-input
targets:
	@mkdir -p $(TARGETS_DIR)
	@$(call targets_run,$(call check_def,vrf_top),$(TARGETS_DIR)/targets.rpt)

# The top with slice 3 moved 20 um east must fail the channel target, and
# the top with a copy of 2,000 of its repair buffers (11% over the plan's
# 15,300) the placed-instance target.
targets-bad-input:
	@mkdir -p $(TARGETS_DIR)/bad_input
	@awk '$$2 == "u_slice3" && $$3 == "vrf_slice" { for (i = 4; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 20000; break } } \
	  { print }' $(call check_def,vrf_top) > $(TARGETS_DIR)/bad_input/vrf_top.def
	@if $(call targets_run,$(TARGETS_DIR)/bad_input/vrf_top.def,$(TARGETS_DIR)/bad_input/targets.rpt) \
	  > $(TARGETS_DIR)/bad_input/targets.log; then echo "targets passed a slice 20 um off its row"; exit 1; fi
	@grep -E '^slice_channel' $(TARGETS_DIR)/bad_input/targets.rpt
	@grep -qE '^slice_channel +FAIL' $(TARGETS_DIR)/bad_input/targets.rpt
	@awk '$$1 == "-" && $$2 ~ /^rebuffer[0-9]+$$/ && copies < 2000 { print; $$2 = $$2 "_copy"; copies++ } { print }' \
	  $(call check_def,vrf_top) > $(TARGETS_DIR)/bad_input/vrf_top_cells.def
	@if $(call targets_run,$(TARGETS_DIR)/bad_input/vrf_top_cells.def,$(TARGETS_DIR)/bad_input/targets_cells.rpt) \
	  > $(TARGETS_DIR)/bad_input/targets_cells.log; then echo "targets passed 2,000 extra repair buffers"; exit 1; fi
	@grep -E '^placed_instances|FAIL$$' $(TARGETS_DIR)/bad_input/targets_cells.rpt
	@grep -qE '^placed_instances +FAIL' $(TARGETS_DIR)/bad_input/targets_cells.rpt

# Repair cells of each routed level by the repair that made them, net
# class, reach and layer (specification, section 1.1)
REPAIR_STAGES         := place=4_gplace stitch=5_stitch cts=8_cts groute=9_groute eco=11_eco
REPAIR_LEFS_vrf_slice  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
REPAIR_LEFS_vrf_top    = $(BUILD)/vrf_slice/final/vrf_slice.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# $(call repair_run,LEVEL)
repair_run = $(PYTHON) $(FLOW_DIR)/repair_buffers.py $(BUILD)/$(1)/final/$(1).def \
  $(foreach stage,$(REPAIR_STAGES),--stage $(subst =,=$(BUILD)/$(1)/layout/,$(stage)).def) \
  --lef $(REPAIR_LEFS_$(1)) --report $(TARGETS_DIR)/repair_$(1).rpt > $(TARGETS_DIR)/repair_$(1).log

.PHONY: repair-buffers
repair-buffers:
	@mkdir -p $(TARGETS_DIR)
	@$(call repair_run,vrf_slice) || { cat $(TARGETS_DIR)/repair_vrf_slice.log; exit 1; }
	@$(call repair_run,vrf_top) || { cat $(TARGETS_DIR)/repair_vrf_top.log; exit 1; }
	@sed -n '/^by net class/,/^$$/p' $(TARGETS_DIR)/repair_vrf_top.rpt

# ---------------------------------------------------------------------------
# Supply drop from the bumps to a slice's cells
# ---------------------------------------------------------------------------
DROP_DIR      := $(CHECKS_DIR)/drop
DROP_TOP_IR   ?= $(BUILD)/signoff/vrf_top/ir
DROP_SLICE_IR ?= $(BUILD)/signoff/vrf_slice/ir
DROP_RUN      ?=

# $(call drop_path_run,SLICE IR FOLDER,REPORT)
drop_path_run = $(PYTHON) signoff/drop_path.py --top-ir $(DROP_TOP_IR) --slice-ir $(1) \
  --top-def $(BUILD)/vrf_top/final/vrf_top.def --slice-lef $(BUILD)/vrf_slice/final/vrf_slice.lef \
  --report $(2) $(if $(DROP_RUN),--run $(DROP_RUN))

.PHONY: drop-path drop-path-bad-input
drop-path:
	@mkdir -p $(DROP_DIR)
	@$(call drop_path_run,$(DROP_SLICE_IR),$(DROP_DIR)/drop_path.rpt)

# The slice's VDD report raised to 10.5 mV (1.5%) must take the VDD sum past 2%.
drop-path-bad-input:
	@rm -rf $(DROP_DIR)/bad_input && mkdir -p $(DROP_DIR)/bad_input/slice_ir
	@for file in $(abspath $(DROP_SLICE_IR))/*; do ln -s $$file $(DROP_DIR)/bad_input/slice_ir/; done
	@rm $(DROP_DIR)/bad_input/slice_ir/VDD.log
	@sed -e 's/^Worstcase IR drop: .*/Worstcase IR drop: 1.05e-02 V/' -e 's/^Percentage drop  : .*/Percentage drop  : 1.50 %/' \
	  $(DROP_SLICE_IR)/VDD.log > $(DROP_DIR)/bad_input/slice_ir/VDD.log
	@if $(call drop_path_run,$(DROP_DIR)/bad_input/slice_ir,$(DROP_DIR)/bad_input/drop_path.rpt) \
	  > $(DROP_DIR)/bad_input/drop_path.log; then echo "drop path passed a slice drop of 1.5%"; exit 1; fi
	@grep -E '^drop VDD sum' $(DROP_DIR)/bad_input/drop_path.rpt
	@grep -qE '^drop VDD sum +FAIL' $(DROP_DIR)/bad_input/drop_path.rpt

# ---------------------------------------------------------------------------
# All own checks
# ---------------------------------------------------------------------------
.PHONY: own-checks own-checks-bad-input own-checks-a1 own-checks-a1-bad-input FORCE
own-checks: scan-shift xprop flat-timing targets drop-path
own-checks-a1: scan-shift-a1 xprop-a1 flat-timing-a1
own-checks-bad-input: scan-shift-bad-input xprop-bad-input targets-bad-input drop-path-bad-input own-checks-a1-bad-input
own-checks-a1-bad-input: scan-shift-a1-bad-input xprop-a1-bad-input flat-timing-a1-bad-input
FORCE:

# ---------------------------------------------------------------------------
# Census of the DRC markers that sign-off does not judge
# ---------------------------------------------------------------------------
# Each marker of a level's sign-off DRC run gets the origin of the shapes
# under it (supply grid, routing, ECO wiring, kit cells, fill or SRAM pins).
CENSUS_DIR := $(CHECKS_DIR)/drc_census

.PHONY: drc-census
drc-census:
	@mkdir -p $(CENSUS_DIR); for level in vrf_slice vrf_top vrf_slice_a1 vrf_top_a1; do \
	  $(PYTHON_EXE) signoff/drc_origin.py signoff/$$level.toml --results $(BUILD)/signoff/$$level \
	    --lef-dir $(PLATFORM_DIR)/lef --out $(CENSUS_DIR)/$$level > $(CENSUS_DIR)/$$level.txt 2>&1 \
	    || { cat $(CENSUS_DIR)/$$level.txt; exit 1; }; \
	  cat $(CENSUS_DIR)/$$level.txt; \
	done
