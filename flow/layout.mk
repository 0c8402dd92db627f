# ===========================================================================
# layout.mk: floorplan, grid and placement of each level
# ===========================================================================

PLATFORM_DIR                      ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR                          := $(CURDIR)/flow
PLACE_THREADS                     ?= 8
PICTURE_RESOLUTION                ?= 0.3
PICTURE_LAYERS                    ?= M3 M4
vrf_top_PICTURE_RESOLUTION        := 0.6
LIB_DIR                           := $(PLATFORM_DIR)/lib/NLDM

# Repairs use neither scan flops nor clock gates, which the netlist places
# itself, and keep off the kit's weakest drives. They add no SLVT cell, so
# the SLVT share stays where synthesis left it, under the 28% limit.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL

# Setup is signed off at SS, so every stage times at SS alone.
SS_LIBS := $(foreach flavor,LVT RVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)

# Hold is signed off at SS and FF, so the clock tree and later stages time
# both. Timing views are written at SS, TT and FF.
corner_libs = $(foreach flavor,LVT RVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

# ---------------------------------------------------------------------------
# Clock tree, routing and finish, for both levels
# ---------------------------------------------------------------------------
HOLD_CORNER                       ?= FF
CTS_BUFFER                        := BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW                      := 20
CLOCK_WIRE_LAYER                  := M5
MACRO_CLOCK_PIN                   := clk
SETUP_MARGIN                      := 10
HOLD_CELLS                        := HB*xp67_ASAP7_75t_L
HOLD_BUFFER_PERCENT               := 60
ROUTING_ADJUSTMENT                := 0.25
ROUTE_THREADS                     := 8
FILL_CELLS                        := $(foreach flavor,R L SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
GDS_TECH                          := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS                         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                                     $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS                          := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The platform ships no layout of its fakeram macros, so they stay black
# boxes in the GDS.
GDS_ALLOW_EMPTY                   := ^fakeram.*

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------
vrf_slice_NETLIST                 ?= $(BUILD)/vrf_slice/synth/netlist.v
vrf_slice_SDC_FILES               ?= constraints/vrf_slice.func.sdc
vrf_slice_MACRO_LEFS              := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
vrf_slice_LIB_FILES               := $(SS_LIBS) $(LIB_DIR)/fakeram_256x128.lib
vrf_slice_FAST_LIB_FILES          := $(FF_LIBS) $(LIB_DIR)/fakeram_256x128.lib
vrf_slice_VIEW_LIBS_ss            := $(vrf_slice_LIB_FILES)
vrf_slice_VIEW_LIBS_tt            := $(TT_LIBS) $(LIB_DIR)/fakeram_256x128.lib
vrf_slice_VIEW_LIBS_ff            := $(vrf_slice_FAST_LIB_FILES)
vrf_slice_GDS_CELLS               := $(CELL_GDS)

# floorplan
vrf_slice_CORE_UTILIZATION        := 48
vrf_slice_CORE_ASPECT             := 0.813
vrf_slice_SPARE_SHARE             := 3.3
vrf_slice_CORE_MARGIN             := 1.08
vrf_slice_MACRO_MASTER            := fakeram_256x128
vrf_slice_MACRO_CHANNEL           := 8.0
vrf_slice_MACRO_HALO              := 1.08
vrf_slice_SOUTH_SHARE             := 0.62
vrf_slice_READ_PIN_SPAN           := 36.7
vrf_slice_CHANNEL_MOUTH           := 4.32
vrf_slice_CHANNEL_DENSITY         := 25
vrf_slice_PIN_LAYER_NS            := M5
vrf_slice_PIN_LAYER_EW            := M4
vrf_slice_MIN_ROUTING_LAYER       := M2
vrf_slice_MAX_ROUTING_LAYER       := M6
vrf_slice_MIN_CLOCK_LAYER         := M4

# grid
vrf_slice_PDN_TCL                 := $(FLOW_DIR)/grid_slice.tcl
vrf_slice_TAP_DISTANCE            := 25

# spare cells
vrf_slice_SPARE_PITCH             := 24
vrf_slice_SPARE_LATTICE           := square
vrf_slice_SPARE_CLOCK             := clk
vrf_slice_SPARE_CELLS             := SDFHx1 NAND2x1 NOR2x1 NAND4xp75 NOR4xp75 INVx1 INVx1 AOI22x1 OAI22x1 TIELOx1

# scan
vrf_slice_SCAN_CHAINS             := clk:0,1,2,3,4,5,6,7

# repair
vrf_slice_HOLD_MARGIN             := 5

# placement
vrf_slice_PLACE_DENSITY           := 0.62
vrf_slice_SCAN_ENABLE_FANOUT      := 24
vrf_slice_TEST_MODE_PORTS         := scan_en
vrf_slice_ECO_TEST_PORTS          := scan_en
vrf_slice_ECO_REPAIR_NETS         := all

# abstract
# The top's M7 straps cross the slice at 2.0 um + k x 10.8 um (VDD) and
# 1.088 um further (VSS). The supply straps of the abstract are cut midway
# between those pairs, so that no cut lies under a strap.
vrf_slice_PIN_SEGMENTS            := M6 10.8 7.944

# routing
# Global route keeps 15% of the M3 to M6 tracks in hand, not 25%: the detailed
# router filled 1% of their gcell edges to 89% to 100% without a violation.
vrf_slice_LAYER_ADJUSTMENTS       := M3-M6 0.15

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
vrf_top_NETLIST                   ?= $(BUILD)/vrf_top/synth/netlist.v
vrf_top_SDC_FILES                 ?= constraints/vrf_top.func.sdc constraints/vrf_top.layout.sdc
vrf_top_MACRO_LEFS                := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BUILD)/vrf_slice/final/vrf_slice.lef
vrf_top_LIB_FILES                 := $(SS_LIBS) $(LIB_DIR)/fakeram7_256x32.lib $(BUILD)/vrf_slice/final/vrf_slice_ss.lib
vrf_top_FAST_LIB_FILES            := $(FF_LIBS) $(LIB_DIR)/fakeram7_256x32.lib $(BUILD)/vrf_slice/final/vrf_slice_ff.lib
vrf_top_GDS_CELLS                 := $(CELL_GDS) $(BUILD)/vrf_slice/final/vrf_slice.gds

# clock tree
vrf_top_BLOCK_CLOCK               := $(BUILD)/vrf_slice/final/vrf_slice.clock
# The tree stage aims the middle of each slice's port registers this many ps
# from the top's mean on its placement estimate. The routed tree brings the
# top's mean 15 ps earlier than that estimate and the slices' clock pins
# about 7 ps earlier, so the aim lies 10 ps before the mean (specification,
# section 2.3).
vrf_top_CLOCK_AIM                 := -10

# floorplan
vrf_top_DIE_ASPECT                := 3.0
vrf_top_CORE_MARGIN               := 2.16
vrf_top_SLICE_GAP                 := 6.9
vrf_top_PORT_BAND                 := 3.24
vrf_top_BLOCK_MASTER              := vrf_slice
vrf_top_MACRO_MASTER              := fakeram7_256x32
vrf_top_MACRO_CHANNEL             := 8.0
vrf_top_MACRO_HALO                := 1.08
vrf_top_SOUTH_SHARE               := 0.5
vrf_top_PIN_LAYER_NS              := M5
vrf_top_PIN_LAYER_EW              := M4
vrf_top_MIN_ROUTING_LAYER         := M2
vrf_top_MAX_ROUTING_LAYER         := M7
vrf_top_MIN_CLOCK_LAYER           := M4

# grid
vrf_top_PDN_TCL                   := $(FLOW_DIR)/grid_top.tcl
vrf_top_TAP_DISTANCE              := 25

# spare cells
# The reach, not the share, sets the number of groups over the sparse top
vrf_top_SPARE_SHARE               := 2.5
vrf_top_SPARE_PITCH               := 24
vrf_top_SPARE_LATTICE             := diamond
vrf_top_SPARE_CLOCK               := clk
vrf_top_SPARE_CELLS               := SDFHx1 NAND2x1 NOR2x1 AOI22x1 INVx1 TIELOx1

# scan
vrf_top_SCAN_CHAINS               := clk:32,33,34 reg_clk:35

# repair
# The top's input-port registers are held against the top's mean clock
# arrival. Timed flat, the mean of all registers lies about 7 ps away, so
# the top keeps 10 ps of hold in hand where the slice keeps 5.
vrf_top_HOLD_MARGIN               := 10

# placement
vrf_top_PLACE_DENSITY             := 0.55
vrf_top_SCAN_ENABLE_FANOUT        := 24
vrf_top_TEST_MODE_PORTS           := scan_mode scan_en
# The routed scan-enable tree is repaired with scan_en freed alone, and
# only its own nets. One buffer of it drove 45 SE pins at 0.38 ns (limit
# 0.32) in sign-off.
vrf_top_ECO_TEST_PORTS            := scan_en
vrf_top_ECO_REPAIR_NETS           := test

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
LAYOUT_SETTINGS := NETLIST SDC_FILES MACRO_LEFS LIB_FILES CORE_UTILIZATION CORE_ASPECT \
  SPARE_SHARE CORE_MARGIN MACRO_MASTER MACRO_CHANNEL MACRO_HALO SOUTH_SHARE PIN_LAYER_NS \
  PIN_LAYER_EW MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PDN_TCL TAP_DISTANCE \
  SCAN_CHAINS PLACE_DENSITY SCAN_ENABLE_FANOUT DIE_ASPECT SLICE_GAP PORT_BAND BLOCK_MASTER \
  SPARE_PITCH SPARE_LATTICE SPARE_CLOCK SPARE_CELLS READ_PIN_SPAN CHANNEL_MOUTH CHANNEL_DENSITY FAST_LIB_FILES \
  TEST_MODE_PORTS ECO_TEST_PORTS ECO_REPAIR_NETS BLOCK_CLOCK CLOCK_AIM HOLD_MARGIN LAYER_ADJUSTMENTS PIN_SEGMENTS

# Settings that each stage reads, beside those that every stage reads
COMMON_SETTINGS    := NETLIST SDC_FILES MACRO_LEFS LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      MIN_CLOCK_LAYER
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT SPARE_SHARE CORE_MARGIN MACRO_MASTER \
                      MACRO_CHANNEL MACRO_HALO SOUTH_SHARE PIN_LAYER_NS PIN_LAYER_EW DIE_ASPECT \
                      SLICE_GAP PORT_BAND BLOCK_MASTER READ_PIN_SPAN CHANNEL_MOUTH \
                      CHANNEL_DENSITY
PDN_SETTINGS       := PDN_TCL TAP_DISTANCE MACRO_HALO
PLACE_SETTINGS     := PLACE_DENSITY
STITCH_SETTINGS    := SCAN_CHAINS SCAN_ENABLE_FANOUT SPARE_SHARE SPARE_PITCH SPARE_LATTICE SPARE_CLOCK SPARE_CELLS \
                      MACRO_HALO BLOCK_MASTER
TREE_SETTINGS      := FAST_LIB_FILES TEST_MODE_PORTS BLOCK_CLOCK CLOCK_AIM CTS_BUFFER CTS_MAX_SKEW CLOCK_WIRE_LAYER MACRO_CLOCK_PIN \
                      SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_BUFFER_PERCENT HOLD_REPAIR_OPTIONS
ROUTE_SETTINGS     := FAST_LIB_FILES ECO_TEST_PORTS ECO_REPAIR_NETS CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
                      HOLD_BUFFER_PERCENT HOLD_REPAIR_OPTIONS ROUTING_ADJUSTMENT \
                      LAYER_ADJUSTMENTS ROUTE_THREADS
FINISH_SETTINGS    := FAST_LIB_FILES CLOCK_WIRE_LAYER FILL_CELLS PIN_SEGMENTS

# Settings that are the same at both levels
GLOBAL_SETTINGS    := CTS_BUFFER CTS_MAX_SKEW CLOCK_WIRE_LAYER MACRO_CLOCK_PIN SETUP_MARGIN \
                      HOLD_CELLS HOLD_BUFFER_PERCENT HOLD_REPAIR_OPTIONS ROUTING_ADJUSTMENT \
                      ROUTE_THREADS FILL_CELLS

# Stages that time SS and FF in one session
TREE_STAGES        := 8_cts 9_groute 10_droute 11_eco 12_finish 12_clock

# Environment of one level's stage: $(call stage_env,LEVEL,STAGE)
stage_env = $(foreach v,$(LAYOUT_SETTINGS),$(v)='$($(1)_$(v))') DESIGN=$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) LAYOUT_DIR=$(BUILD)/$(1)/layout \
  FINAL_DIR=$(BUILD)/$(1)/final THREADS=$(PLACE_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' OPENROAD=$(OPENROAD) \
  $(foreach v,$(GLOBAL_SETTINGS),$(v)='$($(v))') \
  $(if $(filter $(2),$(TREE_STAGES)),CORNERS='slow fast') \
  $(if $(filter 13_view_%,$(2)),VIEW_CORNER=$(2:13_view_%=%) VIEW_LIB_FILES='$($(1)_VIEW_LIBS_$(2:13_view_%=%))')

# A stage reruns when the content of its inputs, of the level's constraints
# (which every stage reads) or of the settings that it reads changes: its
# signature file is rewritten only then, so its date moves only then. The
# inputs are made first but their dates are not looked at.
# $(call stage,LEVEL,STAGE,SCRIPT,INPUT FILES,SETTINGS[,PRODUCT]), the
# product being the stage database unless named.
define stage
$(BUILD)/$(1)/layout/$(2).sig: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/read_views.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/$(3) $(4) \
	     $($(1)_SDC_FILES) 2> /dev/null; \
	   echo "$(foreach v,$(COMMON_SETTINGS) $(filter-out $(GLOBAL_SETTINGS),$(5)),$(v)='$($(1)_$(v))') \
	     $(foreach v,$(filter $(GLOBAL_SETTINGS),$(5)),$(v)='$($(v))') $(DONT_USE_CELLS) $(PLACE_THREADS)"; \
	 } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/layout/$(2).$(or $(6),odb): $(BUILD)/$(1)/layout/$(2).sig
	@echo "$(1) $(2)"
	@cd $(CURDIR) && $(call stage_env,$(1),$(2)) $(PNR) -exit -no_init \
	  -log $(BUILD)/$(1)/layout/$(2).log $(FLOW_DIR)/$(3) > /dev/null 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/$(1)/layout/$(2).log; \
	       echo "$(1) $(2) failed: $(BUILD)/$(1)/layout/$(2).log"; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/layout/$(2).$(or $(6),odb)
