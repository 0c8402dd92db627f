# ===========================================================================
# a1.mk: A1 metal-only ECO of each level on the routed A0 database
# ===========================================================================

# Each level's ECO starts from its final A0 database and writes the A1
# database, DEF, netlist and GDS (and the slice's LEF and timing views) into
# $(BUILD)/LEVEL_a1. The A1 top is routed and timed on the A1 slice views.
A1_LEVELS       := vrf_slice vrf_top
A1_PREFIX       := a1
A1_SCAN_OUTPUTS := scan_out*

# Only the scan enable is held. scan_mode stays free, as in sign-off's
# equivalence, so that the patch also holds in test mode: held at 0 it let
# the flag tap a reset net that only functional mode keeps equal.
A1_CONSTANTS    := scan_en=0

a1_dir = $(BUILD)/$(1)_a1

# Synthesis of the A1 sources uses only the kinds of the level's spare cells
a1_spare_kinds = $(sort $(filter-out SDFH%,$($(1)_SPARE_CELLS)))

# The A1 top reads the A1 slice in place of the A0 one
a1_views = $(subst $(BUILD)/vrf_slice/final/,$(BUILD)/vrf_slice_a1/,$(1))

vrf_slice_A1_RTL   = $(call design_files,designs/vrf_slice_a1.json)
vrf_top_A1_RTL     = $(call design_files,designs/vrf_top_a1.json)
vrf_slice_A1_WORDS = top=vrf_slice sdc=constraints/vrf_slice.func.sdc macros=fakeram_256x128 stages=1
vrf_top_A1_WORDS   = top=vrf_top sdc=constraints/vrf_top.func.sdc macros=fakeram7_256x32 \
                     blackbox=vrf_slice boxlib=$(BUILD)/vrf_slice_a1/vrf_slice_ss.lib stages=1
vrf_top_A1_NEEDS   = $(BUILD)/vrf_slice_a1/vrf_slice_ss.lib $(BUILD)/vrf_slice_a1/vrf_slice_ff.lib \
                     $(BUILD)/vrf_slice_a1/vrf_slice.lef $(BUILD)/vrf_slice_a1/vrf_slice.gds

# Written forms that a patch group takes where they are proved equal to it
# on the ECO's vectors (sections 10.2 and 10.4 of the specification). The
# forms place the late terms last, which the built ones do not.
vrf_slice_A1_FORMS := eco/a1/bank_priority.map
vrf_top_A1_FORMS   := eco/a1/conflict_flag.map eco/a1/conflict_read.map

# The flag's gates lie in many spare groups across the crossbar, where the
# first choice of spares left long wires on its set term
vrf_top_A1_PLACEMENT := --swap-spares

# Spare cells that each level's change may take. The bank priority must stay
# under 25 gates, and ends at a register of its own, which takes a spare flop.
# The conflict flag takes one flop, and its gates are held to the corrected
# plan of the specification, section 10.4, function by function of its
# written forms, at most 5% over (section 1.1). The statement's estimate of
# about 10 gates was set before the forms and is reported beside them.
vrf_slice_A1_GATES := 24
vrf_slice_A1_FLOPS := 1
vrf_top_A1_GATES   := set_term=10 clear_term=12 next_state=3 conflict_read=11
vrf_top_A1_FLOPS   := 1
A1_GATE_TOLERANCE  := 5

# $(call a1_spare_use,LEVEL,DEF,REPORT)
a1_spare_use = $(PYTHON) signoff/spare_use.py $(BUILD)/$(1)/final/$(1).def $(2) --gates $($(1)_A1_GATES) \
  --flops $($(1)_A1_FLOPS) $(foreach form,$($(1)_A1_FORMS),--form $(form)) --tolerance $(A1_GATE_TOLERANCE) \
  --name $(1)_a1 --report $(3)

