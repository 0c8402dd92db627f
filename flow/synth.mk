# ===========================================================================
# synth.mk: synthesis of each level, slot count and slice equivalence
# ===========================================================================

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
STAGE_SLOTS_TRIED := 2 3

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLICE_RTL := $(call design_files,designs/vrf_slice.json)
TOP_RTL   := $(call design_files,design.json)

# Libraries the synthesis reads, for the input stamps
SYNTH_CELL_LIBS := $(foreach flavour,LVT SLVT, \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# The top reads the hardened slice's slow view once layout has written it
SLICE_LIB ?= $(wildcard $(BUILD)/vrf_slice/layout/vrf_slice_ss.lib)

# A stamp holds the hashes of a stage's inputs and settings, and its date
# moves only when they change, so stages rerun on content and not on dates.
# The thread count is left out, because it does not change the netlist.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth-slice synth-top count-slots equiv-slice FORCE
FORCE:

synth-slice: $(BUILD)/vrf_slice/synth/netlist.v
synth-top:   $(BUILD)/vrf_top/synth/netlist.v

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------

SLICE_SYNTH_INPUTS := $(SLICE_RTL) constraints/vrf_slice.func.sdc constraints/vrf_slice.ports.sdc \
                      constraints/margins.sdc $(SYNTH_SCRIPT) $(SYNTH_CELL_LIBS) \
                      $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Settings of one slice synthesis: output folder, then extra words
slice_synth_words = top=vrf_slice out=$(1) sdc=constraints/vrf_slice.func.sdc \
                    rtl="$(SLICE_RTL)" libdir=$(ASAP7_LIB_DIR) macros=fakeram_256x128 $(2)

$(BUILD)/vrf_slice/synth/inputs.sha256: FORCE
	$(call write_stamp,$(SLICE_SYNTH_INPUTS),$(call slice_synth_words,,stages=1))

$(BUILD)/vrf_slice/synth/netlist.v: $(BUILD)/vrf_slice/synth/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) $(call slice_synth_words,$(@D),stages=1) threads=$(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# ---------------------------------------------------------------------------
# Staging slots
# ---------------------------------------------------------------------------

# The slot count is set here only, by a parameter of the slice, to size the
# outline. The chosen value then goes into the package.
define slot_rules
$(BUILD)/vrf_slice/slots$(1)/inputs.sha256: FORCE
	$$(call write_stamp,$$(SLICE_SYNTH_INPUTS),$$(call slice_synth_words,,parameter=STAGE_SLOTS=$(1)))

$(BUILD)/vrf_slice/slots$(1)/summary.txt: $(BUILD)/vrf_slice/slots$(1)/inputs.sha256
	$$(SYNTH) $$(SYNTH_SCRIPT) $$(call slice_synth_words,$$(@D),parameter=STAGE_SLOTS=$(1)) threads=$$(THREADS) \
	  > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
endef
$(foreach slots,$(STAGE_SLOTS_TRIED),$(eval $(call slot_rules,$(slots))))

count-slots: $(foreach slots,$(STAGE_SLOTS_TRIED),$(BUILD)/vrf_slice/slots$(slots)/summary.txt)
	@for slots in $(STAGE_SLOTS_TRIED); do \
	  printf 'STAGE_SLOTS=%s  ' $$slots; \
	  awk '$$1 == "cells" || $$1 == "flops" || $$1 == "area_um2" { printf "%s %s  ", $$1, $$2 } END { print "" }' \
	    $(BUILD)/vrf_slice/slots$$slots/summary.txt; \
	done

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/vrf_top.func.sdc constraints/vrf_top.ports.sdc \
                    constraints/vrf_top.crossings.sdc constraints/margins.sdc $(SYNTH_SCRIPT) \
                    $(SYNTH_CELL_LIBS) $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(SLICE_LIB)

top_synth_words = top=vrf_top out=$(1) sdc=constraints/vrf_top.func.sdc rtl="$(TOP_RTL)" \
                  libdir=$(ASAP7_LIB_DIR) macros=fakeram7_256x32 blackbox=vrf_slice \
                  $(if $(SLICE_LIB),boxlib=$(SLICE_LIB))

$(BUILD)/vrf_top/synth/inputs.sha256: FORCE
	$(call write_stamp,$(TOP_SYNTH_INPUTS),$(call top_synth_words,))

$(BUILD)/vrf_top/synth/netlist.v: $(BUILD)/vrf_top/synth/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) $(call top_synth_words,$(@D)) threads=$(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# ---------------------------------------------------------------------------
# Slice equivalence
# ---------------------------------------------------------------------------

# NETLIST is the synthesized netlist or the one that layout writes after
# global placement, with scan flops swapped in and the chains stitched.
NETLIST ?= $(BUILD)/vrf_slice/synth/netlist.v
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))

equiv-slice: $(BUILD)/vrf_slice/synth/netlist.v
	$(EQUIV) top=vrf_slice netlist=$(NETLIST) work=$(BUILD)/vrf_slice/equiv/$(EQUIV_NAME) \
	  stages=$(BUILD)/vrf_slice/synth/stages rtl="$(SLICE_RTL)" libdir=$(ASAP7_LIB_DIR) \
	  macros=fakeram_256x128 threads=$(THREADS)
