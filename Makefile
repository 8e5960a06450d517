# ============================================================================
# Makefile  Synthesis and layout of the Lilypad-TFU levels
# ============================================================================

BUILD           ?= build
THREADS         ?= 8
SIGNOFF_HOME    ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
SIGNOFF_SDC_DIR ?= $(SIGNOFF_HOME)

ifndef FLOW_HOME
$(error FLOW_HOME must name the installed flow, which holds the ASAP7 platform)
endif

include flow/common/platform.mk
include tools/tools.mk

.PHONY: all slice top slice_synth slice_gplace slice_place slice_cts slice_grt \
        slice_route slice_final slice_views top_synth top_place top_cts top_grt \
        top_route top_final ci_flow images clean_slice clean_top FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: slice top

# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------

WRAPPERS              := $(wildcard rtl/tfu_ram_*.sv rtl/tfu_rf_*.sv) \
                         rtl/tfu_clock_gate.sv rtl/tfu_sync.sv
SLICE_MACROS          := fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
TOP_MACROS            := fakeram_256x128 fakeram7_64x256

RTL_FILES_tfu_slice   ?= $(filter-out rtl/tfu_top%,$(wildcard rtl/*.sv))
RTL_FILES_tfu_top     ?= $(wildcard rtl/tfu_top*.sv) $(WRAPPERS)
RESET_INPUTS_tfu_slice := core_rst_n
SDC_tfu_slice         ?= constraints/tfu_slice.sdc
SDC_tfu_top           ?= constraints/tfu_top.sdc
SYNTH_SDC_tfu_slice   ?= $(SDC_tfu_slice)
SYNTH_SDC_tfu_top     ?= $(SDC_tfu_top)
SDC_FILES_tfu_slice   ?= $(SDC_tfu_slice)
SDC_FILES_tfu_top     ?= $(SDC_tfu_top) constraints/tfu_top_crossings.sdc constraints/tfu_top_flow.sdc

SLICE_VIEWS           := $(BUILD)/tfu_slice/views
VIEW_FILES_tfu_top    := $(SLICE_VIEWS)/tfu_slice.lef $(SLICE_VIEWS)/tfu_slice_SS.lib
MACRO_LIBS_tfu_slice  := $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS_tfu_slice  := $(foreach m,$(SLICE_MACROS),$(LEF_DIR)/$(m).lef)
MACRO_LIBS_tfu_top    := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
                         $(SLICE_VIEWS)/tfu_slice_SS.lib
FAST_MACRO_LIBS_tfu_top := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
                         $(SLICE_VIEWS)/tfu_slice_FF.lib
GDS_FILES_tfu_top     := $(BUILD)/tfu_slice/6_final.gds
MACRO_LEFS_tfu_top    := $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) \
                         $(SLICE_VIEWS)/tfu_slice.lef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the md5 sums of its inputs and, as a last line, of the
# settings that its stages get. Its text is compared when make first looks at
# the stamp (second expansion), and the stamp is written again only when that
# text has changed. A touched but unchanged input therefore rebuilds nothing,
# and make -n on a built tree lists nothing. Paths in the build folder are
# written as build/, so that a tree read under another path stays current.
.SECONDEXPANSION:

stamp_path     = sed 's|  $(BUILD)/|  build/|'
stamp_settings = echo '$(subst $(BUILD)/,build/,$(1))' | md5sum | sed 's/-$$/settings/'
stamp_text     = { md5sum $(1) | $(stamp_path); $(if $(2),$(call stamp_settings,$(2));) }

# stamp_changed: stamp, inputs, settings. FORCE when the stamp is missing or
# its text differs from the inputs' text now.
stamp_changed = $(shell { $(call stamp_text,$(2),$(3)); } 2> /dev/null | cmp -s - $(1) || echo FORCE)

define stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@$(stamp_path) -i $@.new
	$(if $(2),@$(call stamp_settings,$(2)) >> $@.new)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# A record is the same text for a single step, written when the step ends.
# The step is forced when its record differs. A missing record counts as
# current, because a tree built before records were kept has none, and a
# step that has never run is made anyway.
record_changed = $(if $(wildcard $(1)),$(call stamp_changed,$(1),$(2),$(3)))

define record
	@$(call stamp_text,$(2),$(3)) > $(1)
endef

# Inputs of the synthesis stamp and the layout stamp of a level
synth_inputs = $(RTL_FILES_$(1)) $(SDC_FILES_$(1)) $(VIEW_FILES_$(1)) tools/synth.tcl

# Shared scripts, level scripts and constraints. Each stage also keeps a
# record of its own script, so that a change there reruns that stage and the
# later ones.
STAGE_SCRIPTS := $(wildcard flow/common/[0-9]_*)

flow_inputs   = $(filter-out %/image.tcl $(STAGE_SCRIPTS),$(wildcard flow/common/*.tcl flow/common/*.py flow/$(1)/*)) \
                $(wildcard tools/hooks/*.tcl) $(HOOK_FILES_$(1)) $(SDC_FILES_$(1)) $(VIEW_FILES_$(1))
flow_settings = $(STAGE_ENV_$(1)) $(ROUTE_ENV_$(1))

$(BUILD)/%/synth.inputs: $$(call stamp_changed,$$@,$$(call synth_inputs,$$*))
	$(call stamp,$(call synth_inputs,$*))

$(BUILD)/%/flow.inputs: $$(call stamp_changed,$$@,$$(call flow_inputs,$$*),$$(call flow_settings,$$*))
	$(call stamp,$(call flow_inputs,$*),$(call flow_settings,$*))

# stage_changed, stage_record: level, stage, script when not the shared one
stage_script   = $(or $(3),flow/common/$(2).tcl)
stage_changed  = $(call record_changed,$(BUILD)/$(1)/$(2).inputs,$(call stage_script,$(1),$(2),$(3)))
stage_record   = $(call record,$(BUILD)/$(1)/$(2).inputs,$(call stage_script,$(1),$(2),$(3)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

STAGE_ENV_tfu_slice = DESIGN=tfu_slice RESULTS_DIR=$(BUILD)/tfu_slice \
  LEVEL_DIR=flow/tfu_slice THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tfu_slice)" \
  LIB_FILES="$(LIBS_SS)" MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)" \
  SDC_FILE=$(SDC_tfu_slice) TAP_CELL=$(TAP_CELL) SCAN_FLOP=$(SCAN_FLOP) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PYTHON=$(PYTHON) SIGNAL_LAYERS=M2-M5 \
  SCAN_PLAN="core_clk:8" SCAN_OUT_BUFFER=$(SCAN_OUT_BUFFER) PLACE_DENSITY=0.65

STAGE_ENV_tfu_top = DESIGN=tfu_top RESULTS_DIR=$(BUILD)/tfu_top \
  LEVEL_DIR=flow/tfu_top THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tfu_top)" \
  LIB_FILES="$(LIBS_SS)" MACRO_LIB_FILES="$(MACRO_LIBS_tfu_top)" \
  SDC_FILE=$(SDC_tfu_top) TAP_CELL=$(TAP_CELL) SCAN_FLOP=$(SCAN_FLOP) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PYTHON=$(PYTHON) SIGNAL_LAYERS=M2-M7 \
  SCAN_PLAN="core_clk:8 reg_clk:1" SCAN_OUT_BUFFER=$(SCAN_OUT_BUFFER) PLACE_DENSITY=0.65 \
  FLOW_SDC_FILE=constraints/tfu_top_flow.sdc

# From the clock tree on, each stage loads the fast corner beside the slow.
ROUTE_ENV_tfu_slice = FAST_LIB_FILES="$(LIBS_FF)" \
  FAST_MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)" CTS_MAX_SKEW=40 CTS_BUF_DISTANCE=40 CLOCK_LAYERS=M4-M5 \
  MACRO_EARLY_PS=60 SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=5 ROUTE_WNS_LIMIT_PS=30

# The slices' clock pins lead the top's registers by the slice's own mean
# clock arrival at the slow corner (239.8 ps at sign-off, run 013). Sign-off
# read the top's input hold paths about 4 ps worse than the routed repair, so
# the top keeps 8 ps of hold there (run 018).
ROUTE_ENV_tfu_top = FAST_LIB_FILES="$(LIBS_FF)" \
  FAST_MACRO_LIB_FILES="$(FAST_MACRO_LIBS_tfu_top)" CTS_MAX_SKEW=40 CLOCK_LAYERS=M4-M7 \
  MACRO_EARLY_PS=60 BLOCK_EARLY_PS=240 SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=5 ROUTE_WNS_LIMIT_PS=30 \
  ROUTED_HOLD_MARGIN_PS=8

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.inputs
	$(call run_synth,$*)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/flow.inputs $$(call stage_changed,$$*,2_1_floorplan)
	$(call run_stage,$*,2_1_floorplan)
	$(call stage_record,$*,2_1_floorplan)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_1_floorplan.odb $$(call stage_changed,$$*,2_2_pdn)
	$(call run_stage,$*,2_2_pdn)
	$(call stage_record,$*,2_2_pdn)

$(BUILD)/%/2_3_scan.odb: $(BUILD)/%/2_2_pdn.odb $$(call stage_changed,$$*,2_3_scan)
	$(call run_stage,$*,2_3_scan)
	$(call stage_record,$*,2_3_scan)

$(BUILD)/%/3_1_gplace.odb: $(BUILD)/%/2_3_scan.odb $$(call stage_changed,$$*,3_1_gplace)
	$(call run_stage,$*,3_1_gplace)
	$(call stage_record,$*,3_1_gplace)

$(BUILD)/%/3_2_place.odb: $(BUILD)/%/3_1_gplace.odb $$(call stage_changed,$$*,3_2_place)
	$(call run_stage,$*,3_2_place)
	$(call stage_record,$*,3_2_place)

$(BUILD)/%/4_1_cts.odb: $(BUILD)/%/3_2_place.odb $$(call stage_changed,$$*,4_1_cts)
	$(call run_stage,$*,4_1_cts,$(ROUTE_ENV_$*))
	$(call stage_record,$*,4_1_cts)

# The top loads the slice's fast view from the clock tree on.
$(BUILD)/tfu_top/4_1_cts.odb: $(SLICE_VIEWS)/tfu_slice_FF.lib

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_1_cts.odb $$(call stage_changed,$$*,5_1_grt)
	$(call run_stage,$*,5_1_grt,$(ROUTE_ENV_$*))
	$(call stage_record,$*,5_1_grt)

$(BUILD)/%/5_2_drt.odb: $(BUILD)/%/5_1_grt.odb $$(call stage_changed,$$*,5_2_drt)
	$(call run_stage,$*,5_2_drt,$(ROUTE_ENV_$*))
	$(call stage_record,$*,5_2_drt)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def: $(BUILD)/%/5_2_drt.odb $$(call stage_changed,$$*,6_final)
	$(call run_stage,$*,6_final,$(ROUTE_ENV_$*) FILL_CELLS="$(FILL_CELLS)")
	$(call stage_record,$*,6_final)

# The GDS is streamed again whenever the final DEF or a merged layout
# changes.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $$(GDS_FILES_$$*) $$(call stage_changed,$$*,6_gds,flow/common/6_gds.py)
	@echo "$*: 6_gds"
	@$(STAGE_ENV_$*) GDS_FILES="$(CELL_GDS) $(GDS_FILES_$*)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON) flow/common/6_gds.py $< $@ > $(BUILD)/$*/logs/6_gds.log 2>&1 || \
	  { tail -n 20 $(BUILD)/$*/logs/6_gds.log; exit 1; }
	$(call stage_record,$*,6_gds,flow/common/6_gds.py)

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

VIEW_CORNERS := SS TT FF

# The abstract comes with the slow corner's session.
$(SLICE_VIEWS)/tfu_slice.lef: $(SLICE_VIEWS)/tfu_slice_SS.lib

$(SLICE_VIEWS)/tfu_slice_%.lib: $(BUILD)/tfu_slice/6_final.odb $$(call stage_changed,tfu_slice,7_views_$$*,flow/common/7_views.tcl)
	$(call run_views,tfu_slice,$*,$(LIBS_$*))
	$(call stage_record,tfu_slice,7_views_$*,flow/common/7_views.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

slice_synth:  $(BUILD)/tfu_slice/1_synth.v
slice_gplace: $(BUILD)/tfu_slice/3_1_gplace.odb
slice_place:  $(BUILD)/tfu_slice/3_2_place.odb
slice_cts:    $(BUILD)/tfu_slice/4_1_cts.odb
slice_grt:    $(BUILD)/tfu_slice/5_1_grt.odb
slice_route:  $(BUILD)/tfu_slice/5_2_drt.odb
slice_final:  $(BUILD)/tfu_slice/6_final.odb $(BUILD)/tfu_slice/6_final.gds
slice_views:  $(SLICE_VIEWS)/tfu_slice.lef $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/tfu_slice_$(c).lib)
slice:        slice_final slice_views

top_synth:    $(BUILD)/tfu_top/1_synth.v
top_place:    $(BUILD)/tfu_top/3_2_place.odb
top_cts:      $(BUILD)/tfu_top/4_1_cts.odb
top_grt:      $(BUILD)/tfu_top/5_1_grt.odb
top_route:    $(BUILD)/tfu_top/5_2_drt.odb
top_final:    $(BUILD)/tfu_top/6_final.odb $(BUILD)/tfu_top/6_final.gds
top:          top_final

# CI runs the slice through global placement with every stage check in force.
ci_flow:      slice_gplace

$(BUILD)/tfu_top/synth.inputs $(BUILD)/tfu_top/flow.inputs: $(VIEW_FILES_tfu_top)

# Pictures come from the open layout viewer, which reads the DEF. The
# resolution is in um a pixel.
IMAGE_RESOLUTION_tfu_slice := 0.3
IMAGE_RESOLUTION_tfu_top   := 0.5
IMAGE_RESOLUTION_tfu_top_c0 := 0.5
IMAGE_RESOLUTION_tfu_slice_d0 := 0.3

doc/images/%.png: $(BUILD)/%/6_final.def \
    $$(call record_changed,$$(BUILD)/$$*/image.inputs,flow/common/image.tcl,$$(IMAGE_RESOLUTION_$$*))
	@echo "$*: picture"
	@$(STAGE_ENV_$*) QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$*/logs/image.log 2>&1
	$(call record,$(BUILD)/$*/image.inputs,flow/common/image.tcl,$(IMAGE_RESOLUTION_$*))

images: doc/images/tfu_slice.png doc/images/tfu_top.png doc/images/tfu_top_c0.png doc/images/tfu_slice_d0.png

clean_slice:
	rm -rf $(BUILD)/tfu_slice
clean_top:
	rm -rf $(BUILD)/tfu_top

FORCE:

# Landing checks and the project's own checks
-include tools/ci.mk
-include tools/checks.mk
-include tools/timing.mk
-include tools/eco.mk
-include tools/handoff.mk

# ----------------------------------------------------------------------------
# C0 top on the B0 slice
# ----------------------------------------------------------------------------

# C0 is a new layout of the top from the frozen RTL, with its own floorplan,
# pins, grid, hooks and build folder, on the B0 slice's views, under the B0
# constraints. The shared stage scripts run unchanged.
TOP_MODULE_tfu_top_c0    := tfu_top
RTL_FILES_tfu_top_c0     := $(RTL_FILES_tfu_top)
SDC_tfu_top_c0           := constraints/b0/tfu_top.sdc
# Synthesis reads the base constraints: B0 adds only the hold uncertainty and
# the transition limit, which it does not use.
SYNTH_SDC_tfu_top_c0     := $(SDC_tfu_top)
SDC_FILES_tfu_top_c0     := constraints/tfu_top.sdc $(SDC_tfu_top_c0) constraints/tfu_top_crossings.sdc \
                            constraints/tfu_top_flow.sdc constraints/tfu_top_c0_flow.sdc
VIEW_FILES_tfu_top_c0    := $(B0_SLICE_VIEWS)/tfu_slice.lef $(B0_SLICE_VIEWS)/tfu_slice_SS.lib
MACRO_LIBS_tfu_top_c0    := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(B0_SLICE_VIEWS)/tfu_slice_SS.lib
FAST_MACRO_LIBS_tfu_top_c0 := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(B0_SLICE_VIEWS)/tfu_slice_FF.lib
MACRO_LEFS_tfu_top_c0    := $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) $(B0_SLICE_VIEWS)/tfu_slice.lef
GDS_FILES_tfu_top_c0     := $(B0_DIR)/tfu_slice/8_3_final.gds

STAGE_ENV_tfu_top_c0 = DESIGN=tfu_top RESULTS_DIR=$(BUILD)/tfu_top_c0 \
  LEVEL_DIR=flow/tfu_top_c0 THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tfu_top_c0)" \
  LIB_FILES="$(LIBS_SS)" MACRO_LIB_FILES="$(MACRO_LIBS_tfu_top_c0)" \
  SDC_FILE=$(SDC_tfu_top_c0) TAP_CELL=$(TAP_CELL) SCAN_FLOP=$(SCAN_FLOP) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PYTHON=$(PYTHON) SIGNAL_LAYERS=M2-M7 \
  SCAN_PLAN="core_clk:8 reg_clk:1" SCAN_OUT_BUFFER=$(SCAN_OUT_BUFFER) PLACE_DENSITY=0.65 \
  FLOW_SDC_FILE=constraints/tfu_top_c0_flow.sdc

