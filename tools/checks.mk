# ============================================================================
# checks.mk  Scan, reset, flat timing and target checks of each level
# ============================================================================

ifndef TFU_CHECK_RULES
TFU_CHECK_RULES := 1

OWN_STAGE      ?= 3_2_place
OWN_DIR        ?= $(BUILD)/own_checks
# A revision's databases, LEVEL/STAGE.*, its constraints, its last stage and
# the name of its top sign-off run. The B0 revision sets all five.
OWN_SOURCE     ?= $(BUILD)
OWN_SDC_DIR    ?= constraints
OWN_FINAL      ?= 6_final
OWN_SIGNOFF    ?= tfu_top
OWN_THREADS    ?= 3
OWN_SCRIPTS    := flow/own_checks
POPPY_EXE      ?= poppy
PNR_EXE        ?= laypnr
STA_EXE        ?= sta
PYTHON         ?= python3

# Clocks are propagated only once the stage has a clock tree.
OWN_CLOCK_TREE  = $(if $(filter 1_% 2_% 3_%,$(OWN_STAGE)),0,1)

OWN_STEPS := check_scan_slice check_scan_top check_scan_reject \
             check_reset check_reset_reject \
             check_flat check_flat_reject check_skew_reject \
             check_targets_slice check_targets_top check_targets_reject \
             check_nested_boxes check_nested_boxes_reject

.PHONY: own_checks $(OWN_STEPS)

