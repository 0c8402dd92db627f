# ===========================================================================
# handoff.mk: views of each level for chip integration
# ===========================================================================

STEPPING          ?= a0
HANDOFF_STEPPINGS := a0 a1
HANDOFF_LEVELS    := vrf_slice vrf_top
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift
HANDOFF_DIR       := $(BUILD)/handoff/$(STEPPING)
HANDOFF_LOGS      := $(BUILD)/handoff/logs/$(STEPPING)

# A0 comes from the flow's final folders and A1 from the folders that its
# ECO writes. Those files are only read here: naming them as prerequisites
# would let make rerun layout stages, so the recipe checks them instead.
handoff_source = $(if $(filter a0,$(STEPPING)),$(BUILD)/$(1)/final,$(BUILD)/$(1)_$(STEPPING))

# ---------------------------------------------------------------------------
# Views copied from the flow
# ---------------------------------------------------------------------------
vrf_slice_HANDOFF_COPIES := vrf_slice.gds vrf_slice.def vrf_slice.lef vrf_slice.v vrf_slice.spef \
                            $(foreach corner,$(HANDOFF_CORNERS),vrf_slice_$(corner).lib)
vrf_top_HANDOFF_COPIES   := vrf_top.gds vrf_top.def vrf_top.lef vrf_top.v vrf_top.spef

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS), \
                    $(addprefix $(call handoff_source,$(level))/,$($(level)_HANDOFF_COPIES)))
HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS), \
                    $(addprefix $(HANDOFF_DIR)/$(level)/,$($(level)_HANDOFF_COPIES)))

.PHONY: handoff handoff-inputs
handoff-inputs:
	@if [ -z "$(filter $(STEPPING),$(HANDOFF_STEPPINGS))" ]; then \
	  echo "handoff: STEPPING=$(STEPPING) is none of $(HANDOFF_STEPPINGS)"; exit 1; fi
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff $(STEPPING): missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff $(STEPPING): the final databases of this stepping are incomplete, nothing written"; exit 1; fi

# A copy is renewed only when its source is newer or of another size, so that
# the views written from it are not rewritten on every call.
$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: FORCE | handoff-inputs
	@mkdir -p $(@D)
	@source=$(call handoff_source,$(patsubst %/,%,$(dir $*)))/$(notdir $*); \
	if [ ! -e $@ ] || [ $$source -nt $@ ] || [ $$(stat -c %s $$source) != $$(stat -c %s $@) ]; then \
	  cp $$source $@.part && mv $@.part $@; fi

# ---------------------------------------------------------------------------
# Views written here
# ---------------------------------------------------------------------------

# The levels' library and macro settings, with the slice's views taken from
# the hand-off folder of the same stepping
handoff_views = $(subst $(BUILD)/vrf_slice/final/,$(HANDOFF_DIR)/vrf_slice/,$(1))
HANDOFF_LIBS_ss := $(SS_LIBS)
HANDOFF_LIBS_tt := $(TT_LIBS)
HANDOFF_LIBS_ff := $(FF_LIBS)
handoff_macro_libs = $(call handoff_views,$(filter-out $(SS_LIBS),$($(1)_LIB_FILES)))
handoff_corner_libs = $(HANDOFF_LIBS_$(2)) $(subst _ss.lib,_$(2).lib,$(call handoff_macro_libs,$(1)))

# Environment of one level's session: $(call handoff_env,LEVEL)
handoff_env = DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) LAYOUT_DIR=$(HANDOFF_LOGS) \
  THREADS=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' MACRO_LEFS='$(call handoff_views,$($(1)_MACRO_LEFS))' \
  HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_OUT=$@

# The session that writes $@: $(call handoff_session,LOG)
handoff_session = $(PNR) -exit -no_init -log $(1) $(FLOW_DIR)/handoff.tcl > /dev/null 2>&1 \
  || { rm -f $@; tail -20 $(1); echo "$@ failed: $(1)"; exit 1; }

HANDOFF_SCRIPTS := $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/setup.tcl $(wildcard constraints/*.sdc)

# Timing models of the top, each corner in a session of its own
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vrf_top/vrf_top_$(corner).lib)

$(HANDOFF_DIR)/vrf_top/vrf_top_%.lib: $(HANDOFF_DIR)/vrf_top/vrf_top.def $(HANDOFF_DIR)/vrf_top/vrf_top.spef \
  $(HANDOFF_DIR)/vrf_slice/vrf_slice_%.lib $(HANDOFF_DIR)/vrf_slice/vrf_slice.lef $(HANDOFF_SCRIPTS)
	@echo "vrf_top handoff model $*"
	@mkdir -p $(HANDOFF_LOGS)
	@cd $(CURDIR) && $(call handoff_env,vrf_top) SDC_FILES='$(filter-out %.layout.sdc,$(vrf_top_SDC_FILES))' VIEW_CORNER=$* \
	  VIEW_LIB_FILES='$(call handoff_corner_libs,vrf_top,$*)' \
	  $(call handoff_session,$(HANDOFF_LOGS)/vrf_top_$*.log)

# SDC of each mode as the level's final stage reads it, with SS and FF
# loaded and the budgets' reference register found on the routed tree
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(HANDOFF_DIR)/$(1)/$(1).def $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(filter $(HANDOFF_DIR)/%,$(call handoff_views,$($(1)_MACRO_LEFS) $($(1)_LIB_FILES) $($(1)_FAST_LIB_FILES))) \
  $(HANDOFF_SCRIPTS)
	@echo "$(1) handoff constraints $$*"
	@mkdir -p $(HANDOFF_LOGS)
	@cd $(CURDIR) && $$(call handoff_env,$(1)) SDC_FILES=$$< CORNERS='slow fast' \
	  LIB_FILES='$$(call handoff_views,$$($(1)_LIB_FILES))' FAST_LIB_FILES='$$(call handoff_views,$$($(1)_FAST_LIB_FILES))' \
	  $$(call handoff_session,$(HANDOFF_LOGS)/$(1).$$*.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

HANDOFF_CONSTRAINTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                         $(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc))

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_MODELS) $(HANDOFF_CONSTRAINTS)

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > $(@F).part && mv $(@F).part $(@F)

handoff: $(HANDOFF_DIR)/SHA256SUMS
	@echo "handoff $(STEPPING): $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR)"