.PHONY: $(1)-$(2)
endef

# $(call picture,LEVEL,DEF,PNG,LAYERS,LOG): cells and macros without LAYERS
define picture
	@cd $(CURDIR) && PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$($(1)_MACRO_LEFS)' \
	  PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_RESOLUTION=$(or $($(1)_PICTURE_RESOLUTION),$(PICTURE_RESOLUTION)) \
	  PICTURE_LAYERS='$(4)' QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $(FLOW_DIR)/picture.tcl > $(5) 2>&1
endef

# Views that a level's flow builds for another level (the slice's abstract
# and timing views at the top). Every stage that times the design reads
# them, so each of those stages reruns when they change.
built_views = $(filter $(BUILD)/%,$($(1)_MACRO_LEFS) $($(1)_LIB_FILES) $($(1)_FAST_LIB_FILES))

define level
$(call stage,$(1),1_floorplan,floorplan.tcl,$(FLOW_DIR)/floorplan.py $($(1)_NETLIST) $($(1)_SDC_FILES) \
  $(filter $(BUILD)/%,$($(1)_MACRO_LEFS) $($(1)_LIB_FILES)),$(FLOORPLAN_SETTINGS))
$(call stage,$(1),2_pdn,pdn.tcl,$(BUILD)/$(1)/layout/1_floorplan.odb $($(1)_PDN_TCL),$(PDN_SETTINGS))
$(call stage,$(1),3_scan,scan_swap.tcl,$(BUILD)/$(1)/layout/2_pdn.odb)
$(call stage,$(1),4_gplace,place.tcl,$(BUILD)/$(1)/layout/3_scan.odb $(call built_views,$(1)),$(PLACE_SETTINGS))
$(call stage,$(1),5_stitch,stitch.tcl,$(BUILD)/$(1)/layout/4_gplace.odb $(FLOW_DIR)/scan_trace.tcl \
  $(FLOW_DIR)/scan_chains.py $(call built_views,$(1)),$(STITCH_SETTINGS))
