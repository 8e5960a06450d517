# ============================================================================
# e0.mk  E0 memory clock gate ECO on the D0 slice and the C0 top
# ============================================================================

ifndef TFU_E0_RULES
TFU_E0_RULES := 1

E0_DIR         = $(BUILD)/e0
E0_SLICE_VIEWS = $(E0_DIR)/tfu_slice/views

# run_e0: level, stage script, extra environment, log suffix. The edit,
# route, final and view stages are the B0 stages' scripts; only the edit
# script is E0's own.
define run_e0
	@mkdir -p $(E0_DIR)/$(1)/logs $(E0_DIR)/$(1)/reports
	@start=$$(date +%s); \
	$(E0_STAGE_ENV_$(1)) $(E0_ENV_$(1)) $(E0_MARGINS_$(1)) \
	RESULTS_DIR=$(E0_DIR)/$(1) SDC_FILE=constraints/b0/$(1).sdc \
	BASE_DB=$(E0_BASE_DB_$(1)) SPEF_SS=$(E0_DIR)/$(1)/base_signoff/parasitics/SS.spef \
	SPEF_FF=$(E0_DIR)/$(1)/base_signoff/parasitics/FF.spef \
	FAST_LIB_FILES="$(LIBS_FF)" FILL_CELLS="$(FILL_CELLS)" $(3) \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) $(2) \
	  > $(E0_DIR)/$(1)/logs/$(notdir $(basename $(2)))$(4).log 2>&1 || \
	  { tail -n 30 $(E0_DIR)/$(1)/logs/$(notdir $(basename $(2)))$(4).log; exit 1; }; \
	echo "$(1): E0 $(notdir $(basename $(2)))$(4) $$(( $$(date +%s) - start )) s"
endef

# e0_changed, e0_record: level, step, the step's own files and settings
e0_changed = $(call record_changed,$(E0_DIR)/$(1)/$(2).inputs,$(3),$(4))
e0_record  = $(call record,$(E0_DIR)/$(1)/$(2).inputs,$(3),$(4))

# ----------------------------------------------------------------------------
# Base extraction
# ----------------------------------------------------------------------------

# The gates are judged on sign-off's extraction of each level's base, from a
# run of the parasitics group alone in a folder of its own.
E0_BASE_CONFIG_tfu_slice = signoff/tfu_slice_d0.toml
E0_BASE_CONFIG_tfu_top   = signoff/tfu_top_c0.toml

$(E0_DIR)/tfu_slice/base_signoff/parasitics/SS.spef: $(D0)/6_final.def $(D0)/6_final.gds
$(E0_DIR)/tfu_top/base_signoff/parasitics/SS.spef: $(C0)/6_final.def $(C0)/6_final.gds \
    $(foreach c,$(VIEW_CORNERS),$(B0_SLICE_VIEWS)/tfu_slice_$(c).lib)

$(E0_DIR)/%/base_signoff/parasitics/SS.spef: \
    $$(call e0_changed,$$*,base_parasitics,$$(E0_BASE_CONFIG_$$*) signoff/$$*.common.toml)
	@mkdir -p $(E0_DIR)/$*/logs
	@echo "$*: E0 base parasitics by sign-off"
	@signoff run $(E0_BASE_CONFIG_$*) --only parasitics --out $(E0_DIR)/$*/base_signoff \
	  > $(E0_DIR)/$*/logs/base_parasitics.log 2>&1 || { tail -n 20 $(E0_DIR)/$*/logs/base_parasitics.log; exit 1; }
	@test -s $(E0_DIR)/$*/base_signoff/parasitics/SS.spef && test -s $(E0_DIR)/$*/base_signoff/parasitics/FF.spef
	$(call e0_record,$*,base_parasitics,$(E0_BASE_CONFIG_$*) signoff/$*.common.toml)

# ----------------------------------------------------------------------------
# Gates, route and final database
# ----------------------------------------------------------------------------

e0_settings = $(E0_ENV_$(1)) $(E0_MARGINS_$(1))
E0_EDIT_INPUTS = flow/eco/e0_gates.tcl flow/eco/legalize.py

$(E0_DIR)/%/8_1_edit.odb: $(E0_DIR)/%/base_signoff/parasitics/SS.spef \
    $$(call e0_changed,$$*,8_1_edit,$$(E0_EDIT_INPUTS) constraints/b0/$$*.sdc,$$(call e0_settings,$$*))
	$(call run_e0,$*,flow/eco/e0_gates.tcl)
	$(call e0_record,$*,8_1_edit,$(E0_EDIT_INPUTS) constraints/b0/$*.sdc,$(call e0_settings,$*))

$(E0_DIR)/tfu_slice/8_1_edit.odb: $(D0)/6_final.odb
$(E0_DIR)/tfu_top/8_1_edit.odb: $(C0)/6_final.odb $(C0)/5_3_plan.tcl \
    $(E0_SLICE_VIEWS)/tfu_slice.lef $(E0_SLICE_VIEWS)/tfu_slice_SS.lib $(E0_SLICE_VIEWS)/tfu_slice_FF.lib

