# ============================================================================
# eco.mk  B0 ECO stages on the frozen base databases
# ============================================================================

ifndef TFU_ECO_RULES
TFU_ECO_RULES := 1

B0_DIR          = $(BUILD)/b0
B0_SLICE_VIEWS  = $(B0_DIR)/tfu_slice/views

# The ECO reads each level's frozen base database and sign-off's extraction
# of it, one file a corner (ASAP7 has one set of RC rules, so they agree).
ECO_ENV_tfu_slice = MOVE_BUDGET=586 SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 \
  MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)" FAST_MACRO_LIB_FILES="$(MACRO_LIBS_tfu_slice)"

ECO_ENV_tfu_top = MOVE_BUDGET=786 SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  MACRO_LEFS="$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LEFS_tfu_top)) $(B0_SLICE_VIEWS)/tfu_slice.lef" \
  MACRO_LIB_FILES="$(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_tfu_top)) $(B0_SLICE_VIEWS)/tfu_slice_SS.lib" \
  FAST_MACRO_LIB_FILES="$(filter-out $(SLICE_VIEWS)/%,$(FAST_MACRO_LIBS_tfu_top)) $(B0_SLICE_VIEWS)/tfu_slice_FF.lib"

# Hold is repaired to 1.5 ps, which leaves room for sign-off's extraction
# and for the slice's hold in flat timing. At the top the edits' own routes
# change the extraction that they were judged on more, and 1.5 ps left one
# hit input at -0.1 ps in sign-off (run 026): the top repairs to 3 ps.
# Transition keeps 5% in hand.
ECO_MARGINS_tfu_slice = HOLD_MARGIN_PS=1.5 SETUP_MARGIN_PS=5 SLEW_MARGIN_PCT=5 MAX_MOVE_UM=20
ECO_MARGINS_tfu_top   = HOLD_MARGIN_PS=3 SETUP_MARGIN_PS=5 SLEW_MARGIN_PCT=5 MAX_MOVE_UM=20

# run_eco: level, stage script, extra environment, log suffix
define run_eco
	@mkdir -p $(B0_DIR)/$(1)/logs $(B0_DIR)/$(1)/reports
	@start=$$(date +%s); \
	$(STAGE_ENV_$(1)) $(ECO_ENV_$(1)) $(ECO_MARGINS_$(1)) \
	RESULTS_DIR=$(B0_DIR)/$(1) SDC_FILE=constraints/b0/$(1).sdc \
	BASE_DB=$(ECO_BASE_DB_$(1)) SPEF_SS=$(call base_spef,$(1),SS) SPEF_FF=$(call base_spef,$(1),FF) \
	FAST_LIB_FILES="$(LIBS_FF)" FILL_CELLS="$(FILL_CELLS)" $(3) \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/eco/$(2).tcl \
	  > $(B0_DIR)/$(1)/logs/$(2)$(4).log 2>&1 || \
	  { tail -n 30 $(B0_DIR)/$(1)/logs/$(2)$(4).log; exit 1; }; \
	echo "$(1): B0 $(2)$(4) $$(( $$(date +%s) - start )) s"
endef

# The edits are judged on sign-off's own extraction of the frozen base, which
# reads the long port nets over the slices 25 to 30 ps slower than the
# flow's, mostly from coupling. A run of the parasitics group alone, in a
# folder of its own, gives it.
base_spef = $(ECO_SIGNOFF_DIR_$(1))/parasitics/$(2).spef

# The slice's edits start from its frozen base. The top's start from the
# port-track stage (8_0), which routes the port-bus wires over the slices
# again on tracks of their own, and read sign-off's extraction of it: a run
# of the B0 configuration's parasitics group on the 8_0 layout.
ECO_BASE_DB_tfu_slice     = $(BUILD)/tfu_slice/6_final.odb
ECO_BASE_DB_tfu_top       = $(B0_DIR)/tfu_top/8_0_tracks.odb
ECO_SIGNOFF_DIR_tfu_slice = $(B0_DIR)/tfu_slice/base_signoff
ECO_SIGNOFF_DIR_tfu_top   = $(B0_DIR)/tfu_top/tracks_signoff

