# ============================================================================
# eqcheck.mk  Layout netlists against their RTL by eqcheck
# ============================================================================

EQCHECK_EXE ?= eqcheck
EQ_EMPTY    :=
EQ_SPACE    := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA    := ,

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one level below.
EQ_ROOT      = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eqcheck

# The slice placed in CI, and each level's B0 database
EQ_DEF_tfu_slice    ?= $(BUILD)/tfu_slice/3_1_gplace.def
EQ_DEF_b0_tfu_slice  = $(BUILD)/b0/tfu_slice/8_3_final.def
EQ_DEF_b0_tfu_top    = $(BUILD)/b0/tfu_top/8_3_final.def
EQ_LEFS_b0_tfu_top   = $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LEFS_tfu_top)) $(BUILD)/b0/tfu_slice/views/tfu_slice.lef
EQ_DEF_c0_tfu_top    = $(BUILD)/tfu_top_c0/6_final.def
EQ_LEFS_c0_tfu_top   = $(EQ_LEFS_b0_tfu_top)

# eq_run: job name, level, DEF, extra reference options, extra sources,
# synthesis folder when not the level's own
define eq_run
	test -f $(3)
	sed 's|  build/|  $(BUILD)/|' $(or $(6),$(BUILD)/$(2))/synth.inputs | md5sum --quiet -c -
	rm -rf $(EQ_ROOT)/$(1)
	mkdir -p $(EQ_ROOT)/$(1)/in

	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(or $(EQ_LEFS_$(1)),$(MACRO_LEFS_$(2)))" \
	TAP_CELL=$(TAP_CELL) FILL_CELLS="$(FILL_CELLS)" DEF_FILE=$(3) NETLIST_FILE=$(EQ_ROOT)/$(1)/in/placed.v \
	$(PNR_EXE) -exit -no_splash tools/eqcheck/def_to_verilog.tcl > $(EQ_ROOT)/$(1)/netlist.log 2>&1

# Scan outputs exist only once the chains are stitched, so both sides lose them.
	$(PYTHON) tools/eqcheck/drop_port.py $(EQ_ROOT)/$(1)/in/placed.v $(EQ_ROOT)/$(1)/in/net.v $(2) scan_out
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(LIBS_SS) $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_$(2)))) --remove-port scan_out $(4) \
	  --findings $(EQ_ROOT)/$(1)/in/findings.txt -o $(EQ_ROOT)/$(1)/in/ref.v $(RTL_FILES_$(2)) $(5) \
	  > $(EQ_ROOT)/$(1)/ref.log 2>&1
	cp -r $(or $(6),$(BUILD)/$(2))/1_synth_stages $(EQ_ROOT)/$(1)/in/stages

	{ cat tools/eqcheck/$(2).yaml; \
	  echo "liberty_files: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(strip $(foreach lib,$(LIBS_SS) $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_$(2))),'$(lib)')))]"; } \
	  > $(EQ_ROOT)/$(1)/job.yaml

# Only exit 0 is a proof. Exit 2 means no answer and fails like a difference.
	cd $(EQ_ROOT)/$(1) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1 || \
	  { grep -h "Verdict" run.log; tail -n 20 run.log; exit 1; }
	grep -h "Verdict" $(EQ_ROOT)/$(1)/run.log | cut -c1-200
endef

.PHONY: eqcheck_slice eqcheck_b0_slice eqcheck_b0_top eqcheck_c0_top eqcheck_d0_slice

# A layout older than the RTL cannot be proved, so the synthesis stamp must
# still match the sources before the long search starts.
eqcheck_slice:
	$(call eq_run,tfu_slice,tfu_slice,$(EQ_DEF_tfu_slice))

eqcheck_b0_slice:
	$(call eq_run,b0_tfu_slice,tfu_slice,$(EQ_DEF_b0_tfu_slice))

# The slices stay black boxes at the top, compared at their pins. The
# slice's sources are read so that the box gets its ports.
eqcheck_b0_top:
	$(call eq_run,b0_tfu_top,tfu_top,$(EQ_DEF_b0_tfu_top),--blackbox tfu_slice,$(filter-out $(RTL_FILES_tfu_top),$(RTL_FILES_tfu_slice)))

# C0 has a synthesis of its own, against the B0 slice's views.
eqcheck_c0_top:
	$(call eq_run,c0_tfu_top,tfu_top,$(EQ_DEF_c0_tfu_top),--blackbox tfu_slice,$(filter-out $(RTL_FILES_tfu_top),$(RTL_FILES_tfu_slice)),$(BUILD)/tfu_top_c0)

# The D0 slice has a synthesis of its own, equal to A0's. The D0 top is the
# C0 top's database, which eqcheck_c0_top proves.
eqcheck_d0_slice:
	$(call eq_run,d0_tfu_slice,tfu_slice,$(BUILD)/tfu_slice_d0/6_final.def,,,$(BUILD)/tfu_slice_d0)
