# ============================================================================
# handoff.mk  Hand-off views of both levels in both revisions
# ============================================================================

ifndef TFU_HANDOFF_RULES
TFU_HANDOFF_RULES := 1

# build/handoff/REVISION/LEVEL/ holds the GDS, the abstract, Liberty at SS,
# TT and FF, the netlist, SPEF for each corner, the constraints by mode, the
# routed database and its DEF, and a manifest. HANDOFF_RUN names the run of
# runs/runs.csv that the views belong to.
HANDOFF_DIR  = $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded

HO_DB_DIR_a0  = $(BUILD)
HO_DB_DIR_b0  = $(B0_DIR)
HO_FINAL_a0   = 6_final
HO_FINAL_b0   = 8_3_final
HO_SDC_DIR_a0 = constraints
HO_SDC_DIR_b0 = constraints/b0
HO_STEP_a0    = base+layout+flow
HO_STEP_b0    = B0+ECO

# The slices' views are those that the top of the same revision was built
# and signed off with.
HO_SLICE_VIEWS_a0 = $(SLICE_VIEWS)
HO_SLICE_VIEWS_b0 = $(B0_SLICE_VIEWS)
HO_SLICE_SPEF_a0  = $(BUILD)/tfu_slice/7_views
HO_SLICE_SPEF_b0  = $(B0_DIR)/tfu_slice/8_4_views

# Constraints by mode and corner: the project's SDC of the mode, with each
# port budget written against the reference pin that sign-off resolved in
# the revision's sign-off run (build/signoff/NAME, the default --out), at
# that corner. They read without the sign-off command.
HO_SIGNOFF_a0 = $(1)
HO_SIGNOFF_b0 = $(1)-b0
ho_mode_sdc   = $(HO_SDC_DIR_$(1))/$(2)$(if $(filter shift,$(3)),_shift).sdc
ho_effective  = $(BUILD)/signoff/$(call HO_SIGNOFF_$(1),$(2))/timing/$(3)/$(4)/effective.sdc

# The top's views, one session a corner, with its revision's slice views.
define handoff_top_views
$(HANDOFF_DIR)/$(1)/tfu_top/tfu_top_$(2).lib: $(HO_DB_DIR_$(1))/tfu_top/$(HO_FINAL_$(1)).odb \
    $(HO_SLICE_VIEWS_$(1))/tfu_slice_$(2).lib flow/handoff/views.tcl flow/handoff/sdc_resolve.py \
    $(call ho_effective,$(1),tfu_top,func,$(2))
	@mkdir -p $(HANDOFF_DIR)/$(1)/tfu_top $(HANDOFF_DIR)/logs
	@echo "hand-off $(1) tfu_top views $(2)"
	@$(PYTHON) flow/handoff/sdc_resolve.py --sdc $(call ho_mode_sdc,$(1),tfu_top,func) \
	  --effective $(call ho_effective,$(1),tfu_top,func,$(2)) --run "$(HANDOFF_RUN) at $(2)" \
	  --out $(HANDOFF_DIR)/logs/$(1)_tfu_top_func_$(2).sdc
	@$(STAGE_ENV_tfu_top) VIEW_CORNER=$(2) LIB_FILES="$(LIBS_$(2))" FAST_LIB_FILES= \
	  MACRO_LEFS="$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LEFS_tfu_top)) $(HO_SLICE_VIEWS_$(1))/tfu_slice.lef" \
	  MACRO_LIB_FILES="$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_tfu_top)) $(HO_SLICE_VIEWS_$(1))/tfu_slice_$(2).lib" \
	  DB_FILE=$(HO_DB_DIR_$(1))/tfu_top/$(HO_FINAL_$(1)).odb SDC_FILE=$(HANDOFF_DIR)/logs/$(1)_tfu_top_func_$(2).sdc \
	  OUT_DIR=$(HANDOFF_DIR)/$(1)/tfu_top \
	  $(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/handoff/views.tcl \
	    > $(HANDOFF_DIR)/logs/$(1)_tfu_top_$(2).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_tfu_top_$(2).log; exit 1; }
endef
$(foreach rev,a0 b0,$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_top_views,$(rev),$(corner)))))