$(call stage,$(1),6_check,check.tcl,$(BUILD)/$(1)/layout/5_stitch.odb $(FLOW_DIR)/scan_trace.tcl \
  $(FLOW_DIR)/check_floorplan.py $(BUILD)/$(1)/layout/1_floorplan.odb signoff/$(1).limits.toml,$(LAYOUT_SETTINGS),rpt)

$(call stage,$(1),8_cts,cts.tcl,$(BUILD)/$(1)/layout/5_stitch.odb $(FLOW_DIR)/scan_trace.tcl \
  $(call built_views,$(1)) $($(1)_BLOCK_CLOCK),$(TREE_SETTINGS))
$(call stage,$(1),9_groute,groute.tcl,$(BUILD)/$(1)/layout/8_cts.odb $(call built_views,$(1)),$(ROUTE_SETTINGS))
$(call stage,$(1),10_droute,droute.tcl,$(BUILD)/$(1)/layout/9_groute.odb $(FLOW_DIR)/route_steps.tcl \
  $(call built_views,$(1)),$(ROUTE_SETTINGS))
$(call stage,$(1),11_eco,eco.tcl,$(BUILD)/$(1)/layout/10_droute.odb $(FLOW_DIR)/route_steps.tcl \
  $(call built_views,$(1)),$(ROUTE_SETTINGS))