# Every step runs, so that one failure does not hide the next.
own_checks:
	@passed=0; failed=0; \
	for step in $(OWN_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

CELL_MODEL_DIR   = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
OWN_CELLS        = $(OWN_DIR)/cells/asap7_cells.v
MACRO_MODELS    := $(sort $(wildcard macros/*.sv))

CELL_SCRIPTS     = $(OWN_SCRIPTS)/cell_models.py $(OWN_SCRIPTS)/icg_model.v

$(OWN_CELLS): $$(call record_changed,$$@.inputs,$$(CELL_SCRIPTS),$$(CELL_MODEL_FILES))
	$(PYTHON) $(OWN_SCRIPTS)/cell_models.py --models $(CELL_MODEL_FILES) \
	  --clock-gate $(OWN_SCRIPTS)/icg_model.v --out $@
	$(call record,$@.inputs,$(CELL_SCRIPTS),$(CELL_MODEL_FILES))

# The netlist of a stage, LEVEL/STAGE, with the chains as stitched. The
# database is not a prerequisite, because naming it would let make run the
# layout flow up to it. The netlist is written again when it is missing or
# older than the database, or when its script changes.
own_netlist_stale = $(shell test -f $(2) && test $(1) -nt $(2) || echo FORCE)

$(OWN_DIR)/%.v: $$(call own_netlist_stale,$$@,$$(OWN_SOURCE)/$$*.odb) \
    $$(call record_changed,$$@.inputs,$$(OWN_SCRIPTS)/write_netlist.tcl)
	@test -f $(OWN_SOURCE)/$*.odb || { echo "$(OWN_SOURCE)/$*.odb is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@echo "netlist $*"
	@ODB_FILE=$(OWN_SOURCE)/$*.odb NETLIST_FILE=$@ \
	  $(PNR_EXE) -exit -no_splash -threads 1 $(OWN_SCRIPTS)/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; rm -f $@; exit 1; }
	$(call record,$@.inputs,$(OWN_SCRIPTS)/write_netlist.tcl)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_CLOCKS_tfu_slice  := $(foreach chain,0 1 2 3 4 5 6 7,core_clk)
SCAN_CLOCKS_tfu_top    := $(foreach chain,0 1 2 3 4 5 6 7,core_clk) reg_clk
SCAN_DEFINES_tfu_slice := -DSCAN_DUT=tfu_slice -DSCAN_CHAINS=8
SCAN_DEFINES_tfu_top   := -DSCAN_DUT=tfu_top -DSCAN_CHAINS=9 -DSCAN_REG_CLK
SLICE_NETLIST           = $(OWN_DIR)/tfu_slice/$(OWN_STAGE).v
TOP_NETLIST             = $(OWN_DIR)/tfu_top/$(OWN_STAGE).v

# scan_flush: level, run name, netlists (the level's own last).
define scan_flush
	$(PYTHON) $(OWN_SCRIPTS)/scan_check.py trace --netlist $(3) --top $(1) \
	  --clocks $(SCAN_CLOCKS_$(1)) --plan $(BUILD)/$(1)/3_1_scan_chains.tsv \
	  $(if $(filter tfu_top,$(1)),--through-blocks) \
	  --out $(OWN_DIR)/$(1)/$(2)_trace.json --cycles $(OWN_DIR)/$(1)/$(2)_cycles
	$(POPPY_EXE) sim -nospecify -v $(OWN_CELLS) $(addprefix -v ,$(MACRO_MODELS)) $(3) \
	  $(OWN_SCRIPTS)/scan_shift_tb.sv $(SCAN_DEFINES_$(1)) --top scan_shift_tb \
	  --threads 1 --build-threads $(OWN_THREADS) --cache $(OWN_DIR)/poppy \
	  +cycles=$$(cat $(OWN_DIR)/$(1)/$(2)_cycles) +log=$(OWN_DIR)/$(1)/$(2)_flush.txt \
	  > $(OWN_DIR)/$(1)/$(2)_sim.log 2>&1 || { tail -n 20 $(OWN_DIR)/$(1)/$(2)_sim.log; exit 1; }
	$(PYTHON) $(OWN_SCRIPTS)/scan_check.py judge --trace $(OWN_DIR)/$(1)/$(2)_trace.json \
	  --flush $(OWN_DIR)/$(1)/$(2)_flush.txt | tee $(OWN_DIR)/$(1)/$(2)_scan.rpt; \
	  test $${PIPESTATUS[0]} -eq 0
endef

check_scan_slice: SHELL := /bin/bash
check_scan_slice: $(OWN_CELLS) $(SLICE_NETLIST)
	$(call scan_flush,tfu_slice,$(OWN_STAGE),$(SLICE_NETLIST))

check_scan_top: SHELL := /bin/bash
check_scan_top: $(OWN_CELLS) $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call scan_flush,tfu_top,$(OWN_STAGE),$(SLICE_NETLIST) $(TOP_NETLIST))

# A copy of the slice netlist whose 500th scan input is tied low must fail
# both the trace and the flush.
check_scan_reject: SHELL := /bin/bash
check_scan_reject: $(OWN_CELLS) $(SLICE_NETLIST)
	awk '/\.SI\(/ && ++count == 500 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } 1' \
	  $(SLICE_NETLIST) > $(OWN_DIR)/tfu_slice/cut_link.v
	! $(MAKE) --no-print-directory scan_cut_link > $(OWN_DIR)/tfu_slice/cut_link.log 2>&1
	grep -q "tied to 1'b0" $(OWN_DIR)/tfu_slice/cut_link_scan.rpt
	grep -q "never matches" $(OWN_DIR)/tfu_slice/cut_link_scan.rpt
	grep -E "FAIL|^  " $(OWN_DIR)/tfu_slice/cut_link_scan.rpt

.PHONY: scan_cut_link
scan_cut_link: SHELL := /bin/bash
scan_cut_link:
	$(call scan_flush,tfu_slice,cut_link,$(OWN_DIR)/tfu_slice/cut_link.v)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The revision's RTL: rtl/ itself, or the patched copy that a revision names
OWN_RTL_DIR ?= rtl
RTL_SOURCES  = $(sort $(wildcard $(OWN_RTL_DIR)/*.sv))

# reset_run: level, design files, log, simulator options. The bench's summary
# line must show that the run reached its end with no unknown sample.
define reset_run
	$(POPPY_EXE) sim $(4) -v $(OWN_CELLS) $(addprefix -v ,$(MACRO_MODELS)) $(2) \
	  $(OWN_SCRIPTS)/reset_x_$(1)_tb.sv --top reset_x_$(1)_tb --seed 1 \
	  --threads 1 --build-threads $(OWN_THREADS) --cache $(OWN_DIR)/poppy > $(3) 2>&1; \
	  status=$$?; grep -E "^(reset check|UNKNOWN|ERROR)" $(3) | head -n 8; test $$status -eq 0 && \
	  grep -q "^reset check .* 0 unknown samples$$" $(3)
endef

# The revision's RTL and both levels' netlists of the checked stage, each
# from every register unknown
check_reset: $(OWN_CELLS) $(SLICE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(OWN_DIR)/reset
	@test -n "$(RTL_SOURCES)" || { echo "no RTL in $(OWN_RTL_DIR)"; exit 1; }
	@echo "RTL of $(OWN_RTL_DIR): $(words $(RTL_SOURCES)) files"
	$(call reset_run,slice,$(RTL_SOURCES),$(OWN_DIR)/reset/slice.log)
	$(call reset_run,top,$(RTL_SOURCES),$(OWN_DIR)/reset/top.log)
	$(call reset_run,slice,$(SLICE_NETLIST),$(OWN_DIR)/reset/slice_netlist.log,-nospecify)
	$(call reset_run,top,$(SLICE_NETLIST) $(TOP_NETLIST),$(OWN_DIR)/reset/top_netlist.log,-nospecify)

# A copy of the RTL in which tex_valid of the slice and hit_ready_q of the
# intake keep their value through reset must fail at both levels, and so must
# copies of both netlists in which those registers feed themselves.
NO_RESET_DIR = $(OWN_DIR)/reset/no_reset

check_reset_reject: $(OWN_CELLS) $(SLICE_NETLIST) $(TOP_NETLIST)
	rm -rf $(NO_RESET_DIR)
	mkdir -p $(NO_RESET_DIR)/rtl
	test -n "$(RTL_SOURCES)"
	cp $(RTL_SOURCES) $(NO_RESET_DIR)/rtl/
	sed -i "s/tex_valid <= 1'b0;/tex_valid <= tex_valid;/" $(NO_RESET_DIR)/rtl/tfu_slice.sv
	sed -i "s/hit_ready_q <= 1'b0;/hit_ready_q <= hit_ready_q;/" $(NO_RESET_DIR)/rtl/tfu_top_intake.sv
	test $$(diff -r $(OWN_RTL_DIR) $(NO_RESET_DIR)/rtl | grep -c '^>') -eq 2
	! { $(call reset_run,slice,$(NO_RESET_DIR)/rtl/*.sv,$(OWN_DIR)/reset/no_reset_slice.log); }
	! { $(call reset_run,top,$(NO_RESET_DIR)/rtl/*.sv,$(OWN_DIR)/reset/no_reset_top.log); }
	grep -q "^UNKNOWN .* tex_valid = 0000x" $(OWN_DIR)/reset/no_reset_slice.log
	grep -q "^UNKNOWN .* hit_ready l2_req_valid ret_valid = x" $(OWN_DIR)/reset/no_reset_top.log
	$(PYTHON) $(OWN_SCRIPTS)/self_loop.py --netlist $(SLICE_NETLIST) --register tex_valid \
	  --out $(NO_RESET_DIR)/tfu_slice.v
	$(PYTHON) $(OWN_SCRIPTS)/self_loop.py --netlist $(TOP_NETLIST) --register u_intake.hit_ready_q \
	  --out $(NO_RESET_DIR)/tfu_top.v
	! { $(call reset_run,slice,$(NO_RESET_DIR)/tfu_slice.v,$(OWN_DIR)/reset/no_reset_slice_netlist.log,-nospecify); }
	! { $(call reset_run,top,$(SLICE_NETLIST) $(NO_RESET_DIR)/tfu_top.v,$(OWN_DIR)/reset/no_reset_top_netlist.log,-nospecify); }
	grep -q "^UNKNOWN .* tex_valid = 0000x" $(OWN_DIR)/reset/no_reset_slice_netlist.log
	grep -q "^UNKNOWN .* hit_ready l2_req_valid ret_valid = x" $(OWN_DIR)/reset/no_reset_top_netlist.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_MODES      := func shift
FLAT_CORNERS    := SS FF
FLAT_SDC_func    = $(OWN_SDC_DIR)/tfu_top.sdc
FLAT_SDC_shift   = $(OWN_SDC_DIR)/tfu_top_shift.sdc
FLAT_MACRO_LIBS  = $(sort $(MACRO_LIBS_tfu_slice) $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_tfu_top)))
FLAT_DIR         = $(OWN_DIR)/flat/$(OWN_STAGE)

# Parasitics of a routed stage, one file a level and corner, when present.
# ASAP7 has one set of RC rules, so a level's single SPEF serves every corner
# where no per-corner file was written.
flat_spef = $(or $(wildcard $(OWN_SOURCE)/$(1)/$(OWN_STAGE)_$(2).spef),$(wildcard $(OWN_SOURCE)/$(1)/$(OWN_STAGE).spef))

# flat_run: mode, corner, slice netlist, top netlist, report prefix, where
# shift mode holds scan_en (the scan flops' enables unless given) and the
# timer (the layout tool's unless given).
define flat_run
	@mkdir -p $(dir $(5))
	@echo "flat timing $(1) $(2)"
	@MODE=$(1) CORNER=$(2) SHIFT_ENABLES=$(or $(6),flops) LIB_FILES="$(LIBS_$(2)) $(FLAT_MACRO_LIBS)" \
	SLICE_NETLIST=$(3) TOP_NETLIST=$(4) SDC_FILE=$(FLAT_SDC_$(1)) \
	TOP_SPEF="$(call flat_spef,tfu_top,$(2))" SLICE_SPEF="$(call flat_spef,tfu_slice,$(2))" \
	CLOCK_TREE=$(OWN_CLOCK_TREE) REPORT_PREFIX=$(5) \
	$(or $(7),$(PNR_EXE)) -exit -no_splash -threads $(OWN_THREADS) $(OWN_SCRIPTS)/flat_timing.tcl > $(5).log 2>&1 \
	  || { tail -n 20 $(5).log; exit 1; }
endef

FLAT_FIGURES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).figures))

# One session a mode and corner, LEVEL_STAGE/MODE_CORNER.figures
FLAT_INPUTS   = $(OWN_SCRIPTS)/flat_timing.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift) constraints/tfu_top_crossings.sdc
flat_settings = $(LIBS_$(1)) $(FLAT_MACRO_LIBS) $(OWN_CLOCK_TREE) $(call flat_spef,tfu_top,$(1)) $(call flat_spef,tfu_slice,$(1))

$(FLAT_DIR)/%.figures: $(SLICE_NETLIST) $(TOP_NETLIST) \
    $$(call record_changed,$$@.inputs,$$(FLAT_INPUTS),$$(call flat_settings,$$(word 2,$$(subst _, ,$$*))))
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(SLICE_NETLIST),$(TOP_NETLIST),$(FLAT_DIR)/$*)
	$(call record,$@.inputs,$(FLAT_INPUTS),$(call flat_settings,$(word 2,$(subst _, ,$*))))

# Every mode and corner must have no negative setup or hold slack and no TNS,
# and shift mode must time as many registers of each clock as functional mode.
check_flat: SHELL := /bin/bash
check_flat: $(FLAT_FIGURES)
	@for figures in $(FLAT_FIGURES); do \
	  grep -E "^(mode|corner|clocks|parasitics|shift_enables|wns_ps|tns_ps|hold_ps|registers_|skew_)" $$figures | paste -sd ' ' | tr -s ' '; \
	done
	$(PYTHON) $(OWN_SCRIPTS)/flat_judge.py --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --figures $(FLAT_FIGURES) \
	  | tee $(FLAT_DIR)/flat_judge.rpt; test $${PIPESTATUS[0]} -eq 0

# A top netlist whose fourth slice names a module that does not exist must
# stop the timing run. A top netlist whose slice 0 is clocked 40 buffers late
# must fail the judge on slack. Shift mode with scan_en held at 1 on the port,
# timed by OpenSTA, whose clock gates then pass no rising edge, must fail it
# on its count of timed registers. (The layout tool's timer passes the edge
# there, so it cannot give this bad case.)
FLAT_LATE_BUFFERS := 40

check_flat_reject: SHELL := /bin/bash
check_flat_reject: $(SLICE_NETLIST) $(TOP_NETLIST) $(FLAT_DIR)/func_SS.figures
	@mkdir -p $(FLAT_DIR)
	sed 's/^ tfu_slice u_slice3 / tfu_slice_missing u_slice3 /' $(TOP_NETLIST) > $(FLAT_DIR)/missing_slice.v
	test $$(grep -c '^ tfu_slice_missing u_slice3 ' $(FLAT_DIR)/missing_slice.v) -eq 1
	! $(MAKE) --no-print-directory flat_missing_slice
	grep -E "slice instances linked" $(FLAT_DIR)/missing_slice.log
	$(PYTHON) $(OWN_SCRIPTS)/late_clock.py --netlist $(TOP_NETLIST) --module tfu_top --instance u_slice0 \
	  --pin core_clk --cell BUFx2_ASAP7_75t_L --buffers $(FLAT_LATE_BUFFERS) --out $(FLAT_DIR)/late_clock.v
	$(call flat_run,func,SS,$(SLICE_NETLIST),$(FLAT_DIR)/late_clock.v,$(FLAT_DIR)/late_clock)
	! $(PYTHON) $(OWN_SCRIPTS)/flat_judge.py --modes func --corners SS --figures $(FLAT_DIR)/late_clock.figures \
	  > $(FLAT_DIR)/late_clock_judge.rpt
	grep -E "^FAIL func SS: (setup|hold) slack -" $(FLAT_DIR)/late_clock_judge.rpt
	$(call flat_run,shift,SS,$(SLICE_NETLIST),$(TOP_NETLIST),$(FLAT_DIR)/shift_port/shift_SS,port,$(STA_EXE))
	! $(PYTHON) $(OWN_SCRIPTS)/flat_judge.py --modes func shift --corners SS \
	  --figures $(FLAT_DIR)/func_SS.figures $(FLAT_DIR)/shift_port/shift_SS.figures > $(FLAT_DIR)/shift_port_judge.rpt
	grep -E "^FAIL shift SS: [0-9]+ registers of core_clk timed" $(FLAT_DIR)/shift_port_judge.rpt

.PHONY: flat_missing_slice
flat_missing_slice:
	$(call flat_run,func,SS,$(SLICE_NETLIST),$(FLAT_DIR)/missing_slice.v,$(FLAT_DIR)/missing_slice)

# A top netlist whose slice 0 is clocked through ten more buffers must fail
# the skew target.
check_skew_reject: SHELL := /bin/bash
check_skew_reject: $(SLICE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) $(OWN_SCRIPTS)/late_clock.py --netlist $(TOP_NETLIST) --module tfu_top --instance u_slice0 \
	  --pin core_clk --cell BUFx2_ASAP7_75t_L --buffers 10 --out $(FLAT_DIR)/late_slice.v
	$(call flat_run,func,SS,$(SLICE_NETLIST),$(FLAT_DIR)/late_slice.v,$(FLAT_DIR)/late_slice)
	! $(PYTHON) $(OWN_SCRIPTS)/targets.py --level tfu_top --def $(OWN_SOURCE)/tfu_top/$(OWN_STAGE).def \
	  $(addprefix --lef ,$(TARGET_LEFS)) --spec doc/interface.rst \
	  --flat-figures $(FLAT_DIR)/late_slice.figures > $(FLAT_DIR)/late_slice_targets.rpt
	grep -E "^skew_core_clk .*FAIL" $(FLAT_DIR)/late_slice_targets.rpt

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGET_LEFS = $(CELL_LEFS) $(MACRO_LEFS_tfu_slice) $(MACRO_LEFS_tfu_top)

# targets_run: level, DEF, report, extra arguments.
define targets_run
	$(PYTHON) $(OWN_SCRIPTS)/targets.py --level $(1) --def $(2) $(addprefix --lef ,$(TARGET_LEFS)) \
	  --spec doc/interface.rst $(4) | tee $(3); \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Skew comes from the flat timing of the whole unit, for both levels.
check_targets_slice: SHELL := /bin/bash
check_targets_slice: $(FLAT_FIGURES)
	@mkdir -p $(OWN_DIR)/tfu_slice
	$(call targets_run,tfu_slice,$(OWN_SOURCE)/tfu_slice/$(OWN_STAGE).def,$(OWN_DIR)/tfu_slice/$(OWN_STAGE)_targets.rpt,\
	  --start-def $(BUILD)/tfu_slice/2_1_floorplan.def --flat-figures $(FLAT_FIGURES))

check_targets_top: SHELL := /bin/bash
check_targets_top: $(FLAT_FIGURES)
	@mkdir -p $(OWN_DIR)/tfu_top
	$(call targets_run,tfu_top,$(OWN_SOURCE)/tfu_top/$(OWN_STAGE).def,$(OWN_DIR)/tfu_top/$(OWN_STAGE)_targets.rpt,\
	  --flat-figures $(FLAT_FIGURES))

# A copy of the slice DEF with every RVT cell turned SLVT must fail the Vt
# share.
check_targets_reject: SHELL := /bin/bash
check_targets_reject:
	@mkdir -p $(OWN_DIR)/tfu_slice
	sed 's/_ASAP7_75t_R + /_ASAP7_75t_SL + /' $(OWN_SOURCE)/tfu_slice/$(OWN_STAGE).def > $(OWN_DIR)/tfu_slice/all_slvt.def
	! { $(call targets_run,tfu_slice,$(OWN_DIR)/tfu_slice/all_slvt.def,$(OWN_DIR)/tfu_slice/all_slvt_targets.rpt,\
	  --start-def $(BUILD)/tfu_slice/2_1_floorplan.def); }
	grep -E "^slvt_share .* FAIL$$" $(OWN_DIR)/tfu_slice/all_slvt_targets.rpt

# ----------------------------------------------------------------------------
# Top DRC markers at the slices' memory pins
# ----------------------------------------------------------------------------

# The top's sign-off draws only its own black boxes' pins, so the rules that
# it fails on the slices' memory pins are judged here from its markers. It
# needs a whole sign-off run of the top in $(BUILD)/signoff/tfu_top.
# Further DRC draws of the top (make drc_draws) are read too.
NESTED_SIGNOFF = $(BUILD)/signoff/$(OWN_SIGNOFF)
NESTED_DRAWS   = $(NESTED_SIGNOFF) $(wildcard $(BUILD)/signoff/$(OWN_SIGNOFF)_seed*)
NESTED_DIR     = $(OWN_DIR)/nested

# nested_run: violations file, report.
define nested_run
	$(PYTHON) $(OWN_SCRIPTS)/nested_boxes.py --report $(NESTED_SIGNOFF)/report.json \
	  --violations $(1) --top-def $(OWN_SOURCE)/tfu_top/$(OWN_FINAL).def \
	  --block tfu_slice=$(OWN_SOURCE)/tfu_slice/$(OWN_FINAL).def --lef $(MACRO_LEFS_tfu_slice) | tee $(2); \
	  test $${PIPESTATUS[0]} -eq 0
endef

check_nested_boxes: SHELL := /bin/bash
check_nested_boxes:
	@mkdir -p $(NESTED_DIR)
	@for draw in $(NESTED_DRAWS); do \
	  echo "draw $$draw"; \
	  $(PYTHON) $(OWN_SCRIPTS)/nested_boxes.py --report $$draw/report.json \
	    --violations $$draw/drc/violations.txt --top-def $(OWN_SOURCE)/tfu_top/$(OWN_FINAL).def \
	    --block tfu_slice=$(OWN_SOURCE)/tfu_slice/$(OWN_FINAL).def --lef $(MACRO_LEFS_tfu_slice) \
	    | tee $(NESTED_DIR)/$$(basename $$draw).rpt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# The same markers moved 3 um east, off the pins, must fail.
check_nested_boxes_reject: SHELL := /bin/bash
check_nested_boxes_reject:
	@mkdir -p $(NESTED_DIR)
	awk '{ printf "%s %.4f %s %.4f %s\n", $$1, $$2 + 3, $$3, $$4 + 3, $$5 }' \
	  $(NESTED_SIGNOFF)/drc/violations.txt > $(NESTED_DIR)/moved.txt
	test -s $(NESTED_DIR)/moved.txt
	! $(MAKE) --no-print-directory nested_moved
	grep -E "^FAIL M4" $(NESTED_DIR)/moved.rpt

.PHONY: nested_moved
nested_moved: SHELL := /bin/bash
nested_moved:
	$(call nested_run,$(NESTED_DIR)/moved.txt,$(NESTED_DIR)/moved.rpt)

# ----------------------------------------------------------------------------
# Memory clock arrival
# ----------------------------------------------------------------------------

# Each memory clock pin's arrival at SS and FF, read from a routed layout
# with its sign-off run's parasitics in func mode. E0 is judged against D0
# (slice) and C0 (top) within a tolerance drawn from their slacks, which is
# committed beside its generator.
MEMORY_CLOCK_DIR        = $(BUILD)/own_checks_e0/memory_clock
MEMORY_CLOCK_TOLERANCE := $(OWN_SCRIPTS)/memory_clock_tolerance.tsv
MEMORY_CLOCK_LAYOUTS   := d0_slice c0_top e0_slice e0_top

MEMORY_CLOCK_PINS_tfu_slice := 16
MEMORY_CLOCK_PINS_tfu_top   := 3
MEMORY_SDC_FILES_tfu_slice  := constraints/b0/tfu_slice.sdc constraints/tfu_slice.sdc
MEMORY_SDC_FILES_tfu_top    := constraints/b0/tfu_top.sdc constraints/tfu_top.sdc constraints/tfu_top_crossings.sdc

# Layouts by level, DEF, sign-off run and, at the top, slice views
MEMORY_LEVEL_d0_slice := tfu_slice
MEMORY_DEF_d0_slice    = $(BUILD)/tfu_slice_d0/6_final.def
MEMORY_RUN_d0_slice   := tfu_slice-d0

MEMORY_LEVEL_c0_top   := tfu_top
MEMORY_DEF_c0_top      = $(BUILD)/tfu_top_c0/6_final.def
MEMORY_RUN_c0_top     := tfu_top-c0
MEMORY_VIEWS_c0_top    = $(B0_SLICE_VIEWS)

MEMORY_LEVEL_e0_slice := tfu_slice
MEMORY_DEF_e0_slice    = $(BUILD)/e0/tfu_slice/8_3_final.def
MEMORY_RUN_e0_slice   := tfu_slice-e0

MEMORY_LEVEL_e0_top   := tfu_top
MEMORY_DEF_e0_top      = $(BUILD)/e0/tfu_top/8_3_final.def
MEMORY_RUN_e0_top     := tfu_top-e0
MEMORY_VIEWS_e0_top    = $(BUILD)/e0/tfu_slice/views

# Layout, corner
memory_lefs     = $(TECH_LEF) $(CELL_LEFS) $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LEFS_$(MEMORY_LEVEL_$(1)))) \
                  $(addsuffix /tfu_slice.lef,$(MEMORY_VIEWS_$(1)))
memory_libs     = $(LIBS_$(2)) $(filter-out $(SLICE_VIEWS)/%,$(MACRO_LIBS_$(MEMORY_LEVEL_$(1)))) \
                  $(addsuffix /tfu_slice_$(2).lib,$(MEMORY_VIEWS_$(1)))
memory_spef     = $(BUILD)/signoff/$(MEMORY_RUN_$(1))/parasitics/$(2).spef
memory_inputs   = $(OWN_SCRIPTS)/memory_clock.tcl $(MEMORY_DEF_$(1)) $(call memory_spef,$(1),$(2)) \
                  $(MEMORY_SDC_FILES_$(MEMORY_LEVEL_$(1))) $(addsuffix /tfu_slice.lef,$(MEMORY_VIEWS_$(1))) \
                  $(addsuffix /tfu_slice_$(2).lib,$(MEMORY_VIEWS_$(1)))
memory_settings = $(call memory_lefs,$(1)) $(call memory_libs,$(1),$(2)) $(MEMORY_RUN_$(1))
memory_files    = $(MEMORY_CLOCK_DIR)/$(1)_SS.tsv $(MEMORY_CLOCK_DIR)/$(1)_FF.tsv

# Stem LAYOUT_CORNER
memory_corner   = $(lastword $(subst _, ,$(1)))
memory_layout   = $(patsubst %_$(call memory_corner,$(1)),%,$(1))

# memory_measure: layout, corner. The layouts are no prerequisites, so that
# naming one never lets make run the layout flow. Each measurement is made
# again when the content of a file that it reads changes.
define memory_measure
	@mkdir -p $(MEMORY_CLOCK_DIR)
	@echo "memory clock $(1) $(2)"
	@LEF_FILES="$(call memory_lefs,$(1))" LIB_FILES="$(call memory_libs,$(1),$(2))" \
	DEF_FILE=$(MEMORY_DEF_$(1)) SPEF_FILE=$(call memory_spef,$(1),$(2)) \
	SDC_FILE=$(firstword $(MEMORY_SDC_FILES_$(MEMORY_LEVEL_$(1)))) CORNER=$(2) CLOCK_NAME=core_clk \
	CLOCK_PINS=$(MEMORY_CLOCK_PINS_$(MEMORY_LEVEL_$(1))) RUN_NAME=$(MEMORY_RUN_$(1)) OUT_FILE=$@ \
	$(PNR_EXE) -exit -no_splash -threads $(OWN_THREADS) $(OWN_SCRIPTS)/memory_clock.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }
	$(call record,$@.inputs,$(call memory_inputs,$(1),$(2)),$(call memory_settings,$(1),$(2)))
endef

MEMORY_CLOCK_FILES := $(foreach layout,$(MEMORY_CLOCK_LAYOUTS),$(call memory_files,$(layout)))

$(MEMORY_CLOCK_FILES): $(MEMORY_CLOCK_DIR)/%.tsv: \
    $$(call record_changed,$$@.inputs,$$(call memory_inputs,$$(call memory_layout,$$*),$$(call memory_corner,$$*)),$$(call memory_settings,$$(call memory_layout,$$*),$$(call memory_corner,$$*)))
	$(call memory_measure,$(call memory_layout,$*),$(call memory_corner,$*))

.PHONY: $(addprefix memory_clock_,$(MEMORY_CLOCK_LAYOUTS)) memory_clock_tolerance \
        check_memory_clock check_memory_clock_reject

memory_clock_d0_slice: $(call memory_files,d0_slice)
memory_clock_c0_top:   $(call memory_files,c0_top)
memory_clock_e0_slice: $(call memory_files,e0_slice)
memory_clock_e0_top:   $(call memory_files,e0_top)

# The tolerance is derived again from D0 and C0 and must equal the
# committed table.
memory_clock_tolerance: $(call memory_files,d0_slice) $(call memory_files,c0_top)
	$(PYTHON) $(OWN_SCRIPTS)/memory_clock.py tolerance --slice-base $(call memory_files,d0_slice) \
	  --top-base $(call memory_files,c0_top) --out $(MEMORY_CLOCK_DIR)/tolerance.tsv
	diff $(MEMORY_CLOCK_TOLERANCE) $(MEMORY_CLOCK_DIR)/tolerance.tsv

# memory_judge: base layout, revision layout, report
define memory_judge
	$(PYTHON) $(OWN_SCRIPTS)/memory_clock.py judge --tolerance $(MEMORY_CLOCK_TOLERANCE) \
	  --base $(call memory_files,$(1)) --revision $(call memory_files,$(2)) | tee $(3); \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Both levels are judged, so that a slice failure does not hide the top's.
check_memory_clock: SHELL := /bin/bash
check_memory_clock: $(foreach layout,$(MEMORY_CLOCK_LAYOUTS),$(call memory_files,$(layout)))
	@status=0; \
	{ $(call memory_judge,d0_slice,e0_slice,$(MEMORY_CLOCK_DIR)/e0_slice.rpt); } || status=1; \
	{ $(call memory_judge,c0_top,e0_top,$(MEMORY_CLOCK_DIR)/e0_top.rpt); } || status=1; \
	exit $$status

# A copy of the D0 slice in which bank 0's clock arrives 30 ps later at FF,
# more than its hold into the memory allows, must fail that pin.
MEMORY_LATE_PIN := u_texel.g_bank[0].u_bank.u_macro/clk

check_memory_clock_reject: $(call memory_files,d0_slice)
	awk -F '\t' -v OFS='\t' -v pin='$(MEMORY_LATE_PIN)' \
	  '$$4 == pin { $$6 = sprintf("%.2f", $$6 + 30); changed++ } 1; END { exit (changed != 1) }' \
	  $(MEMORY_CLOCK_DIR)/d0_slice_FF.tsv > $(MEMORY_CLOCK_DIR)/late_bank_FF.tsv
	! $(PYTHON) $(OWN_SCRIPTS)/memory_clock.py judge --tolerance $(MEMORY_CLOCK_TOLERANCE) \
	  --base $(call memory_files,d0_slice) \
	  --revision $(MEMORY_CLOCK_DIR)/d0_slice_SS.tsv $(MEMORY_CLOCK_DIR)/late_bank_FF.tsv > $(MEMORY_CLOCK_DIR)/late_bank.rpt
	grep -F '$(MEMORY_LATE_PIN)' $(MEMORY_CLOCK_DIR)/late_bank.rpt | grep -E '^\S+ +FF .* FAIL$$'

endif
