# ============================================================================
# tools.mk  Tool commands for synthesis and layout
# ============================================================================

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= laypnr
PYTHON     ?= python3

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# run_synth: level name; the variables below reach tools/synth.tcl by the
# environment.
define run_synth
	@mkdir -p $(BUILD)/$(1) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "$(1): 1_synth"
	@DESIGN=$(or $(TOP_MODULE_$(1)),$(1)) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
	THREADS=$(THREADS) LIB_FILES="$(LIBS_SS)" MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	TIE_HI="$(TIE_HI)" TIE_LO="$(TIE_LO)" \
	BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_FILES_$(1))" \
	RTL_PARAMETERS="$(RTL_PARAMETERS_$(1))" RESET_INPUTS="$(RESET_INPUTS_$(1))" \
	SDC_FILE=$(SYNTH_SDC_$(1)) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Hooks with the router's own commands, sourced by the stages that name
# them. A level may have hooks of its own.
HOOKS := PRE_RESIZE_TCL=tools/hooks/long_nets.tcl \
         PRE_GLOBAL_ROUTE_TCL=tools/hooks/long_nets.tcl \
         POST_DETAIL_ROUTE_TCL=tools/hooks/routed_repair.tcl

# C0 turns the repair's crosstalk cures off. Its routed repair runs in a stage
# of its own, after the port tracks, and not after the detailed route.
HOOKS_tfu_top_c0 := PRE_RESIZE_TCL=tools/hooks/c0/place.tcl \
         PRE_GLOBAL_ROUTE_TCL=tools/hooks/c0/global_route.tcl \
         ROUTED_REPAIR_TCL=tools/hooks/c0/routed_repair.tcl
HOOK_FILES_tfu_top_c0 := $(wildcard tools/hooks/c0/*.tcl)

# run_stage: level name, stage name, optional extra environment, optional
# script in place of the shared stage's.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$(date +%s); \
	$(STAGE_ENV_$(1)) $(or $(HOOKS_$(1)),$(HOOKS)) $(3) \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) $(or $(4),flow/common/$(2).tcl) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2) $$(( $$(date +%s) - start )) s"
endef

# run_views: level name, corner (SS, TT or FF), that corner's cell libraries.
# Each corner has a session of its own, because a session with several
# corners gives every view the slow clock-to-output.
define run_views
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): 7_views $(2)"
	@$(STAGE_ENV_$(1)) VIEW_CORNER=$(2) LIB_FILES="$(3)" \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/common/7_views.tcl \
	  > $(BUILD)/$(1)/logs/7_views_$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/logs/7_views_$(2).log; exit 1; }
endef