$(call stage,$(1),12_finish,finish.tcl,$(BUILD)/$(1)/layout/11_eco.odb $(FLOW_DIR)/route_steps.tcl \
  $(FLOW_DIR)/pin_segments.py $(call built_views,$(1)),$(FINISH_SETTINGS))

$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).lef \
  $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/layout/12_finish.odb
	@test -s $$@

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def $(FLOW_DIR)/gds.py $(filter $(BUILD)/%,$($(1)_GDS_CELLS))
	@echo "$(1) gds"
	@GDS_LEFS='$(CELL_LEFS) $($(1)_MACRO_LEFS)' GDS_CELLS='$($(1)_GDS_CELLS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(GDS_TECH) $$@ $$< $(1) > $(BUILD)/$(1)/final/gds.log 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).def $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/read_views.tcl
	$(call picture,$(1),$$<,$$@,$(PICTURE_LAYERS),$(BUILD)/$(1)/final/picture.log)

# Hold buffers by the endpoint class that they serve, on the final extraction
# (placement estimates without it) at FF, or at SS with HOLD_CORNER=SS. The
# step that added each buffer is read from the stage databases.
$(1)-hold-classes:
	@cd $(CURDIR) && $(call stage_env,$(1),hold) THREADS=$(THREADS) HOLD_CORNER=$(HOLD_CORNER) \
	  $(if $(filter SS,$(HOLD_CORNER)),HOLD_LIB_FILES='$($(1)_LIB_FILES)') HOLD_DEF=$(BUILD)/$(1)/final/$(1).def \
	  HOLD_SPEF=$(wildcard $(BUILD)/$(1)/final/$(1).spef) \
	  HOLD_STAGE_DEFS='stitch=$(BUILD)/$(1)/layout/5_stitch.def cts=$(BUILD)/$(1)/layout/8_cts.def \
	    groute=$(BUILD)/$(1)/layout/9_groute.def eco=$(BUILD)/$(1)/layout/11_eco.def' \
	  $(OPENROAD) -exit -no_init $(FLOW_DIR)/hold_classes.tcl > $(BUILD)/$(1)/final/hold_classes_$(HOLD_CORNER).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/hold_classes_$(HOLD_CORNER).log; echo "$(1) hold classes failed"; exit 1; }
	@sed -n '/^hold buffers/,$$$$p' $(BUILD)/$(1)/final/hold_classes_$(HOLD_CORNER).log