# Files of a folder that both levels share: FILE|STEP|SOURCE, with + for a
# space in the step; SOURCE 'here' marks a file written in the folder.
ho_common = \
  $(2).gds|$(HO_STEP_$(1))+$(HO_FINAL_$(1))|$(HO_DB_DIR_$(1))/$(2)/$(HO_FINAL_$(1)).gds \
  $(2).odb|$(HO_STEP_$(1))+$(HO_FINAL_$(1))|$(HO_DB_DIR_$(1))/$(2)/$(HO_FINAL_$(1)).odb \
  $(2).def|$(HO_STEP_$(1))+$(HO_FINAL_$(1))|$(HO_DB_DIR_$(1))/$(2)/$(HO_FINAL_$(1)).def \
  $(2).v|$(HO_STEP_$(1))+$(HO_FINAL_$(1))|$(HO_DB_DIR_$(1))/$(2)/$(HO_FINAL_$(1)).v \
  $(foreach m,func shift,$(foreach c,$(VIEW_CORNERS),\
    $(2)_$(m)_$(c).sdc|$(call ho_mode_sdc,$(1),$(2),$(m))+resolved+by+sdc_resolve.py|$(call ho_effective,$(1),$(2),$(m),$(c))))

ho_slice_views = \
  tfu_slice.lef|$(1)+slice+views,+SS+session|$(HO_SLICE_VIEWS_$(1))/tfu_slice.lef \
  $(foreach c,$(VIEW_CORNERS),tfu_slice_$(c).lib|$(1)+slice+views,+$(c)+session|$(HO_SLICE_VIEWS_$(1))/tfu_slice_$(c).lib \
    tfu_slice_$(c).spef|$(1)+slice+views,+$(c)+session|$(HO_SLICE_SPEF_$(1))_$(c).spef)

ho_top_views = \
  tfu_top.lef|views.tcl,+SS+session|here \
  $(foreach c,$(VIEW_CORNERS),tfu_top_$(c).lib|views.tcl,+$(c)+session|here \
    tfu_top_$(c).spef|views.tcl,+$(c)+session|here \
    tfu_top_views_$(c).sdc|views.tcl,+$(c)+session|here)

ho_entries = $(call ho_common,$(1),$(2)) $(if $(filter tfu_slice,$(2)),$(call ho_slice_views,$(1)),$(call ho_top_views,$(1)))

# One folder: copy what the flow made, write the constraints by mode, and
# the manifest. Only the copies and their sources go through the shell.
define handoff_folder
$(HANDOFF_DIR)/$(1)/$(2)/manifest.tsv: $(foreach e,$(call ho_entries,$(1),$(2)),$(if $(filter here,$(lastword $(subst |, ,$(e)))),,$(word 3,$(subst |, ,$(e))))) \
    $(if $(filter tfu_top,$(2)),$(foreach c,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/tfu_top/tfu_top_$(c).lib)) \
    flow/handoff/sdc_inline.py flow/handoff/sdc_resolve.py flow/handoff/manifest.py FORCE
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@$(foreach e,$(call ho_entries,$(1),$(2)),\
	  $(if $(findstring +sdc_resolve.py|,$(e)),\
	    $(PYTHON) flow/handoff/sdc_resolve.py --sdc $(firstword $(subst +, ,$(word 2,$(subst |, ,$(e))))) \
	      --effective $(word 3,$(subst |, ,$(e))) --run "$(HANDOFF_RUN) from $(subst $(BUILD)/,build/,$(word 3,$(subst |, ,$(e))))" \
	      --out $(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst |, ,$(e))) &&,\
	    $(if $(filter here,$(lastword $(subst |, ,$(e)))),,cp $(word 3,$(subst |, ,$(e))) $(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst |, ,$(e))) &&))) true
	@$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF_DIR)/$(1)/$(2) --revision $(1) --level $(2) --run "$(HANDOFF_RUN)" \
	  $(foreach e,$(call ho_entries,$(1),$(2)),--entry "$(subst $(BUILD)/,build/,$(e))")
endef
$(foreach rev,a0 b0,$(foreach level,tfu_slice tfu_top,$(eval $(call handoff_folder,$(rev),$(level)))))

.PHONY: handoff
handoff: $(foreach rev,a0 b0,$(foreach level,tfu_slice tfu_top,$(HANDOFF_DIR)/$(rev)/$(level)/manifest.tsv))

endif