# Equivalence of the A1 netlist with the patched sources
vrf_slice_A1_EQUIV = top=vrf_slice macros=fakeram_256x128
vrf_top_A1_EQUIV   = top=vrf_top macros=fakeram7_256x32 boxes=vrf_slice \
                     boxlib=$(BUILD)/vrf_slice_a1/vrf_slice_ss.lib clocks="clk reg_clk" \
                     constants=scan_en resets="rst_n reg_rst_n"

# Sources of the A1 copy, rewritten only when their content changes
$(A1_DIR)/sources.sha256: a1-rtl
	$(call write_stamp,$(vrf_top_A1_RTL),$(A1_PATCHES))

# ---------------------------------------------------------------------------
# Per level
# ---------------------------------------------------------------------------
define a1_level
$(call a1_dir,$(1))/synth/netlist.v: $(A1_DIR)/sources.sha256 $(SYNTH_SCRIPT) $($(1)_A1_NEEDS)
	@mkdir -p $$(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $($(1)_A1_WORDS) out=$$(@D) rtl="$($(1)_A1_RTL)" libdir=$(ASAP7_LIB_DIR) \
	  cells="$(call a1_spare_kinds,$(1))" threads=$(THREADS) > $$(@D)/synth.log 2>&1 \
	  || { tail -30 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/summary.txt

# The ECO: patch, reroute, fill, final files and timing before and after
$(call a1_dir,$(1))/$(1).def: $(BUILD)/$(1)/final/$(1).odb $(call a1_dir,$(1))/synth/netlist.v \
  $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/metal_eco.py $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route_steps.tcl \
  $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/read_views.tcl $(FLOW_DIR)/pin_segments.py $(PATCH_SYNTH_SCRIPT) \
  $($(1)_A1_FORMS)
	@mkdir -p $(call a1_dir,$(1))/layout
	@echo "$(1) A1 ECO"
	@cd $(CURDIR) && $(call stage_env,$(1),12_finish) SDC_FILES='$(filter-out %.layout.sdc,$($(1)_SDC_FILES))' LAYOUT_DIR=$(call a1_dir,$(1))/layout \
	  FINAL_DIR=$(call a1_dir,$(1)) MACRO_LEFS='$(call a1_views,$($(1)_MACRO_LEFS))' \
	  LIB_FILES='$(call a1_views,$($(1)_LIB_FILES))' FAST_LIB_FILES='$(call a1_views,$($(1)_FAST_LIB_FILES))' \
	  ECO_START=$(BUILD)/$(1)/final/$(1).odb ECO_NETLIST=$(call a1_dir,$(1))/synth/netlist.v \
	  ECO_OPTIONS='--top $(1) --prefix $(A1_PREFIX) --spare-clock $($(1)_SPARE_CLOCK) \
	    --constants $(A1_CONSTANTS) --exclude-ports $(A1_SCAN_OUTPUTS) --resynth-dir $(call a1_dir,$(1))/layout/eco/patches \
	    $(foreach form,$($(1)_A1_FORMS),--form $(form)) --prefer-forms $($(1)_A1_PLACEMENT) \
	    --resynth {$(SYNTH) $(PATCH_SYNTH_SCRIPT) libdir=$(ASAP7_LIB_DIR) cells="$(call a1_spare_kinds,$(1))"}' \
	  PYTHON_EXE=$(PYTHON_EXE) \
	  $(PNR) -exit -no_init -log $(call a1_dir,$(1))/layout/12_finish.log $(FLOW_DIR)/metal_eco.tcl > /dev/null 2>&1 \
	  || { rm -f $$@; tail -20 $(call a1_dir,$(1))/layout/12_finish.log; \
	       echo "$(1) A1 ECO failed: $(call a1_dir,$(1))/layout/12_finish.log"; exit 1; }
	@grep -E '^(metal_eco|nets rerouted|router violations|wiring faults|antenna violations|worst|patch)' \
	  $(call a1_dir,$(1))/layout/12_finish.log

$(call a1_dir,$(1))/$(1).gds: $(call a1_dir,$(1))/$(1).def $(FLOW_DIR)/gds.py
	@echo "$(1) A1 gds"
	@GDS_LEFS='$(CELL_LEFS) $(call a1_views,$($(1)_MACRO_LEFS))' GDS_CELLS='$(call a1_views,$($(1)_GDS_CELLS))' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(GDS_TECH) $$@ $$< $(1) \
	  > $(call a1_dir,$(1))/gds.log 2>&1 || { rm -f $$@; tail -20 $(call a1_dir,$(1))/gds.log; exit 1; }

# No layer below M1 and no cell place may differ from A0
$(1)-a1-compare: $(call a1_dir,$(1))/$(1).gds $(BUILD)/$(1)/final/$(1).gds
	$(PYTHON_EXE) $(FLOW_DIR)/gds_compare.py $(BUILD)/$(1)/final/$(1).gds $$< $(1) \
	  --report $(call a1_dir,$(1))/compare.rpt

# The check must fail on a copy of the A1 GDS with one cell one site east
$(1)-a1-compare-bad-input: $(call a1_dir,$(1))/$(1).gds $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $(call a1_dir,$(1))/bad_input
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  inst = next(i for i in layout.cell(sys.argv[3]).each_inst() if i.cell.name.endswith("_ASAP7_75t_L") and not i.cell.name.startswith(("FILLER", "TAPCELL"))); \
	  print("moved", inst.cell.name, "from", inst.trans); inst.transform(db.Trans(round(0.054 / layout.dbu), 0)); \
	  layout.write(sys.argv[2])' $$< $(call a1_dir,$(1))/bad_input/$(1).gds $(1)
	@if $(PYTHON_EXE) $(FLOW_DIR)/gds_compare.py $(BUILD)/$(1)/final/$(1).gds $(call a1_dir,$(1))/bad_input/$(1).gds \
	  $(1) --report $(call a1_dir,$(1))/bad_input/compare.rpt > $(call a1_dir,$(1))/bad_input/compare.log; then \
	  echo "gds_compare passed a moved cell"; exit 1; fi
	@grep -E 'placements gone|differs in|gds_compare' $(call a1_dir,$(1))/bad_input/compare.rpt

# Spare cells taken against the budget, and no cell added, removed, resized
# or moved
$(1)-a1-targets: $(call a1_dir,$(1))/$(1).def
	@$$(call a1_spare_use,$(1),$$<,$(call a1_dir,$(1))/spare_use.rpt)

# The check must fail on the A1 DEF with one cell moved one site east, and
# on the A1 DEF with two more spare gates off their tie nets
$(1)-a1-targets-bad-input: $(call a1_dir,$(1))/$(1).def
	@mkdir -p $(call a1_dir,$(1))/bad_input
	@awk '!done && $$$$1 == "-" && $$$$3 ~ /_ASAP7_75t_/ && $$$$3 !~ /^(FILLER|TAPCELL)/ { \
	  for (i = 4; i < NF; i++) if ($$$$i == "(") { $$$$(i + 1) += 54; done = 1; break } } { print }' \
	  $$< > $(call a1_dir,$(1))/bad_input/$(1).def
	@if $$(call a1_spare_use,$(1),$(call a1_dir,$(1))/bad_input/$(1).def,$(call a1_dir,$(1))/bad_input/spare_use.rpt) \
	  > $(call a1_dir,$(1))/bad_input/spare_use.log; then echo "spare_use passed a moved cell"; exit 1; fi
	@grep -E '_cells_moved +FAIL' $(call a1_dir,$(1))/bad_input/spare_use.rpt
	@awk '$$$$1 == "-" && $$$$2 ~ /^spare_tie/ && taken < 2 { \
	  if (sub(/ \( spare_[0-9]+_[0-9]+_(INV|NAND|NOR|AOI|OAI)[A-Za-z0-9]* [A-Z]+[0-9]? \)/, "")) taken++ } { print }' \
	  $$< > $(call a1_dir,$(1))/bad_input/$(1)_gates.def
	@if $$(call a1_spare_use,$(1),$(call a1_dir,$(1))/bad_input/$(1)_gates.def,$(call a1_dir,$(1))/bad_input/spare_use_gates.rpt) \
	  > $(call a1_dir,$(1))/bad_input/spare_use_gates.log; then echo "spare_use passed two more spare gates"; exit 1; fi
	@grep -E '_gates.* +FAIL' $(call a1_dir,$(1))/bad_input/spare_use_gates.rpt

$(1)-a1-equiv: $(call a1_dir,$(1))/$(1).def
	$(EQUIV) $($(1)_A1_EQUIV) netlist=$(call a1_dir,$(1))/$(1).v work=$(call a1_dir,$(1))/equiv \
	  stages=$(call a1_dir,$(1))/synth/stages rtl="$($(1)_A1_RTL)" libdir=$(ASAP7_LIB_DIR) threads=$(THREADS)

$(1)-a1-synth: $(call a1_dir,$(1))/synth/netlist.v
$(1)-a1: $(call a1_dir,$(1))/$(1).gds $(if $(filter vrf_slice,$(1)),vrf_slice-a1-views)
.PHONY: $(1)-a1-synth $(1)-a1 $(1)-a1-compare $(1)-a1-compare-bad-input $(1)-a1-equiv \
  $(1)-a1-targets $(1)-a1-targets-bad-input
endef

$(foreach level,$(A1_LEVELS),$(eval $(call a1_level,$(level))))

# ---------------------------------------------------------------------------
# A1 slice views for the top
# ---------------------------------------------------------------------------

# Each corner's timing view in a session of its own, as for A0
define a1_view
$(BUILD)/vrf_slice_a1/vrf_slice_$(1).lib: $(BUILD)/vrf_slice_a1/vrf_slice.def $(FLOW_DIR)/views.tcl \
  $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/read_views.tcl
	@echo "vrf_slice A1 view $(1)"
	@cd $(CURDIR) && $(call stage_env,vrf_slice,13_view_$(1)) LAYOUT_DIR=$(BUILD)/vrf_slice_a1/layout \
	  FINAL_DIR=$(BUILD)/vrf_slice_a1 $(PNR) -exit -no_init -log $(BUILD)/vrf_slice_a1/layout/13_view_$(1).log \
	  $(FLOW_DIR)/views.tcl > /dev/null 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/vrf_slice_a1/layout/13_view_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call a1_view,$(corner))))

