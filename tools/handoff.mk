# ============================================================================
# handoff.mk  Hand-off views of both levels in every revision
# ============================================================================

ifndef TFU_HANDOFF_RULES
TFU_HANDOFF_RULES := 1

# build/handoff/REVISION/LEVEL/ holds the GDS, the abstract, Liberty at SS,
# TT and FF, the netlist, SPEF for each corner, the constraints by mode, the
# routed database and its DEF, and a manifest. HANDOFF_RUN names the run of
# runs/runs.csv that the views belong to.
HANDOFF_DIR  = $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Every revision listed here needs the settings below. A revision whose top
# holds the slice of an earlier revision names that revision in its own
# HO_SLICE_REV_ setting, and its slice folder then takes that revision's
# files and sign-off run.
HANDOFF_REVISIONS = a0 b0 c0 d0 e0

HO_DB_DIR_a0  = $(BUILD)
HO_DB_DIR_b0  = $(B0_DIR)
HO_FINAL_a0   = 6_final
HO_FINAL_b0   = 8_3_final
HO_SDC_DIR_a0 = constraints
HO_SDC_DIR_b0 = constraints/b0
HO_STEP_a0    = base+layout+flow
HO_STEP_b0    = B0+ECO

# C0 is a new top on the B0 slice, in a folder of its own.
HO_DB_DIR_c0  = $(BUILD)
HO_LEVEL_DIR_c0_tfu_top = tfu_top_c0
HO_FINAL_c0   = 6_final
HO_SDC_DIR_c0 = constraints/b0
HO_STEP_c0    = C0+layout+flow
HO_SLICE_REV_c0 = b0

# D0 is the C0 top's database on the D0 slice, each in a folder of its own.
HO_DB_DIR_d0  = $(BUILD)
HO_LEVEL_DIR_d0_tfu_top   = tfu_top_d0
HO_LEVEL_DIR_d0_tfu_slice = tfu_slice_d0
HO_FINAL_d0   = 6_final
HO_SDC_DIR_d0 = constraints/b0
HO_STEP_d0    = D0+layout+flow

# E0 is the gate ECO on the D0 slice and the C0 top, both in build/e0.
HO_DB_DIR_e0  = $(BUILD)/e0
HO_FINAL_e0   = 8_3_final
HO_SDC_DIR_e0 = constraints/b0
HO_STEP_e0    = E0+ECO

# Sign-off configuration of a level, and the make target that builds it.
HO_SIGNOFF_a0 = $(1)
HO_SIGNOFF_b0 = $(1)-b0
HO_TARGET_a0  = $(if $(filter tfu_slice,$(1)),slice,top)
HO_TARGET_b0  = $(if $(filter tfu_slice,$(1)),b0_slice,b0_top)
HO_SIGNOFF_c0 = $(1)-c0
HO_TARGET_c0  = c0
HO_SIGNOFF_d0 = $(1)-d0
HO_TARGET_d0  = d0
HO_SIGNOFF_e0 = $(1)-e0
HO_TARGET_e0  = $(if $(filter tfu_slice,$(1)),e0_slice,e0_top)

# The slices' views are those that the top of the same revision was built
# and signed off with.
HO_SLICE_VIEWS_a0 = $(SLICE_VIEWS)
HO_SLICE_VIEWS_b0 = $(B0_SLICE_VIEWS)
HO_SLICE_VIEWS_d0 = $(BUILD)/tfu_slice_d0/views
HO_SLICE_VIEWS_e0 = $(BUILD)/e0/tfu_slice/views

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Revision, level: the revision whose build holds the level.
ho_rev       = $(if $(filter tfu_slice,$(2)),$(or $(HO_SLICE_REV_$(1)),$(1)),$(1))
ho_final     = $(HO_DB_DIR_$(call ho_rev,$(1),$(2)))/$(or $(HO_LEVEL_DIR_$(1)_$(2)),$(2))/$(HO_FINAL_$(call ho_rev,$(1),$(2)))
ho_step      = $(HO_STEP_$(call ho_rev,$(1),$(2)))+$(HO_FINAL_$(call ho_rev,$(1),$(2)))
ho_target    = $(call HO_TARGET_$(call ho_rev,$(1),$(2)),$(2))
ho_views_dir = $(HO_SLICE_VIEWS_$(call ho_rev,$(1),tfu_slice))

# Constraints by mode and corner: the project's SDC of the mode, with each
# port budget written against the reference pin that sign-off resolved in
# the revision's sign-off run (build/signoff/NAME, the default --out), at
# that corner. They read without the sign-off command.
ho_signoff   = $(BUILD)/signoff/$(call HO_SIGNOFF_$(call ho_rev,$(1),$(2)),$(2))
ho_report    = $(call ho_signoff,$(1),$(2))/report.json
ho_mode_sdc  = $(HO_SDC_DIR_$(call ho_rev,$(1),$(2)))/$(2)$(if $(filter shift,$(3)),_shift).sdc
ho_effective = $(call ho_signoff,$(1),$(2))/timing/$(3)/$(4)/effective.sdc

