# ===========================================================================
# xprop.mk: four-state reset simulation of each level's netlist
# ===========================================================================

XPROP_DIR            := $(CHECKS_DIR)/xprop
XPROP_BROKEN_OUTPUT  := opnd_valid

# $(call xprop_run,FOLDER,LEVEL,NETLISTS[,bad]). With bad the run must fail.
define xprop_run
	@mkdir -p $(1)
	@for file in $(3); do test -s $$file || { echo "xprop: $$file is missing"; exit 1; }; done
	@printf '%s\n' tests/models/cells.sv $(CELL_MODELS) $(MACRO_MODELS) $(3) \
	  tests/xprop/xprop_$(2:vrf_%=%)_tb.sv > $(1)/files.f
	@$(SIM) $(SIM_LIST) $(1)/files.f $(SIM_ROOT) xprop_$(2:vrf_%=%)_tb > $(1)/xprop.log 2>&1; status=$$?; \
	  grep -E '^xprop|^ERROR' $(1)/xprop.log; \
	  if test $$status -eq 0 && grep -q '^xprop ' $(1)/xprop.log && ! grep -q '^ERROR' $(1)/xprop.log; \
	  then result=pass; else result=fail; fi; \
	  $(if $(4),test $$result = fail || { echo "xprop passed a flop without reset"; exit 1; }, \
	    test $$result = pass || { echo "$(2) xprop failed: $(1)/xprop.log"; exit 1; })
endef

.PHONY: xprop xprop-vrf_slice xprop-vrf_top xprop-bad-input

xprop: xprop-vrf_slice xprop-vrf_top

xprop-vrf_slice: $(CELL_MODELS)
	$(call xprop_run,$(XPROP_DIR)/vrf_slice,vrf_slice,$(CHECK_NETLIST_vrf_slice))

xprop-vrf_top: $(CELL_MODELS)
	$(call xprop_run,$(XPROP_DIR)/vrf_top,vrf_top,$(CHECK_NETLIST_vrf_slice) $(CHECK_NETLIST_vrf_top))

# A copy of the slice netlist whose opnd_valid flop has lost its reset must
# fail.
xprop-bad-input: $(CELL_MODELS)
	@mkdir -p $(XPROP_DIR)/bad_input
	@$(PYTHON) tests/xprop/drop_reset.py $(CHECK_NETLIST_vrf_slice) vrf_slice $(XPROP_BROKEN_OUTPUT) \
	  $(XPROP_DIR)/bad_input/vrf_slice.v
	$(call xprop_run,$(XPROP_DIR)/bad_input,vrf_slice,$(XPROP_DIR)/bad_input/vrf_slice.v,bad)