$(1)-cts: $(1)-8_cts
$(1)-groute: $(1)-9_groute
$(1)-droute: $(1)-10_droute
$(1)-final: $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).png

$(1)-floorplan: $(1)-1_floorplan
$(1)-pdn: $(1)-2_pdn
$(BUILD)/$(1)/layout/5_stitch.png: $(BUILD)/$(1)/layout/5_stitch.odb
	$(call picture,$(1),$(BUILD)/$(1)/layout/5_stitch.def,$$@,,$(BUILD)/$(1)/layout/picture.log)

$(1)-place: $(1)-5_stitch $(BUILD)/$(1)/layout/5_stitch.png
$(1)-check: $(1)-6_check

# constraints and taps of the placed level, before routing
$(1)-early: $(1)-5_stitch
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/layout/5_stitch.def

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-check $(1)-early $(1)-cts $(1)-groute $(1)-droute $(1)-final \
  $(1)-hold-classes
endef

$(eval $(call level,vrf_slice))
$(eval $(call level,vrf_top))

# The top's long buses run on M5 to M7
$(BUILD)/vrf_top/final/vrf_top_buses.png: $(BUILD)/vrf_top/final/vrf_top.def $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/read_views.tcl
	$(call picture,vrf_top,$<,$@,M5 M6 M7,$(BUILD)/vrf_top/final/picture_buses.log)