# Parasitics: sign-off's extraction of the level, which its timing read.
# The layout flow's extractor gives the same layout about 8% more wire
# capacitance (run 032), so a folder with the flow's SPEF would time other
# than sign-off did.
ho_parasitics = $(call ho_signoff,$(1),$(2))/parasitics/$(3).spef

# The hand-off takes every file as the build holds it and never makes one,
# because a stale flow stamp or another thread count would rebuild whole
# layouts under a view that sign-off had judged. A missing file stops it
# with the target to run.
ho_need = $(foreach path,$(1),test -f $(path) || \
  { echo "hand-off: $(path) is missing; run 'make $(2)' first" >&2; exit 1; };) true

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# The top's views, one session a corner, with its revision's slice views.
# They are written again when the content of their inputs changes.
ho_view_slice = $(call ho_views_dir,$(1))/tfu_slice.lef \
  $(foreach c,$(VIEW_CORNERS),$(call ho_views_dir,$(1))/tfu_slice_$(c).lib)
ho_view_sdcs  = $(foreach c,$(VIEW_CORNERS),$(call ho_effective,$(1),tfu_top,func,$(c)) \
  $(call ho_parasitics,$(1),tfu_top,$(c)))

ho_view_inputs = $(call ho_final,$(1),tfu_top).odb $(call ho_view_slice,$(1)) $(call ho_view_sdcs,$(1))
HO_VIEW_SCRIPTS = flow/handoff/views.tcl flow/handoff/sdc_resolve.py flow/handoff/sdc_inline.py

$(HANDOFF_DIR)/logs/%_views.inputs: $$(call stamp_changed,$$@,$$(call ho_view_inputs,$$*))
	@$(call ho_need,$(call ho_final,$*,tfu_top).odb,$(call ho_target,$*,tfu_top))
	@$(call ho_need,$(call ho_view_slice,$*),$(call ho_target,$*,tfu_slice))
	@$(call ho_need,$(call ho_view_sdcs,$*),signoff)
	$(call stamp,$(call ho_view_inputs,$*))

define handoff_top_views
$(HANDOFF_DIR)/$(1)/tfu_top/tfu_top_$(2).lib: $(HANDOFF_DIR)/logs/$(1)_views.inputs \
    $$$$(call stamp_changed,$(HANDOFF_DIR)/logs/$(1)_views_$(2).inputs,$(HO_VIEW_SCRIPTS),$(HANDOFF_RUN))
	@mkdir -p $(HANDOFF_DIR)/$(1)/tfu_top $(HANDOFF_DIR)/logs
	@echo "hand-off $(1) tfu_top views $(2)"
	@$(PYTHON) flow/handoff/sdc_resolve.py --sdc $(call ho_mode_sdc,$(1),tfu_top,func) \
	  --effective $(call ho_effective,$(1),tfu_top,func,$(2)) --run "$(HANDOFF_RUN) at $(2)" \
	  --out $(HANDOFF_DIR)/logs/$(1)_tfu_top_func_$(2).sdc
	@$(STAGE_ENV_tfu_top) VIEW_CORNER=$(2) LIB_FILES="$(LIBS_$(2))" FAST_LIB_FILES= \
	  MACRO_LEFS="$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LEFS_tfu_top)) $(call ho_views_dir,$(1))/tfu_slice.lef" \
	  MACRO_LIB_FILES="$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_tfu_top)) $(call ho_views_dir,$(1))/tfu_slice_$(2).lib" \
	  DB_FILE=$(call ho_final,$(1),tfu_top).odb SDC_FILE=$(HANDOFF_DIR)/logs/$(1)_tfu_top_func_$(2).sdc \
	  SPEF_FILE=$(call ho_parasitics,$(1),tfu_top,$(2)) \
	  OUT_DIR=$(HANDOFF_DIR)/$(1)/tfu_top \
	  $(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/handoff/views.tcl \
	    > $(HANDOFF_DIR)/logs/$(1)_tfu_top_$(2).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_tfu_top_$(2).log; exit 1; }
	$$(call record,$(HANDOFF_DIR)/logs/$(1)_views_$(2).inputs,$(HO_VIEW_SCRIPTS),$(HANDOFF_RUN))
endef
$(foreach rev,$(HANDOFF_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_top_views,$(rev),$(corner)))))

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# Files of a folder that both levels share: FILE|STEP|SOURCE, with + for a
# space in the step; SOURCE 'here' marks a file written in the folder.
ho_common = \
  $(2).gds|$(call ho_step,$(1),$(2))|$(call ho_final,$(1),$(2)).gds \
  $(2).odb|$(call ho_step,$(1),$(2))|$(call ho_final,$(1),$(2)).odb \
  $(2).def|$(call ho_step,$(1),$(2))|$(call ho_final,$(1),$(2)).def \
  $(2).v|$(call ho_step,$(1),$(2))|$(call ho_final,$(1),$(2)).v \
  $(foreach m,func shift,$(foreach c,$(VIEW_CORNERS),\
    $(2)_$(m)_$(c).sdc|$(call ho_mode_sdc,$(1),$(2),$(m))+resolved+by+sdc_resolve.py|$(call ho_effective,$(1),$(2),$(m),$(c))))