$(E0_DIR)/%/8_2_route.odb: $(E0_DIR)/%/8_1_edit.odb $$(call e0_changed,$$*,8_2_route,flow/eco/8_2_route.tcl)
	$(call run_e0,$*,flow/eco/8_2_route.tcl)
	$(call e0_record,$*,8_2_route,flow/eco/8_2_route.tcl)

$(E0_DIR)/%/8_3_final.odb $(E0_DIR)/%/8_3_final.def: $(E0_DIR)/%/8_2_route.odb \
    $$(call e0_changed,$$*,8_3_final,flow/eco/8_3_final.tcl)
	$(call run_e0,$*,flow/eco/8_3_final.tcl)
	$(call e0_record,$*,8_3_final,flow/eco/8_3_final.tcl)

$(E0_DIR)/%/8_3_final.gds: $(E0_DIR)/%/8_3_final.def $$(call e0_changed,$$*,8_3_gds,flow/common/6_gds.py)
	@echo "$*: E0 gds"
	@$(E0_STAGE_ENV_$*) $(E0_ENV_$*) GDS_FILES="$(CELL_GDS) $(E0_GDS_FILES_$*)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON) flow/common/6_gds.py $< $@ > $(E0_DIR)/$*/logs/8_3_gds.log 2>&1 || \
	  { tail -n 20 $(E0_DIR)/$*/logs/8_3_gds.log; exit 1; }
	$(call e0_record,$*,8_3_gds,flow/common/6_gds.py)

E0_GDS_FILES_tfu_top = $(E0_DIR)/tfu_slice/8_3_final.gds
$(E0_DIR)/tfu_top/8_3_final.gds: $(E0_DIR)/tfu_slice/8_3_final.gds

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

$(E0_SLICE_VIEWS)/tfu_slice.lef: $(E0_SLICE_VIEWS)/tfu_slice_SS.lib

$(E0_SLICE_VIEWS)/tfu_slice_%.lib: $(E0_DIR)/tfu_slice/8_3_final.odb \
    $$(call e0_changed,tfu_slice,8_4_views_$$*,flow/eco/8_4_views.tcl)
	$(call run_e0,tfu_slice,flow/eco/8_4_views.tcl,VIEW_CORNER=$* LIB_FILES="$(LIBS_$*)" FAST_LIB_FILES=,_$*)
	$(call e0_record,tfu_slice,8_4_views_$*,flow/eco/8_4_views.tcl)

# The E0 slice takes its place in the top only while its abstract equals
# B0's, line for line after the writer's header.
$(E0_DIR)/tfu_slice/abstract.txt: $(E0_SLICE_VIEWS)/tfu_slice.lef $(B0_SLICE_VIEWS)/tfu_slice.lef
	@tail -n +2 $(B0_SLICE_VIEWS)/tfu_slice.lef > $@.b0
	@tail -n +2 $(E0_SLICE_VIEWS)/tfu_slice.lef > $@.e0
	@if diff $@.b0 $@.e0 > $@.diff; then \
	  echo "E0 slice abstract equals B0's: $$(md5sum < $@.e0 | cut -c1-12)" > $@; rm -f $@.diff $@.b0 $@.e0; \
	else echo "tfu_slice_e0: the E0 slice abstract differs from B0's ($@.diff)"; exit 1; fi

$(E0_DIR)/tfu_top/8_1_edit.odb: $(E0_DIR)/tfu_slice/abstract.txt

.PHONY: e0_slice e0_top e0_views
e0_views: $(E0_SLICE_VIEWS)/tfu_slice.lef $(foreach c,$(VIEW_CORNERS),$(E0_SLICE_VIEWS)/tfu_slice_$(c).lib)
e0_slice: $(E0_DIR)/tfu_slice/8_3_final.gds e0_views $(E0_DIR)/tfu_slice/abstract.txt
e0_top:   $(E0_DIR)/tfu_top/8_3_final.gds

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Both E0 levels against the patched RTL, through its own synthesis, as the
# other revisions' proofs run (tools/eqcheck.mk).
EQ_LEFS_e0_tfu_top = $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) $(E0_SLICE_VIEWS)/tfu_slice.lef

.PHONY: eqcheck_e0_slice eqcheck_e0_top
eqcheck_e0_slice: RTL_FILES_tfu_slice = $(E0_RTL_FILES_tfu_slice)
eqcheck_e0_slice: $(E0_RTL_FILES)
	$(call eq_run,e0_tfu_slice,tfu_slice,$(E0_DIR)/tfu_slice/8_3_final.def,,,$(BUILD)/tfu_slice_e0)

eqcheck_e0_top: RTL_FILES_tfu_top = $(E0_RTL_FILES_tfu_top)
eqcheck_e0_top: $(E0_RTL_FILES)
	$(call eq_run,e0_tfu_top,tfu_top,$(E0_DIR)/tfu_top/8_3_final.def,--blackbox tfu_slice,$(filter-out $(E0_RTL_FILES_tfu_top),$(E0_RTL_FILES_tfu_slice)),$(BUILD)/tfu_top_e0)

endif