vrf_top-final: $(BUILD)/vrf_top/final/vrf_top_buses.png

# ---------------------------------------------------------------------------
# Slice views for the top
# ---------------------------------------------------------------------------
$(eval $(call stage,vrf_slice,7_abstract,abstract.tcl,$(BUILD)/vrf_slice/layout/5_stitch.odb,,lef))
$(BUILD)/vrf_slice/layout/vrf_slice.lef $(BUILD)/vrf_slice/layout/vrf_slice_ss.lib: $(BUILD)/vrf_slice/layout/7_abstract.lef
	@test -s $@
vrf_slice-abstract: vrf_slice-7_abstract
.PHONY: vrf_slice-abstract

# Clock latency of the port registers, for the top's tree (read from the
# final extraction, which the finish stage writes)
$(eval $(call stage,vrf_slice,12_clock,block_clock.tcl,$(BUILD)/vrf_slice/layout/12_finish.odb,,clock))
$(BUILD)/vrf_slice/final/vrf_slice.clock: $(BUILD)/vrf_slice/layout/12_clock.clock
	@test -s $@

# Final views, each corner's in a session of its own
$(foreach corner,ss tt ff,$(eval $(call stage,vrf_slice,13_view_$(corner),views.tcl, \
  $(BUILD)/vrf_slice/layout/12_finish.odb,VIEW_LIBS_$(corner),lib)))
$(BUILD)/vrf_slice/final/vrf_slice_%.lib: $(BUILD)/vrf_slice/layout/13_view_%.lib
	@test -s $@
vrf_slice-views: $(foreach corner,ss tt ff,$(BUILD)/vrf_slice/final/vrf_slice_$(corner).lib) \
  $(BUILD)/vrf_slice/final/vrf_slice.lef $(BUILD)/vrf_slice/final/vrf_slice.gds
.PHONY: vrf_slice-views

.PHONY: layout layout-check layout-early layout-final FORCE
layout: vrf_slice-place vrf_top-place
layout-final: vrf_slice-final vrf_slice-views vrf_top-final
layout-check: vrf_slice-check vrf_top-check
layout-early: vrf_slice-early vrf_top-early
FORCE:
