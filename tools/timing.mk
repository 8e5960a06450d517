# ============================================================================
# timing.mk  Routed timing of each level and the flat unit by limits
# ============================================================================

ifndef TFU_TIMING_RULES
TFU_TIMING_RULES := 1

TIMING_THREADS ?= 4
# Hold ends are listed under 0 ps, or under TIMING_HOLD_LIMIT_PS to see the
# ends that a wider margin would reach.
TIMING_HOLD_LIMIT_PS ?= 0
TIMING_DIR      = $(BUILD)/timing/$(TIMING_PARASITICS)$(if $(filter-out 0,$(TIMING_HOLD_LIMIT_PS)),_under_$(TIMING_HOLD_LIMIT_PS))
TIMING_MODES   := func shift
TIMING_CORNERS := SS FF
TIMING_PARTS   := slice top flat

# Constraints by limits (base or b0), level and mode
timing_sdc = constraints/$(if $(filter b0,$(1)),b0/)tfu_$(if $(filter flat,$(2)),top,$(2))$(if $(filter shift,$(3)),_shift).sdc

# Database of a revision (a0 or b0) and level
REVISION_DIR_a0 = $(BUILD)
REVISION_DIR_b0 = $(BUILD)/b0
FINAL_a0        = 6_final
FINAL_b0        = 8_3_final
revision_file = $(REVISION_DIR_$(1))/tfu_$(2)/$(FINAL_$(1)).$(3)

# Parasitics come from the flow's extraction, or with TIMING_PARASITICS =
# signoff from the sign-off run of that level, one file a corner.
TIMING_PARASITICS ?= flow
SIGNOFF_NAME_a0 = tfu_$(1)
SIGNOFF_NAME_b0 = tfu_$(1)-b0
timing_spef = $(if $(filter signoff,$(TIMING_PARASITICS)),$(BUILD)/signoff/$(call SIGNOFF_NAME_$(1),$(2))/parasitics/$(3).spef,$(call revision_file,$(1),$(2),spef))

# timing_run: revision, limits, part, mode, corner, report prefix
define timing_run
	@mkdir -p $(dir $(6))
	@echo "timing $(1) under $(2) limits: $(3) $(4) $(5)"
	@$(if $(filter flat,$(3)),,$(STAGE_ENV_tfu_$(3))) \
	LIB_FILES="$(LIBS_$(5))" \
	MACRO_LIB_FILES="$(if $(filter flat,$(3)),$(FLAT_MACRO_LIBS),$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_tfu_$(3))) $(if $(filter top,$(3)),$(REVISION_DIR_$(1))/tfu_slice/views/tfu_slice_$(5).lib))" \
	MACRO_LEFS="$(if $(filter top,$(3)),$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LEFS_tfu_top)) $(REVISION_DIR_$(1))/tfu_slice/views/tfu_slice.lef,$(MACRO_LEFS_tfu_slice))" \
	DATABASE=$(call revision_file,$(1),$(3),odb) \
	SPEF_FILE=$(call timing_spef,$(1),$(if $(filter flat,$(3)),top,$(3)),$(5)) \
	SLICE_NETLIST=$(if $(filter flat,$(3)),$(call revision_file,$(1),slice,v)) \
	TOP_NETLIST=$(call revision_file,$(1),top,v) \
	SLICE_SPEF=$(call timing_spef,$(1),slice,$(5)) \
	SDC_FILE=$(call timing_sdc,$(2),$(3),$(4)) MODE=$(4) CORNER=$(5) HOLD_LIMIT_PS=$(TIMING_HOLD_LIMIT_PS) \
	THREADS=$(TIMING_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_PREFIX=$(6) \
	$(PNR_EXE) -exit -no_splash -threads $(TIMING_THREADS) flow/eco/timing_report.tcl > $(6).log 2>&1 \
	  || { tail -n 20 $(6).log; exit 1; }
endef

# TIMING_DIR/REVISION_LIMITS/PART_MODE_CORNER.figures, one session each
timing_figures = $(foreach part,$(TIMING_PARTS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(1)_$(2)/$(part)_$(mode)_$(corner).figures)))