ROUTE_ENV_tfu_top_c0 = FAST_LIB_FILES="$(LIBS_FF)" \
  FAST_MACRO_LIB_FILES="$(FAST_MACRO_LIBS_tfu_top_c0)" CTS_MAX_SKEW=40 CLOCK_LAYERS=M4-M7 \
  MACRO_EARLY_PS=60 BLOCK_EARLY_PS=240 SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=1 ROUTE_WNS_LIMIT_PS=30 \
  ROUTED_HOLD_MARGIN_PS=10 ROUTED_MAX_SLEW_PS=105

C0 := $(BUILD)/tfu_top_c0

$(C0)/synth.inputs $(C0)/flow.inputs: $(VIEW_FILES_tfu_top_c0)
$(C0)/4_1_cts.odb: $(B0_SLICE_VIEWS)/tfu_slice_FF.lib

# Port tracks: B0's port-track stage, planned on the routed DEF and run on the
# routed database before the final stage. With the pins on free tracks, each
# wire keeps its pin's track or one beside it.
C0_TRACK_ENV = TRACK_STAGE=5_3 BASE_DB=$(C0)/5_2_drt.odb $(PORT_TRACK_ENV)

# The hit record's wires cross slice 0 too. B0 left them alone, since its
# crosstalk cures still stood on them.
C0_TRACK_NETS = hit_.*|bvh_in_.*|bvh_out_.*|l2_req_.*|l2_fill_.*
C0_TRACK_ARGS = $(PORT_TRACK_ARGS) --nets '$(C0_TRACK_NETS)'

