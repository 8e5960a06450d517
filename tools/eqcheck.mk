# ============================================================================
# eqcheck.mk  Placed slice against its RTL by eqcheck
# ============================================================================

EQCHECK_EXE ?= eqcheck
EQ_DEF      ?= $(BUILD)/tfu_slice/3_1_gplace.def
EQ_STAGES   ?= $(BUILD)/tfu_slice/1_synth_stages
EQ_LIBS      = $(LIBS_SS) $(MACRO_LIBS_tfu_slice)
EQ_EMPTY    :=
EQ_SPACE    := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA    := ,

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one level below.
EQ_DIR       = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eqcheck/tfu_slice

.PHONY: eqcheck_slice

# A layout older than the RTL cannot be proved, so the synthesis stamp must
# still match the sources before the long search starts.
eqcheck_slice:
	test -f $(EQ_DEF)
	md5sum --quiet -c $(BUILD)/tfu_slice/synth.inputs
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in

	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tfu_slice)" \
	TAP_CELL=$(TAP_CELL) DEF_FILE=$(EQ_DEF) NETLIST_FILE=$(EQ_DIR)/in/placed.v \
	$(PNR_EXE) -exit -no_splash tools/eqcheck/def_to_verilog.tcl > $(EQ_DIR)/netlist.log 2>&1

# Scan outputs exist only once the chains are stitched, so both sides lose them.
	$(PYTHON) tools/eqcheck/drop_port.py $(EQ_DIR)/in/placed.v $(EQ_DIR)/in/net.v tfu_slice scan_out
	$(SYNTH_EXE) ref --top tfu_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES_tfu_slice) \
	  > $(EQ_DIR)/ref.log 2>&1
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages

	{ cat tools/eqcheck/tfu_slice.yaml; \
	  echo "liberty_files: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]"; } \
	  > $(EQ_DIR)/job.yaml

# Only exit 0 is a proof. Exit 2 means no answer and fails like a difference.
	cd $(EQ_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1 || \
	  { grep -h "Verdict" run.log; tail -n 20 run.log; exit 1; }
	grep -h "Verdict" $(EQ_DIR)/run.log | cut -c1-200