ho_slice_entries = \
  tfu_slice.lef|$(call ho_rev,$(1),tfu_slice)+slice+views,+SS+session|$(call ho_views_dir,$(1))/tfu_slice.lef \
  $(foreach c,$(VIEW_CORNERS),tfu_slice_$(c).lib|$(call ho_rev,$(1),tfu_slice)+slice+views,+$(c)+session|$(call ho_views_dir,$(1))/tfu_slice_$(c).lib \
    tfu_slice_$(c).spef|sign-off+extraction|$(call ho_parasitics,$(1),tfu_slice,$(c)))

ho_top_entries = \
  tfu_top.lef|views.tcl,+SS+session|here \
  $(foreach c,$(VIEW_CORNERS),tfu_top_$(c).lib|views.tcl,+$(c)+session|here \
    tfu_top_$(c).spef|sign-off+extraction|$(call ho_parasitics,$(1),tfu_top,$(c)) \
    tfu_top_views_$(c).sdc|views.tcl,+$(c)+session|here)

ho_entries = $(call ho_common,$(1),$(2)) $(if $(filter tfu_slice,$(2)),$(call ho_slice_entries,$(1)),$(call ho_top_entries,$(1)))
ho_sources = $(foreach e,$(call ho_entries,$(1),$(2)),$(filter-out here,$(word 3,$(subst |, ,$(e)))))

# Both sign-off runs of the revision: every copy whose source a run read
# must have the bytes that it judged, and the GDS and DEF must be among them.
ho_reports = $(call ho_report,$(1),tfu_slice) $(call ho_report,$(1),tfu_top)

# A folder is written again when its manifest or record is missing, when a
# source or sign-off report is newer than it, or when its scripts, its list
# of files and sources or its run name change. The sources are not
# prerequisites, so that make never rebuilds one. The settings are held in a
# variable of each folder, since their text has commas.
ho_newer = $(shell test -f $(1) || echo FORCE; for file in $(2); do test $$file -nt $(1) && echo FORCE && break; done)
HO_FOLDER_SCRIPTS = flow/handoff/sdc_inline.py flow/handoff/sdc_resolve.py flow/handoff/manifest.py

# One folder: check the sources, copy them, write the constraints by mode,
# and the manifest. Only the copies and their sources go through the shell.
define handoff_folder
$(HANDOFF_DIR)/$(1)/$(2)/manifest.tsv: $(if $(filter tfu_top,$(2)),$(foreach c,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/tfu_top/tfu_top_$(c).lib)) \
    $$$$(call ho_newer,$$$$@,$(call ho_sources,$(1),$(2)) $(call ho_reports,$(1))) \
    $$$$(call stamp_changed,$(HANDOFF_DIR)/logs/$(1)_$(2)_folder.inputs,$(HO_FOLDER_SCRIPTS),$$$$(HO_FOLDER_SETTINGS_$(1)_$(2)))
	@rm -f $$@
	@$(call ho_need,$(filter-out $(BUILD)/signoff/%,$(call ho_sources,$(1),$(2))),$(call ho_target,$(1),$(2)))
	@$(call ho_need,$(filter $(BUILD)/signoff/%,$(call ho_sources,$(1),$(2))) $(call ho_reports,$(1)),signoff)
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@$(foreach e,$(call ho_entries,$(1),$(2)),\
	  $(if $(findstring +sdc_resolve.py|,$(e)),\
	    $(PYTHON) flow/handoff/sdc_resolve.py --sdc $(firstword $(subst +, ,$(word 2,$(subst |, ,$(e))))) \
	      --effective $(word 3,$(subst |, ,$(e))) --run "$(HANDOFF_RUN) from $(subst $(BUILD)/,build/,$(word 3,$(subst |, ,$(e))))" \
	      --out $(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst |, ,$(e))) &&,\
	    $(if $(filter here,$(lastword $(subst |, ,$(e)))),,cp $(word 3,$(subst |, ,$(e))) $(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst |, ,$(e))) &&))) true
	@$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF_DIR)/$(1)/$(2) --revision $(1) --level $(2) --run "$(HANDOFF_RUN)" \
	  $(foreach r,$(call ho_reports,$(1)),--signoff $(r)) --signed $(2).gds --signed $(2).def \
	  $(foreach e,$(call ho_entries,$(1),$(2)),--entry "$(subst $(BUILD)/,build/,$(e))")
	$$(call record,$(HANDOFF_DIR)/logs/$(1)_$(2)_folder.inputs,$(HO_FOLDER_SCRIPTS),$$(HO_FOLDER_SETTINGS_$(1)_$(2)))
endef
$(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,tfu_slice tfu_top,\
  $(eval HO_FOLDER_SETTINGS_$(rev)_$(level) = $(HANDOFF_RUN) $(call ho_entries,$(rev),$(level)))))
$(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,tfu_slice tfu_top,$(eval $(call handoff_folder,$(rev),$(level)))))

.PHONY: handoff
handoff: $(foreach rev,$(HANDOFF_REVISIONS),$(foreach level,tfu_slice tfu_top,$(HANDOFF_DIR)/$(rev)/$(level)/manifest.tsv))

endif