C0_TRACK_SETTINGS = $(PORT_TRACK_ARGS) $(C0_TRACK_NETS) $(C0_TRACK_ENV)

$(C0)/tracks.inputs: $$(call stamp_changed,$$@,$$(TRACK_SCRIPTS),$$(C0_TRACK_SETTINGS))
	$(call stamp,$(TRACK_SCRIPTS),$(C0_TRACK_SETTINGS))

$(C0)/5_3_plan.tcl: $(C0)/5_2_drt.odb $(B0_SLICE_VIEWS)/tfu_slice.lef $(C0)/tracks.inputs
	@echo "tfu_top_c0: port-track plan"
	@$(PYTHON) flow/eco/port_tracks.py --def $(C0)/5_2_drt.def --slice-lef $(B0_SLICE_VIEWS)/tfu_slice.lef \
	  $(C0_TRACK_ARGS) --tcl $@.new --report $(C0)/reports/5_3_routed_tracks.tsv \
	  --summary $(C0)/reports/5_3_plan.txt > $(C0)/logs/5_3_plan.log 2>&1 || \
	  { tail -n 20 $(C0)/logs/5_3_plan.log; exit 1; }
	@mv $@.new $@

$(C0)/5_3_tracks.odb $(C0)/5_3_tracks.def &: $(C0)/5_2_drt.odb $(C0)/5_3_plan.tcl $(C0)/tracks.inputs
	$(call run_stage,tfu_top_c0,5_3_tracks,$(ROUTE_ENV_tfu_top_c0) $(C0_TRACK_ENV),flow/eco/8_0_tracks.tcl)
	@$(PYTHON) flow/eco/port_tracks.py --def $(C0)/5_3_tracks.def --slice-lef $(B0_SLICE_VIEWS)/tfu_slice.lef \
	  $(C0_TRACK_ARGS) --report $(C0)/reports/5_3_tracks.tsv --summary $(C0)/reports/5_3_tracks.txt \
	  > $(C0)/logs/5_3_report.log 2>&1 || { tail -n 20 $(C0)/logs/5_3_report.log; exit 1; }

