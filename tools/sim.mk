# ============================================================================
# sim.mk  Testbench builds and runs in Verilator and Poppy
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 3
BENCH_SEED    ?= 1
PERIOD_NS     ?= 0.937

BENCH_DESIGN  ?= $(sort $(wildcard macros/*.sv)) $(sort $(wildcard rtl/*.sv))
BENCH_FILES   := $(sort $(wildcard tb/*.sv))

# The clock gate wrapper instantiates a kit cell, which the signoff command
# models on its own. Standalone runs take the platform's cell model.
CELL_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

BENCH_RUNS := workload misses tiles backpressure registers desc_errors \
              core_reset reg_reset reset_min bvh

# Random start state for the minimum-length reset run
RUN_ARGS_reset_min   := +verilator+rand+reset+2 +verilator+seed+7
POPPY_ARGS_reset_min := --two-state=random:7 --two-state-module tfu_top

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

.PHONY: bench-model bench-cases bench bench-build bench-poppy

bench-model:
	python3 -m pytest -q model/tests

bench-cases:
	python3 tests/gen_cases.py

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

BENCH_BINARY := $(BENCH_DIR)/verilator/simv

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_DESIGN) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) \
	  --top-module tfu_tb --Mdir $(BENCH_DIR)/verilator -o simv \
	  -v $(CELL_MODELS) $(BENCH_DESIGN) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || (grep -E '%Error|error:' $(BENCH_DIR)/verilator_build.log; exit 1)

bench: $(addprefix bench-run-,$(BENCH_RUNS))

bench-run-%: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* $(RUN_ARGS_$*) +period_ns=$(PERIOD_NS) \
	  > $(BENCH_DIR)/logs/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$*.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $* $$seconds "$${last:-no result}"; \
	test "$$last" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------

$(BENCH_DIR)/poppy/files.f: $(BENCH_DESIGN) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' -v $(CELL_MODELS) $(BENCH_DESIGN) $(BENCH_FILES) > $@

bench-poppy: $(addprefix poppy-run-,$(BENCH_RUNS))

poppy-run-%: $(BENCH_DIR)/poppy/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/poppy/files.f --top tfu_tb --seed $(BENCH_SEED) \
	  --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	  $(POPPY_ARGS_$*) +test=$* +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/poppy/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/poppy/$*.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $* $$seconds "$${last:-no result}"; \
	test "$$last" = "BENCH PASS"
