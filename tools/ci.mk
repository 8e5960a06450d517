# ============================================================================
# ci.mk  Landing checks, one make target per step
# ============================================================================

ifndef TFU_CI_RULES
TFU_CI_RULES := 1

include tools/eqcheck.mk

SIGNOFF_EXE    ?= signoff
CI_OUT          = $(BUILD)/ci
CI_SLICE_DEF   ?= $(BUILD)/tfu_slice/3_1_gplace.def
CI_SLICE_SYNTH ?= $(BUILD)/tfu_slice/1_synth.v
CI_TOP_SYNTH   ?= $(BUILD)/tfu_top/1_synth.v
CI_LEFS         = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_tfu_slice)
CI_LAYERS       = $(patsubst SIGNAL_LAYERS=%,%,$(filter SIGNAL_LAYERS=%,$(STAGE_ENV_tfu_slice)))

CI_STEPS := ci_model ci_cases ci_function_slice ci_function_top ci_function_e0 ci_flow eqcheck_slice \
            ci_early_slice ci_early_top ci_targets ci_targets_reject

.PHONY: ci $(CI_STEPS)

# Every step runs, so that one failure does not hide the next.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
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
# Reference model and generated cases
# ----------------------------------------------------------------------------

ci_model:
	$(PYTHON) -m pytest -q model/tests

# The committed cases must be exactly what their generator writes.
ci_cases:
	$(PYTHON) tests/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

ci_function_slice:
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tfu_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tfu_slice

ci_function_top:
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tfu_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tfu_top

# E0 runs the testbench on the patched copy of rtl/, after the patch's own
# reject step.
ci_function_e0:
	$(MAKE) --no-print-directory e0_rtl e0_check_patch
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tfu_top_e0.toml --only lock,design,bench --out $(CI_OUT)/tfu_top_e0

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

ci_early_slice:
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tfu_slice.toml --early $(CI_SLICE_DEF)

ci_early_top:
	$(MAKE) --no-print-directory slice_views top_synth
	$(SIGNOFF_EXE) run -j $(THREADS) signoff/tfu_top.toml --early $(CI_TOP_SYNTH)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

ci_targets:
	$(PYTHON) flow/check_targets.py --def $(CI_SLICE_DEF) --synth $(CI_SLICE_SYNTH) \
	  --signal-layers "$(CI_LAYERS)" $(addprefix --lef ,$(CI_LEFS))

# A copy of the placed slice with one bank turned upside down must be refused.
ci_targets_reject:
	mkdir -p $(CI_OUT)
	sed -E '0,/( fakeram7_256x32 .*\) )F?N ;/s//\1S ;/' $(CI_SLICE_DEF) > $(CI_OUT)/turned_bank.def
	! $(PYTHON) flow/check_targets.py --def $(CI_OUT)/turned_bank.def --synth $(CI_SLICE_SYNTH) \
	  --signal-layers "$(CI_LAYERS)" $(addprefix --lef ,$(CI_LEFS)) \
	  > $(CI_OUT)/turned_bank.log
	grep -q "placed S, not R0 or MY" $(CI_OUT)/turned_bank.log

endif