# Port tracks: the plan from the base DEF, then the stage on the base. A net
# routed over LONGER_UM longer than written is written and routed again.
PORT_TRACK_ARGS = --pin-strip 4.5 --spine-strip 10
PORT_TRACK_ENV  = LONGER_UM=10

TRACK_SCRIPTS   = flow/eco/port_tracks.py flow/eco/8_0_tracks.tcl flow/eco/port_wires.tcl

# eco_changed, eco_record: level, step, the step's own files and settings.
# The record is written when the step ends.
eco_changed = $(call record_changed,$(B0_DIR)/$(1)/$(2).inputs,$(3),$(4))
eco_record  = $(call record,$(B0_DIR)/$(1)/$(2).inputs,$(3),$(4))

$(B0_DIR)/tfu_top/tracks.inputs: $$(call stamp_changed,$$@,$$(TRACK_SCRIPTS),$$(PORT_TRACK_ARGS) $$(PORT_TRACK_ENV))
	$(call stamp,$(TRACK_SCRIPTS),$(PORT_TRACK_ARGS) $(PORT_TRACK_ENV))

$(B0_DIR)/tfu_top/8_0_plan.tcl: $(BUILD)/tfu_top/6_final.def $(SLICE_VIEWS)/tfu_slice.lef $(B0_DIR)/tfu_top/tracks.inputs
	@mkdir -p $(B0_DIR)/tfu_top/reports $(B0_DIR)/tfu_top/logs
	@echo "tfu_top: B0 port-track plan"
	@$(PYTHON) flow/eco/port_tracks.py --def $< --slice-lef $(SLICE_VIEWS)/tfu_slice.lef $(PORT_TRACK_ARGS) \
	  --tcl $@.new --report $(B0_DIR)/tfu_top/reports/8_0_base_tracks.tsv \
	  --summary $(B0_DIR)/tfu_top/reports/8_0_plan.txt > $(B0_DIR)/tfu_top/logs/8_0_plan.log 2>&1 || \
	  { tail -n 20 $(B0_DIR)/tfu_top/logs/8_0_plan.log; exit 1; }
	@mv $@.new $@

$(B0_DIR)/tfu_top/8_0_tracks.odb $(B0_DIR)/tfu_top/8_0_tracks.def &: $(BUILD)/tfu_top/6_final.odb \
    $(B0_DIR)/tfu_top/8_0_plan.tcl $(B0_DIR)/tfu_top/tracks.inputs \
    $$(call eco_changed,tfu_top,8_0_tracks,constraints/b0/tfu_top.sdc,$$(ECO_ENV_tfu_top))
	$(call run_eco,tfu_top,8_0_tracks,BASE_DB=$(BUILD)/tfu_top/6_final.odb $(PORT_TRACK_ENV))
	@$(PYTHON) flow/eco/port_tracks.py --def $(B0_DIR)/tfu_top/8_0_tracks.def --slice-lef $(SLICE_VIEWS)/tfu_slice.lef \
	  $(PORT_TRACK_ARGS) --report $(B0_DIR)/tfu_top/reports/8_0_tracks.tsv \
	  --summary $(B0_DIR)/tfu_top/reports/8_0_tracks.txt > $(B0_DIR)/tfu_top/logs/8_0_report.log 2>&1 || \
	  { tail -n 20 $(B0_DIR)/tfu_top/logs/8_0_report.log; exit 1; }
	$(call eco_record,tfu_top,8_0_tracks,constraints/b0/tfu_top.sdc,$(ECO_ENV_tfu_top))

$(B0_DIR)/tfu_top/8_0_tracks.odb: $(B0_SLICE_VIEWS)/tfu_slice.lef $(B0_SLICE_VIEWS)/tfu_slice_SS.lib \
                                  $(B0_SLICE_VIEWS)/tfu_slice_FF.lib