$(BUILD)/vrf_slice_a1/vrf_slice.lef: $(BUILD)/vrf_slice_a1/vrf_slice.def
	@test -s $@

vrf_slice-a1-views: $(foreach corner,ss tt ff,$(BUILD)/vrf_slice_a1/vrf_slice_$(corner).lib) \
  $(BUILD)/vrf_slice_a1/vrf_slice.lef $(BUILD)/vrf_slice_a1/vrf_slice.gds
.PHONY: vrf_slice-a1-views

.PHONY: a1-layout a1-checks a1-signoff
a1-layout: vrf_slice-a1 vrf_top-a1

# The own checks of both A1 levels; every check runs and the target fails if
# any of them failed
a1-checks:
	@status=0; for level in $(A1_LEVELS); do \
	  for check in compare compare-bad-input targets targets-bad-input equiv; do \
	    $(MAKE) --no-print-directory $$level-a1-$$check || status=1; \
	  done; \
	done; exit $$status

# Both A1 levels to GDS, the whole sign-off of the A1 slice and then of the
# A1 top, and the own checks
a1-signoff:
	@status=0; \
	$(MAKE) a1-layout THREADS=$(THREADS) || status=1; \
	$(SIGNOFF) run signoff/vrf_slice_a1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/vrf_top_a1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) a1-checks THREADS=$(THREADS) || status=1; \
	exit $$status