# The routed repair follows the port tracks and keeps them.
$(C0)/5_4_repair.odb: $(C0)/5_3_tracks.odb $(C0)/5_3_plan.tcl \
    $$(call stage_changed,tfu_top_c0,5_4_repair,flow/tfu_top_c0/5_4_repair.tcl)
	$(call run_stage,tfu_top_c0,5_4_repair,$(ROUTE_ENV_tfu_top_c0),flow/tfu_top_c0/5_4_repair.tcl)
	$(call stage_record,tfu_top_c0,5_4_repair,flow/tfu_top_c0/5_4_repair.tcl)

$(C0)/6_final.odb $(C0)/6_final.def &: $(C0)/5_4_repair.odb $$(call stage_changed,tfu_top_c0,6_final)
	$(call run_stage,tfu_top_c0,6_final,$(ROUTE_ENV_tfu_top_c0) FILL_CELLS="$(FILL_CELLS)" FINAL_FROM=5_4_repair)
	$(call stage_record,tfu_top_c0,6_final)

.PHONY: c0_synth c0_place c0_cts c0_grt c0_route c0_tracks c0_repair c0
c0_synth: $(C0)/1_synth.v
c0_place: $(C0)/3_2_place.odb
c0_cts:   $(C0)/4_1_cts.odb
c0_grt:   $(C0)/5_1_grt.odb
c0_route: $(C0)/5_2_drt.odb
c0_tracks: $(C0)/5_3_tracks.odb
c0_repair: $(C0)/5_4_repair.odb
c0:       $(C0)/6_final.odb $(C0)/6_final.gds

# ----------------------------------------------------------------------------
# D0 slice for power, placed in the C0 top
# ----------------------------------------------------------------------------

# D0 is a new layout of the slice from the frozen RTL with B0's abstract.
# It is placed, given its tree and routed globally under the base
# constraints, as B0's base was, since at 110 ps the placement repair
# doubled the slew buffers (run 030). The detailed route and its repair work
# to the B0 constraints, and flops with slack then move to the slower
# threshold voltage.
D0       := $(BUILD)/tfu_slice_d0
D0_VIEWS := $(D0)/views
D0_TOP   := $(BUILD)/tfu_top_d0