$(B0_DIR)/tfu_top/8_0_tracks.gds: $(B0_DIR)/tfu_top/8_0_tracks.def $(B0_DIR)/tfu_slice/8_3_final.gds \
    $$(call eco_changed,tfu_top,8_0_gds,flow/common/6_gds.py)
	@echo "tfu_top: B0 8_0 gds"
	@$(STAGE_ENV_tfu_top) $(ECO_ENV_tfu_top) GDS_FILES="$(CELL_GDS) $(B0_GDS_FILES_tfu_top)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON) flow/common/6_gds.py $< $@ > $(B0_DIR)/tfu_top/logs/8_0_gds.log 2>&1 || \
	  { tail -n 20 $(B0_DIR)/tfu_top/logs/8_0_gds.log; exit 1; }
	$(call eco_record,tfu_top,8_0_gds,flow/common/6_gds.py)

$(B0_DIR)/tfu_top/tracks_signoff/parasitics/SS.spef: $(B0_DIR)/tfu_top/8_0_tracks.def $(B0_DIR)/tfu_top/8_0_tracks.gds \
    $(foreach c,$(VIEW_CORNERS),$(B0_SLICE_VIEWS)/tfu_slice_$(c).lib) \
    $$(call eco_changed,tfu_top,tracks_parasitics,signoff/tfu_top_b0.toml signoff/tfu_top.common.toml)
	@echo "tfu_top: 8_0 parasitics by sign-off"
	@signoff run signoff/tfu_top_b0.toml -D b0_stage=8_0_tracks --only parasitics --out $(B0_DIR)/tfu_top/tracks_signoff \
	  > $(B0_DIR)/tfu_top/logs/tracks_parasitics.log 2>&1 || { tail -n 20 $(B0_DIR)/tfu_top/logs/tracks_parasitics.log; exit 1; }
	@test -s $@ && test -s $(B0_DIR)/tfu_top/tracks_signoff/parasitics/FF.spef
	$(call eco_record,tfu_top,tracks_parasitics,signoff/tfu_top_b0.toml signoff/tfu_top.common.toml)

$(B0_DIR)/%/base_signoff/parasitics/SS.spef: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.gds \
    $$(call eco_changed,$$*,base_parasitics,signoff/$$*.toml signoff/$$*.common.toml)
	@mkdir -p $(B0_DIR)/$*/logs
	@echo "$*: base parasitics by sign-off"
	@signoff run signoff/$*.toml --only parasitics --out $(B0_DIR)/$*/base_signoff \
	  > $(B0_DIR)/$*/logs/base_parasitics.log 2>&1 || { tail -n 20 $(B0_DIR)/$*/logs/base_parasitics.log; exit 1; }
	@test -s $(B0_DIR)/$*/base_signoff/parasitics/SS.spef && test -s $(B0_DIR)/$*/base_signoff/parasitics/FF.spef
	$(call eco_record,$*,base_parasitics,signoff/$*.toml signoff/$*.common.toml)

# The ECO's settings count as an input: a change reruns the edits.
eco_inputs   = flow/eco/legalize.py constraints/b0/$(1).sdc
eco_settings = $(ECO_ENV_$(1)) $(ECO_MARGINS_$(1))

$(B0_DIR)/%/eco.inputs: $$(call stamp_changed,$$@,$$(call eco_inputs,$$*),$$(call eco_settings,$$*))
	$(call stamp,$(call eco_inputs,$*),$(call eco_settings,$*))

$(B0_DIR)/%/8_1_edit.odb: $(B0_DIR)/%/eco.inputs $$(call eco_changed,$$*,8_1_edit,flow/eco/8_1_edit.tcl)
	$(call run_eco,$*,8_1_edit,$(ROUTE_PLAN_$*))
	$(call eco_record,$*,8_1_edit,flow/eco/8_1_edit.tcl)