# A figures file is written again when it is older than a database, netlist
# or parasitics file of its revision, or when its script, constraints or
# settings change. The databases are not prerequisites, so that make never
# rebuilds one here.
timing_word    = $(word $(2),$(subst _, ,$(subst /, ,$(1))))
timing_sources = $(foreach level,slice top,$(call revision_file,$(1),$(level),odb) \
  $(call revision_file,$(1),$(level),v) $(call timing_spef,$(1),$(level),$(2)))
timing_stale   = $(shell for file in $(wildcard $(2)); do test $(1) -nt $$file || { echo FORCE; break; }; done)
TIMING_INPUTS  = flow/eco/timing_report.tcl $(foreach limits,base b0,$(foreach level,slice top,$(foreach mode,$(TIMING_MODES),\
  $(call timing_sdc,$(limits),$(level),$(mode)))))

$(TIMING_DIR)/%.figures: $$(call timing_stale,$$@,$$(call timing_sources,$$(call timing_word,$$*,1),$$(call timing_word,$$*,5))) \
    $$(call record_changed,$$@.inputs,$$(TIMING_INPUTS),$$(TIMING_HOLD_LIMIT_PS) $$(TIMING_PARASITICS))
	$(call timing_run,$(word 1,$(subst _, ,$(subst /, ,$*))),$(word 2,$(subst _, ,$(subst /, ,$*))),$(word 3,$(subst _, ,$(subst /, ,$*))),$(word 4,$(subst _, ,$(subst /, ,$*))),$(word 5,$(subst _, ,$(subst /, ,$*))),$(TIMING_DIR)/$*)
	$(call record,$@.inputs,$(TIMING_INPUTS),$(TIMING_HOLD_LIMIT_PS) $(TIMING_PARASITICS))

# Figures and failing ends by class, for the revisions and limits named
.PHONY: timing_a0_base timing_a0_b0 timing_b0_b0
timing_a0_base: $(call timing_figures,a0,base)
	$(PYTHON) flow/eco/classify.py --title "A0 under the base limits, $(TIMING_PARASITICS) parasitics" \
	  $(TIMING_DIR)/a0_base > $(TIMING_DIR)/a0_base.rst
	@cat $(TIMING_DIR)/a0_base.rst

timing_a0_b0: $(call timing_figures,a0,b0)
	$(PYTHON) flow/eco/classify.py --title "A0 under the B0 limits, $(TIMING_PARASITICS) parasitics" \
	  --hold-limit $(TIMING_HOLD_LIMIT_PS) \
	  $(TIMING_DIR)/a0_b0 > $(TIMING_DIR)/a0_b0.rst
	@cat $(TIMING_DIR)/a0_b0.rst


timing_b0_b0: $(call timing_figures,b0,b0)
	$(PYTHON) flow/eco/classify.py --title "B0 under the B0 limits, $(TIMING_PARASITICS) parasitics" \
	  $(TIMING_DIR)/b0_b0 > $(TIMING_DIR)/b0_b0.rst
	@cat $(TIMING_DIR)/b0_b0.rst
# ----------------------------------------------------------------------------
# Power estimate of one slice database
# ----------------------------------------------------------------------------

# The flow's power on the workload (plan, Section 14.2): POWER_DB with
# POWER_SPEF, or with parasitics estimated from placement or global routing.
# The activity is a slice sign-off run's.
POWER_DB         ?= $(BUILD)/tfu_slice/5_1_grt.odb
POWER_SPEF       ?=
POWER_PARASITICS ?= global_routing
POWER_ACTIVITY   ?= $(BUILD)/signoff/tfu_slice-b0/activity/activity.tcl

.PHONY: power_estimate
power_estimate:
	@DB_FILE=$(POWER_DB) SPEF_FILE=$(POWER_SPEF) PARASITICS=$(POWER_PARASITICS) \
	  ACTIVITY_FILE=$(POWER_ACTIVITY) SDC_FILE=constraints/b0/tfu_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$(LIBS_TT) $(MACRO_LIBS_tfu_slice)" \
	  $(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/records/power_estimate.tcl > $(BUILD)/power_estimate.log 2>&1; \
	  status=$$?; grep -v '^\[WARNING STA-1212\]\|^read ' $(BUILD)/power_estimate.log; exit $$status

endif