TOP_MODULE_tfu_slice_d0   := tfu_slice
RTL_FILES_tfu_slice_d0    := $(RTL_FILES_tfu_slice)
RESET_INPUTS_tfu_slice_d0 := $(RESET_INPUTS_tfu_slice)
MACRO_LIBS_tfu_slice_d0   := $(MACRO_LIBS_tfu_slice)
SDC_tfu_slice_d0          := constraints/b0/tfu_slice.sdc
SYNTH_SDC_tfu_slice_d0    := $(SDC_tfu_slice)
SDC_FILES_tfu_slice_d0    := $(SDC_tfu_slice) $(SDC_tfu_slice_d0)
HOOK_FILES_tfu_slice_d0   := $(wildcard flow/tfu_slice/*)
HOOKS_tfu_slice_d0        := PRE_RESIZE_TCL=tools/hooks/long_nets.tcl \
                             PRE_GLOBAL_ROUTE_TCL=tools/hooks/long_nets.tcl \
                             POST_DETAIL_ROUTE_TCL=tools/hooks/d0/routed_repair.tcl

STAGE_ENV_tfu_slice_d0 = DESIGN=tfu_slice RESULTS_DIR=$(D0) \
  LEVEL_DIR=flow/tfu_slice THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tfu_slice)" \
  LIB_FILES="$(LIBS_SS)" MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)" \
  SDC_FILE=$(SDC_tfu_slice) TAP_CELL=$(TAP_CELL) SCAN_FLOP=$(SCAN_FLOP) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PYTHON=$(PYTHON) SIGNAL_LAYERS=M2-M5 \
  SCAN_PLAN="core_clk:8" SCAN_OUT_BUFFER=$(SCAN_OUT_BUFFER) PLACE_DENSITY=0.65

# Flops and logic keep 10 ps of setup and 3 ps of hold, as the routed repair
# does. A flop is swapped only with 15 ps more setup on both sides, about its
# slower clock-to-output, and a logic cell with 20 ps more at its output.
ROUTE_ENV_tfu_slice_d0 = $(ROUTE_ENV_tfu_slice) FLOP_SETUP_MARGIN_PS=10 FLOP_HOLD_MARGIN_PS=3 FLOP_SWAP_PS=15 \
  LOGIC_SWAP_PS=20

D0_ROUTE_SCRIPTS := flow/common/5_2_drt.tcl tools/hooks/d0/routed_repair.tcl

$(D0)/5_2_drt.odb $(D0)/5_2_drt.def &: $(D0)/5_1_grt.odb $$(call stage_changed,tfu_slice_d0,5_2_drt,$(D0_ROUTE_SCRIPTS))
	$(call run_stage,tfu_slice_d0,5_2_drt,$(ROUTE_ENV_tfu_slice_d0) SDC_FILE=$(SDC_tfu_slice_d0))
	$(call stage_record,tfu_slice_d0,5_2_drt,$(D0_ROUTE_SCRIPTS))

$(D0)/6_final.odb $(D0)/6_final.def &: $(D0)/5_2_drt.odb $$(call stage_changed,tfu_slice_d0,6_final)
	$(call run_stage,tfu_slice_d0,6_final,$(ROUTE_ENV_tfu_slice_d0) SDC_FILE=$(SDC_tfu_slice_d0) FILL_CELLS="$(FILL_CELLS)")
	$(call stage_record,tfu_slice_d0,6_final)

$(D0_VIEWS)/tfu_slice.lef: $(D0_VIEWS)/tfu_slice_SS.lib

$(D0_VIEWS)/tfu_slice_%.lib: $(D0)/6_final.odb $$(call stage_changed,tfu_slice_d0,7_views_$$*,flow/common/7_views_inline.tcl)
	@mkdir -p $(D0)/logs
	@echo "tfu_slice_d0: 7_views $*"
	@$(STAGE_ENV_tfu_slice_d0) SDC_FILE=$(SDC_tfu_slice_d0) VIEW_CORNER=$* LIB_FILES="$(LIBS_$*)" \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/common/7_views_inline.tcl \
	  > $(D0)/logs/7_views_$*.log 2>&1 || { tail -n 30 $(D0)/logs/7_views_$*.log; exit 1; }
	$(call stage_record,tfu_slice_d0,7_views_$*,flow/common/7_views_inline.tcl)

# The D0 top is the C0 top's routed database as it stands. It takes the D0
# slice only while the slice's abstract equals B0's, line for line after the
# writer's header.
$(D0_TOP)/abstract.txt: $(D0_VIEWS)/tfu_slice.lef $(B0_SLICE_VIEWS)/tfu_slice.lef
	@mkdir -p $(D0_TOP)/logs
	@tail -n +2 $(B0_SLICE_VIEWS)/tfu_slice.lef > $@.b0
	@tail -n +2 $(D0_VIEWS)/tfu_slice.lef > $@.d0
	@if diff $@.b0 $@.d0 > $@.diff; then \
	  echo "D0 slice abstract equals B0's: $$(md5sum < $@.d0 | cut -c1-12)" > $@; rm -f $@.diff $@.b0 $@.d0; \
	else echo "tfu_top_d0: the D0 slice abstract differs from B0's ($@.diff)"; exit 1; fi

$(D0_TOP)/6_final.def $(D0_TOP)/6_final.odb $(D0_TOP)/6_final.v &: $(C0)/6_final.def $(C0)/6_final.odb \
    $(C0)/6_final.v $(D0_TOP)/abstract.txt
	@for ext in def odb v; do cp $(C0)/6_final.$$ext $(D0_TOP)/6_final.$$ext || exit 1; done

$(D0_TOP)/6_final.gds: $(D0_TOP)/6_final.def $(D0)/6_final.gds \
    $$(call stage_changed,tfu_top_d0,6_gds,flow/common/6_gds.py)
	@echo "tfu_top_d0: 6_gds"
	@$(STAGE_ENV_tfu_top_c0) RESULTS_DIR=$(D0_TOP) GDS_FILES="$(CELL_GDS) $(D0)/6_final.gds" \
	  GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON) flow/common/6_gds.py $< $@ > $(D0_TOP)/logs/6_gds.log 2>&1 || \
	  { tail -n 20 $(D0_TOP)/logs/6_gds.log; exit 1; }
	$(call stage_record,tfu_top_d0,6_gds,flow/common/6_gds.py)

.PHONY: d0_synth d0_place d0_cts d0_grt d0_route d0_slice d0_views d0_top d0
d0_synth: $(D0)/1_synth.v
d0_place: $(D0)/3_2_place.odb
d0_cts:   $(D0)/4_1_cts.odb
d0_grt:   $(D0)/5_1_grt.odb
d0_route: $(D0)/5_2_drt.odb
d0_slice: $(D0)/6_final.odb $(D0)/6_final.gds
d0_views: $(D0_VIEWS)/tfu_slice.lef $(foreach c,$(VIEW_CORNERS),$(D0_VIEWS)/tfu_slice_$(c).lib)
d0_top:   $(D0_TOP)/6_final.odb $(D0_TOP)/6_final.v $(D0_TOP)/6_final.gds
d0:       d0_slice d0_views d0_top

# ----------------------------------------------------------------------------
# Protocol models (outside CI; needs the rumur package)
# ----------------------------------------------------------------------------

.PHONY: model
model:
	model/murphi/run.sh

# ----------------------------------------------------------------------------
# Sign-off of every level (outside CI)
# ----------------------------------------------------------------------------

# Every level is judged even when an earlier one fails. SIGNOFF OPEN exits 0,
# so only a failing check or an unmet own target fails this target.
SIGNOFF_JOBS ?= 4

# The base revision first, then the B0 ECO on its frozen databases and the
# B0 revision, then the C0 top on the B0 slice, the D0 slice and the E0
# gates, each with its own checks.
.PHONY: signoff own_checks_b0 own_checks_c0 own_checks_d0
signoff: slice top
	@status=0; \
	signoff run signoff/tfu_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/tfu_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own_checks OWN_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory b0 || status=1; \
	signoff run signoff/tfu_slice_b0.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/tfu_top_b0.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own_checks_b0 || status=1; \
	$(MAKE) --no-print-directory c0 || status=1; \
	signoff run signoff/tfu_top_c0.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own_checks_c0 || status=1; \
	$(MAKE) --no-print-directory d0 || status=1; \
	signoff run signoff/tfu_slice_d0.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/tfu_top_d0.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own_checks_d0 || status=1; \
	$(MAKE) --no-print-directory e0 || status=1; \
	signoff run signoff/tfu_slice_e0.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/tfu_top_e0.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own_checks_e0 || status=1; \
	exit $$status

own_checks_b0:
	$(MAKE) --no-print-directory own_checks OWN_SOURCE=$(BUILD)/b0 OWN_STAGE=8_3_final OWN_FINAL=8_3_final \
	  OWN_DIR=$(BUILD)/own_checks_b0 OWN_SDC_DIR=constraints/b0 OWN_SIGNOFF=tfu_top-b0

# The checks read both levels under one stage name, so the C0 top and the B0
# slice are linked into one folder.
C0_CHECKS = $(BUILD)/own_checks_c0
own_checks_c0:
	@mkdir -p $(C0_CHECKS)/source/tfu_slice $(C0_CHECKS)/source/tfu_top
	@for ext in odb def spef v; do \
	  ln -sfn $(abspath $(B0_DIR)/tfu_slice/8_3_final.$$ext) $(C0_CHECKS)/source/tfu_slice/c0_final.$$ext && \
	  ln -sfn $(abspath $(C0)/6_final.$$ext) $(C0_CHECKS)/source/tfu_top/c0_final.$$ext || exit 1; \
	done
	$(MAKE) --no-print-directory own_checks OWN_SOURCE=$(C0_CHECKS)/source OWN_STAGE=c0_final OWN_FINAL=c0_final \
	  OWN_DIR=$(C0_CHECKS) OWN_SDC_DIR=constraints/b0 OWN_SIGNOFF=tfu_top-c0

# D0 as C0, with the D0 slice in the C0 top
D0_CHECKS = $(BUILD)/own_checks_d0
own_checks_d0:
	@mkdir -p $(D0_CHECKS)/source/tfu_slice $(D0_CHECKS)/source/tfu_top
	@for ext in odb def spef v; do \
	  ln -sfn $(abspath $(D0)/6_final.$$ext) $(D0_CHECKS)/source/tfu_slice/d0_final.$$ext && \
	  ln -sfn $(abspath $(C0)/6_final.$$ext) $(D0_CHECKS)/source/tfu_top/d0_final.$$ext || exit 1; \
	done
	$(MAKE) --no-print-directory own_checks OWN_SOURCE=$(D0_CHECKS)/source OWN_STAGE=d0_final OWN_FINAL=d0_final \
	  OWN_DIR=$(D0_CHECKS) OWN_SDC_DIR=constraints/b0 OWN_SIGNOFF=tfu_top-d0

# ----------------------------------------------------------------------------
# Further DRC draws (outside CI)
# ----------------------------------------------------------------------------

# The deck runs on a sample of a large die's windows. Each seed draws other
# windows, into a folder of its own beside the whole run's. The summary
# counts the distinct windows of all draws and the markers by rule.
DRC_SEEDS ?= 2 3

.PHONY: drc_draws
drc_draws:
	@status=0; \
	for level in tfu_slice tfu_top; do \
	  for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	      --out $(BUILD)/signoff/$${level}_seed$$seed || status=1; \
	  done; \
	  $(PYTHON) flow/records/drc_windows.py --def $(BUILD)/$$level/6_final.def \
	    $(BUILD)/signoff/$$level/drc $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$${level}_seed$(seed)/drc) \
	    > $(BUILD)/signoff/$${level}_draws.txt || status=1; \
	  cat $(BUILD)/signoff/$${level}_draws.txt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off read-back (outside CI)
# ----------------------------------------------------------------------------

# Each hand-off folder is read back in a fresh timing session for each mode
# and corner, from the folder's files and the kit's, and its worst slacks are
# set against the sign-off figures of the same level, mode and corner. The
# table is a record for the release's run record, not a check: it marks a
# row that differs by more than 1 ps and judges nothing. A session runs
# again when the content of a file that it reads changes.
READBACK_DIR    = $(HANDOFF_DIR)/readback
READBACK_LEVELS := tfu_slice tfu_top
READBACK_MODES  := func shift
READBACK_LIBS_tfu_slice = $(MACRO_LIBS_tfu_slice)
READBACK_LIBS_tfu_top   = $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_tfu_top))

# Revision, level, mode, corner
rb_name   = $(READBACK_DIR)/$(1)_$(2)_$(3)_$(4)
rb_libs   = $(LIBS_$(4)) $(READBACK_LIBS_$(2))
rb_inputs = $(if $(filter tfu_top,$(2)),$(HANDOFF_DIR)/$(1)/tfu_slice/tfu_slice_$(4).lib) \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(4).spef \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3)_$(4).sdc flow/handoff/readback.tcl
rb_each   = $(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,$(READBACK_LEVELS),\
  $(foreach mode,$(READBACK_MODES),$(foreach c,$(VIEW_CORNERS),$(call $(1),$(rev),$(level),$(mode),$(c))))))
rb_log    = $(call rb_name,$(1),$(2),$(3),$(4)).log
rb_row    = --row $(1):$(2):$(3):$(4):$(call rb_log,$(1),$(2),$(3),$(4)):$(call ho_report,$(1),$(2))
rb_report = $(call ho_report,$(1),$(2))

define handoff_readback
$(call rb_log,$(1),$(2),$(3),$(4)): | $(HANDOFF_DIR)/$(1)/tfu_top/manifest.tsv $(HANDOFF_DIR)/$(1)/tfu_slice/manifest.tsv
$(call rb_log,$(1),$(2),$(3),$(4)): \
    $$$$(call stamp_changed,$(call rb_name,$(1),$(2),$(3),$(4)).inputs,$(call rb_inputs,$(1),$(2),$(3),$(4)),$(call rb_libs,$(1),$(2),$(3),$(4)))
	@mkdir -p $(READBACK_DIR)
	@echo "read-back $(1) $(2) $(3) $(4)"
	@HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) READBACK_LEVEL=$(2) READBACK_MODE=$(3) READBACK_CORNER=$(4) \
	  LIB_FILES="$(call rb_libs,$(1),$(2),$(3),$(4))" READBACK_SDC=$(call rb_name,$(1),$(2),$(3),$(4)).sdc \
	  sta -no_init -no_splash -threads 4 -exit flow/handoff/readback.tcl > $$@.part 2>&1 || \
	  { tail -n 20 $$@.part; exit 1; }
	@mv $$@.part $$@
	$$(call record,$(call rb_name,$(1),$(2),$(3),$(4)).inputs,$(call rb_inputs,$(1),$(2),$(3),$(4)),$(call rb_libs,$(1),$(2),$(3),$(4)))
endef
$(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,$(READBACK_LEVELS),$(foreach mode,$(READBACK_MODES),\
  $(foreach c,$(VIEW_CORNERS),$(eval $(call handoff_readback,$(rev),$(level),$(mode),$(c)))))))

RB_LOGS    = $(call rb_each,rb_log)
RB_REPORTS = $(sort $(call rb_each,rb_report))

$(READBACK_DIR)/readback.txt: $$(call stamp_changed,$(READBACK_DIR)/readback.inputs,$$(RB_LOGS) $$(RB_REPORTS) flow/records/readback_table.py) \
    $$(RB_LOGS)
	$(PYTHON) flow/records/readback_table.py $(call rb_each,rb_row) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@
	$(call record,$(READBACK_DIR)/readback.inputs,$(RB_LOGS) $(RB_REPORTS) flow/records/readback_table.py)

.PHONY: handoff_readback
handoff_readback: $(READBACK_DIR)/readback.txt

# ----------------------------------------------------------------------------
# E0 RTL patch
# ----------------------------------------------------------------------------

# E0 puts a clock gate in front of every memory clock pin. rtl/ stays frozen:
# the patch is applied to a copy of it, which is made again whenever the
# content of rtl/ or of the patch changes. A hunk that needs fuzz fails.
E0_RTL_DIR   := $(BUILD)/e0/rtl
E0_PATCH     := eco/e0_memory_clock_gates.patch
E0_RTL_STAMP := $(BUILD)/e0/rtl.inputs
E0_SOURCES    = $(wildcard rtl/*.sv) $(E0_PATCH)
E0_GATE_FILE := $(E0_RTL_DIR)/tfu_memory_clock_gate.sv
PATCH_APPLY  := patch -p1 -F0 --no-backup-if-mismatch

e0_copy = $(patsubst rtl/%,$(E0_RTL_DIR)/%,$(1))

E0_RTL_FILES_tfu_slice := $(call e0_copy,$(RTL_FILES_tfu_slice)) $(E0_GATE_FILE)
E0_RTL_FILES_tfu_top   := $(call e0_copy,$(RTL_FILES_tfu_top)) $(E0_GATE_FILE)
E0_RTL_FILES           := $(E0_RTL_FILES_tfu_slice) \
                          $(filter-out $(E0_RTL_FILES_tfu_slice),$(E0_RTL_FILES_tfu_top))

.PHONY: e0_rtl e0_check_patch check_memory_gates check_memory_gates_reject

e0_rtl: $(E0_RTL_FILES)

$(E0_RTL_FILES): $(E0_RTL_STAMP) ;

# The copy is also made again when one of its files is missing.
$(E0_RTL_STAMP): $$(call stamp_changed,$$@,$$(E0_SOURCES)) \
    $$(if $$(filter-out $$(wildcard $$(E0_RTL_FILES)),$$(E0_RTL_FILES)),FORCE)
	@echo "e0: patching a copy of rtl/"
	@rm -rf $(E0_RTL_DIR).new
	@mkdir -p $(E0_RTL_DIR).new/rtl
	@cp rtl/*.sv $(E0_RTL_DIR).new/rtl/
	@cd $(E0_RTL_DIR).new && $(PATCH_APPLY) --dry-run < $(abspath $(E0_PATCH)) > ../rtl_patch.log 2>&1 || \
	  { cat ../rtl_patch.log; echo "e0: $(E0_PATCH) does not apply to rtl/ without fuzz"; exit 1; }
	@cd $(E0_RTL_DIR).new && $(PATCH_APPLY) < $(abspath $(E0_PATCH)) > ../rtl_patch.log 2>&1 || \
	  { cat ../rtl_patch.log; exit 1; }
	@rm -rf $(E0_RTL_DIR)
	@mv $(E0_RTL_DIR).new/rtl $(E0_RTL_DIR)
	@rmdir $(E0_RTL_DIR).new
	$(call stamp,$(E0_SOURCES))

# Reject step: one context line of a patched hunk is changed in a scratch
# copy of rtl/, and the patch must then refuse that file.
E0_CHECK_DIR := $(BUILD)/e0/check_patch

e0_check_patch:
	@rm -rf $(E0_CHECK_DIR)
	@mkdir -p $(E0_CHECK_DIR)
	@cp -r rtl $(E0_CHECK_DIR)/rtl
	@sed -i 's/^    \.ce_in   (enable),$$/    .ce_in   (1'"'"'b1),/' $(E0_CHECK_DIR)/rtl/tfu_ram_256x32.sv
	@! cmp -s rtl/tfu_ram_256x32.sv $(E0_CHECK_DIR)/rtl/tfu_ram_256x32.sv || \
	  { echo "e0_check_patch: the scratch copy was not changed"; exit 1; }
	@cd $(E0_CHECK_DIR) && ! $(PATCH_APPLY) --dry-run < $(abspath $(E0_PATCH)) > patch.log 2>&1 || \
	  { cat $(E0_CHECK_DIR)/patch.log; echo "e0_check_patch: the patch took a changed rtl/"; exit 1; }
	@grep -q "FAILED" $(E0_CHECK_DIR)/patch.log || { cat $(E0_CHECK_DIR)/patch.log; exit 1; }
	@grep -B1 "FAILED" $(E0_CHECK_DIR)/patch.log
	@echo "e0_check_patch: a changed context line is refused"

# Bounded proofs that the gates change no memory port's behavior. Each
# wrapper is compared with its frozen copy, both renamed so that they can
# be elaborated together.
E0_FORMAL      := $(BUILD)/e0/formal
E0_PROOFS      := ram_256x32 ram_256x128 ram_64x256 rf_64x64 rf_32x46
E0_PROOF_TASKS := $(foreach proof,$(E0_PROOFS),$(proof) $(proof)_cover)
E0_PROOF_JOBS  ?= 4
SBY            ?= sby

# rename: source, module, new name
define rename_memory
	@mkdir -p $(@D)
	@sed 's/^module $(2) (/module $(3) (/' $(1) > $@.new
	@grep -q '^module $(3) (' $@.new || { echo "$@: no module $(2) in $(1)"; exit 1; }
	@mv $@.new $@
endef

$(E0_FORMAL)/src/%/frozen.sv: rtl/tfu_%.sv
	$(call rename_memory,$<,tfu_$*,frozen_memory)

$(E0_FORMAL)/src/%/patched.sv: $(E0_RTL_DIR)/tfu_%.sv
	$(call rename_memory,$<,tfu_$*,patched_memory)

# The rejected copy gates the write clock with the read enable.
$(E0_FORMAL)/src/reject/frozen.sv: rtl/tfu_rf_64x64.sv
	$(call rename_memory,$<,tfu_rf_64x64,frozen_memory)

$(E0_FORMAL)/src/reject/patched.sv: $(E0_RTL_DIR)/tfu_rf_64x64.sv
	$(call rename_memory,$<,tfu_rf_64x64,patched_memory)
	@sed -i 's/^    \.enable      (write_enable),$$/    .enable      (read_enable),/' $@
	@test $$(grep -c '^    \.enable      (read_enable),$$' $@) -eq 2 || \
	  { echo "$@: the write gate was not changed"; rm -f $@; exit 1; }

E0_PROOF_SOURCES := $(foreach proof,$(E0_PROOFS),$(E0_FORMAL)/src/$(proof)/frozen.sv $(E0_FORMAL)/src/$(proof)/patched.sv)

check_memory_gates: $(E0_GATE_FILE) $(E0_PROOF_SOURCES)
	@$(SBY) -f -j $(E0_PROOF_JOBS) --prefix $(E0_FORMAL)/memory_gates tests/e0/memory_gates.sby \
	  $(E0_PROOF_TASKS) > $(E0_FORMAL)/memory_gates.log 2>&1; \
	status=0; \
	for task in $(E0_PROOF_TASKS); do \
	  result=$$(cat $(E0_FORMAL)/memory_gates_$$task/status 2> /dev/null || echo "NO STATUS"); \
	  printf '%-20s %s\n' $$task "$$result"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

check_memory_gates_reject: $(E0_GATE_FILE) $(E0_FORMAL)/src/reject/frozen.sv $(E0_FORMAL)/src/reject/patched.sv
	@$(SBY) -f --prefix $(E0_FORMAL)/memory_gates tests/e0/memory_gates.sby reject \
	  > $(E0_FORMAL)/reject.log 2>&1; \
	result=$$(cat $(E0_FORMAL)/memory_gates_reject/status 2> /dev/null || echo "NO STATUS"); \
	echo "reject               $$result"; \
	case "$$result" in FAIL*) ;; *) echo "check_memory_gates_reject: the wrong gate was not refused"; exit 1 ;; esac
	@grep "failed assertion" $(E0_FORMAL)/memory_gates_reject/logfile.txt

# Proof over the patched tag stage that every tag write finds its write
# clock enabled, which the 32x46 wrapper proof above assumes.
E0_TAG_SOURCES := $(addprefix $(E0_RTL_DIR)/,tfu_slice_tag.sv tfu_rf_32x46.sv tfu_clock_gate.sv) \
                  $(E0_GATE_FILE) $(E0_FORMAL)/src/tag/icg_drive1.sv

.PHONY: check_tag_write_clock check_tag_write_clock_reject

# The pipeline gates take the memory gate's cell model under their own name.
$(E0_FORMAL)/src/tag/icg_drive1.sv: tests/e0/icg_model.sv
	$(call rename_memory,$<,ICGx8DC_ASAP7_75t_L,ICGx1_ASAP7_75t_R)

# The rejected copy enables parity 1's write clock on parity 0 lookups.
$(E0_FORMAL)/src/tag_reject/tfu_slice_tag.sv: $(E0_RTL_DIR)/tfu_slice_tag.sv
	@mkdir -p $(@D)
	@sed "s/^\(      \.write_clock_enable (s3_lookup_q && s3_parity_q == \)1'(parity)),\$$/\11'b0),/" $< > $@.new
	@test $$(diff $< $@.new | grep -c "^> .*s3_parity_q == 1'b0),") -eq 1 || \
	  { echo "$@: the write clock enable was not changed"; rm -f $@.new; exit 1; }
	@mv $@.new $@

check_tag_write_clock: $(E0_TAG_SOURCES)
	@$(SBY) -f -j $(E0_PROOF_JOBS) --prefix $(E0_FORMAL)/tag_write_clock tests/e0/tag_write_clock.sby \
	  proof cover > $(E0_FORMAL)/tag_write_clock.log 2>&1; \
	status=0; \
	for task in proof cover; do \
	  result=$$(cat $(E0_FORMAL)/tag_write_clock_$$task/status 2> /dev/null || echo "NO STATUS"); \
	  printf '%-20s %s\n' $$task "$$result"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

check_tag_write_clock_reject: $(E0_TAG_SOURCES) $(E0_FORMAL)/src/tag_reject/tfu_slice_tag.sv
	@$(SBY) -f --prefix $(E0_FORMAL)/tag_write_clock tests/e0/tag_write_clock.sby reject \
	  > $(E0_FORMAL)/tag_write_clock_reject.log 2>&1; \
	result=$$(cat $(E0_FORMAL)/tag_write_clock_reject/status 2> /dev/null || echo "NO STATUS"); \
	echo "reject               $$result"; \
	case "$$result" in FAIL*) ;; *) echo "check_tag_write_clock_reject: the wrong enable was not refused"; exit 1 ;; esac
	@grep "failed assertion" $(E0_FORMAL)/tag_write_clock_reject/logfile.txt | grep -F 'g_array[1]' || \
	  { echo "check_tag_write_clock_reject: no parity 1 assertion failed"; exit 1; }

# ----------------------------------------------------------------------------
# E0 memory clock gates by ECO
# ----------------------------------------------------------------------------

# E0 gates each memory clock pin on the D0 slice's and the C0 top's routed
# databases (plan, Section 15). The edit is E0's own stage; the route, final
# and view stages are B0's scripts.

E0_BASE_DB_tfu_slice = $(D0)/6_final.odb
E0_BASE_DB_tfu_top   = $(C0)/6_final.odb

E0_STAGE_ENV_tfu_slice = $(STAGE_ENV_tfu_slice_d0)
E0_STAGE_ENV_tfu_top   = $(STAGE_ENV_tfu_top_c0) \
  MACRO_LEFS="$(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) $(E0_SLICE_VIEWS)/tfu_slice.lef" \
  MACRO_LIB_FILES="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(E0_SLICE_VIEWS)/tfu_slice_SS.lib" \
  FAST_MACRO_LIB_FILES="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(E0_SLICE_VIEWS)/tfu_slice_FF.lib"

E0_GATE_ENV = MEMORY_GATE_CELL=ICGx8DC_ASAP7_75t_L

E0_ENV_tfu_slice = $(E0_GATE_ENV) MEMORY_GATE_COUNT=16 MOVE_BUDGET=594 SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 \
  MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)" FAST_MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)" \
  TAG_LOOKUP_REGISTER=u_tag.s3_lookup_q* TAG_PARITY_REGISTER=u_tag.s3_parity_q* \
  TAG_BUFFER_CELL=BUFx2_ASAP7_75t_R TAG_INVERTER_CELL=INVx2_ASAP7_75t_R TAG_ENABLE_CELL=NOR2x2_ASAP7_75t_R

# B0's margins. With 20% of transition in hand the repair buffered some 300
# nets along detours round the memories and left two worse (run 033).
E0_MARGINS_tfu_slice = $(ECO_MARGINS_tfu_slice)
E0_MARGINS_tfu_top   = $(ECO_MARGINS_tfu_top)

E0_ENV_tfu_top = $(E0_GATE_ENV) MEMORY_GATE_COUNT=3 MOVE_BUDGET=780 SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  PORT_TRACK_PLAN=$(C0)/5_3_plan.tcl $(PORT_TRACK_ENV)

# Synthesis of the patched RTL, the reference of the E0 equivalence proofs
TOP_MODULE_tfu_slice_e0   := tfu_slice
RTL_FILES_tfu_slice_e0     = $(E0_RTL_FILES_tfu_slice)
RESET_INPUTS_tfu_slice_e0 := $(RESET_INPUTS_tfu_slice)
MACRO_LIBS_tfu_slice_e0   := $(MACRO_LIBS_tfu_slice)
SYNTH_SDC_tfu_slice_e0    := $(SDC_tfu_slice)
SDC_FILES_tfu_slice_e0    := $(SDC_tfu_slice)

TOP_MODULE_tfu_top_e0     := tfu_top
RTL_FILES_tfu_top_e0       = $(E0_RTL_FILES_tfu_top)
# The top's synthesis reads B0's slice views, which share E0's abstract, so
# that it does not wait for the slice ECO.
MACRO_LIBS_tfu_top_e0      = $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(B0_SLICE_VIEWS)/tfu_slice_SS.lib
VIEW_FILES_tfu_top_e0      = $(B0_SLICE_VIEWS)/tfu_slice.lef $(B0_SLICE_VIEWS)/tfu_slice_SS.lib
SYNTH_SDC_tfu_top_e0      := $(SDC_tfu_top)
SDC_FILES_tfu_top_e0      := $(SDC_tfu_top)

$(BUILD)/tfu_top_e0/synth.inputs: $(VIEW_FILES_tfu_top_e0)

# Both synthesis stamps hash the patched copy, so the copy is made first: in
# an empty build the stamps would otherwise hash files that do not exist yet.
$(BUILD)/tfu_slice_e0/synth.inputs $(BUILD)/tfu_top_e0/synth.inputs: $(E0_RTL_FILES)

# Enabled cycles of every memory clock gate on the workload, from the
# patched RTL in the bench's simulator (a record, outside CI)
.PHONY: e0_activity
e0_activity: $(E0_RTL_FILES)
	$(PYTHON) flow/records/memory_activity.py --design designs/tfu_top_e0.json --out $(BUILD)/e0/activity

.PHONY: e0_synth e0
e0_synth: $(BUILD)/tfu_slice_e0/1_synth.v $(BUILD)/tfu_top_e0/1_synth.v
e0:       e0_synth e0_slice e0_top

# E0 as D0, with the E0 slice in the E0 top, and the memory clock and gate
# checks of E0 after the shared ones
E0_CHECKS = $(BUILD)/own_checks_e0
E0_OWN_STEPS := check_memory_clock check_memory_clock_reject check_memory_gates check_memory_gates_reject \
                check_tag_write_clock check_tag_write_clock_reject

.PHONY: own_checks_e0
own_checks_e0:
	@mkdir -p $(E0_CHECKS)/source/tfu_slice $(E0_CHECKS)/source/tfu_top
	@for ext in odb def spef v; do \
	  ln -sfn $(abspath $(E0_DIR)/tfu_slice/8_3_final.$$ext) $(E0_CHECKS)/source/tfu_slice/e0_final.$$ext && \
	  ln -sfn $(abspath $(E0_DIR)/tfu_top/8_3_final.$$ext) $(E0_CHECKS)/source/tfu_top/e0_final.$$ext || exit 1; \
	done
	@status=0; \
	$(MAKE) --no-print-directory own_checks OWN_SOURCE=$(E0_CHECKS)/source OWN_STAGE=e0_final OWN_FINAL=e0_final \
	  OWN_DIR=$(E0_CHECKS) OWN_SDC_DIR=constraints/b0 OWN_SIGNOFF=tfu_top-e0 OWN_RTL_DIR=$(E0_RTL_DIR) || status=1; \
	passed=0; failed=0; \
	for step in $(E0_OWN_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$step FAILED"; status=1; \
	  fi; \
	done; \
	echo "E0 steps: $$passed passed, $$failed failed"; \
	exit $$status

-include tools/e0.mk