$(B0_DIR)/tfu_slice/8_1_edit.odb: $(ECO_BASE_DB_tfu_slice) $(call base_spef,tfu_slice,SS)
$(B0_DIR)/tfu_top/8_1_edit.odb: $(ECO_BASE_DB_tfu_top) $(call base_spef,tfu_top,SS) $(B0_DIR)/tfu_top/8_0_plan.tcl

$(B0_DIR)/%/8_2_route.odb: $(B0_DIR)/%/8_1_edit.odb $$(call eco_changed,$$*,8_2_route,flow/eco/8_2_route.tcl)
	$(call run_eco,$*,8_2_route,$(ROUTE_PLAN_$*))
	$(call eco_record,$*,8_2_route,flow/eco/8_2_route.tcl)

# The top's incremental route keeps the port tracks.
ROUTE_PLAN_tfu_top = PORT_TRACK_PLAN=$(B0_DIR)/tfu_top/8_0_plan.tcl $(PORT_TRACK_ENV)
$(B0_DIR)/tfu_top/8_2_route.odb: $(B0_DIR)/tfu_top/8_0_plan.tcl $(B0_DIR)/tfu_top/tracks.inputs

$(B0_DIR)/%/8_3_final.odb $(B0_DIR)/%/8_3_final.def: $(B0_DIR)/%/8_2_route.odb \
    $$(call eco_changed,$$*,8_3_final,flow/eco/8_3_final.tcl)
	$(call run_eco,$*,8_3_final)
	$(call eco_record,$*,8_3_final,flow/eco/8_3_final.tcl)

$(B0_DIR)/tfu_top/8_1_edit.odb: $(B0_SLICE_VIEWS)/tfu_slice.lef $(B0_SLICE_VIEWS)/tfu_slice_SS.lib \
                                $(B0_SLICE_VIEWS)/tfu_slice_FF.lib

$(B0_DIR)/%/8_3_final.gds: $(B0_DIR)/%/8_3_final.def $$(call eco_changed,$$*,8_3_gds,flow/common/6_gds.py)
	@echo "$*: B0 gds"
	@$(STAGE_ENV_$*) $(ECO_ENV_$*) GDS_FILES="$(CELL_GDS) $(B0_GDS_FILES_$*)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON) flow/common/6_gds.py $< $@ > $(B0_DIR)/$*/logs/8_3_gds.log 2>&1 || \
	  { tail -n 20 $(B0_DIR)/$*/logs/8_3_gds.log; exit 1; }
	$(call eco_record,$*,8_3_gds,flow/common/6_gds.py)

B0_GDS_FILES_tfu_top = $(B0_DIR)/tfu_slice/8_3_final.gds

$(B0_DIR)/tfu_top/8_3_final.gds: $(B0_DIR)/tfu_slice/8_3_final.gds

# B0 slice views, one session a corner; the abstract comes with SS
$(B0_SLICE_VIEWS)/tfu_slice.lef: $(B0_SLICE_VIEWS)/tfu_slice_SS.lib

$(B0_SLICE_VIEWS)/tfu_slice_%.lib: $(B0_DIR)/tfu_slice/8_3_final.odb \
    $$(call eco_changed,tfu_slice,8_4_views_$$*,flow/eco/8_4_views.tcl)
	$(call run_eco,tfu_slice,8_4_views,VIEW_CORNER=$* LIB_FILES="$(LIBS_$*)" FAST_LIB_FILES=,_$*)
	$(call eco_record,tfu_slice,8_4_views_$*,flow/eco/8_4_views.tcl)

.PHONY: b0_slice b0_top b0
b0_slice: $(B0_DIR)/tfu_slice/8_3_final.gds $(foreach c,$(VIEW_CORNERS),$(B0_SLICE_VIEWS)/tfu_slice_$(c).lib)
b0_top:   $(B0_DIR)/tfu_top/8_3_final.gds
b0:       b0_slice b0_top

endif
