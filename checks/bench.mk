# ============================================================================
# bench.mk : bench runs outside continuous integration
# ============================================================================

BENCH_WORK  = build/bench
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# ----------------------------------------------------------------------------
# Longest firing at full size
# ----------------------------------------------------------------------------

# The sign-off bench runs the longest firing scaled down. This runs it at
# full size on the RTL, 587,265 cycles, which takes minutes.
LONGEST_WORK = $(BENCH_WORK)/longest_firing

.PHONY: longest-firing

longest-firing: $(CELL_FILE)
	mkdir -p $(LONGEST_WORK)
	printf '%s\n' $(abspath $(CELL_FILE) $(BENCH_FILES)) $(SIMULATE_OPTIONS) \
	  +test=longest +full_size +period_ns=0.66667 > $(LONGEST_WORK)/run.f
	@start=$$(date +%s); \
	if (cd $(LONGEST_WORK) && $(SIMULATE) trs_tb run.f rtl > run.log 2>&1) \
	   && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(LONGEST_WORK)/run.log | tail -1)" = "BENCH PASS" ]; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	grep -E '^(ERROR|longest firing)' $(LONGEST_WORK)/run.log; \
	echo "$$verdict  longest_firing: $$(( $$(date +%s) - start )) s, log in $(LONGEST_WORK)/run.log"; \
	[ $$verdict = PASS ]

# ----------------------------------------------------------------------------
# Interlock count wrap
# ----------------------------------------------------------------------------

# ILK_COUNT taken once round its 65,536 values, with a clear quoting the
# count read before the wrap. The interlocks alone take 131,072 cycles or
# more. The count has no reset and stays unknown in a four-state run, so
# the run starts from a random two-state state. WRAP_ARGS=+wrap_count=1
# expects a wrong value after the wrap, and the run must then fail.
WRAP_WORK ?= $(BENCH_WORK)/ilk_count_wrap
WRAP_SEED ?= 1
WRAP_ARGS ?=

.PHONY: ilk-count-wrap

ilk-count-wrap: $(CELL_FILE)
	mkdir -p $(WRAP_WORK)
	printf '%s\n' $(abspath $(CELL_FILE) $(BENCH_FILES)) $(SIMULATE_OPTIONS) \
	  +test=ilk_wrap +period_ns=0.66667 $(WRAP_ARGS) > $(WRAP_WORK)/run.f
	@start=$$(date +%s); \
	if (cd $(WRAP_WORK) && $(SIMULATE) trs_tb run.f random $(WRAP_SEED) trs_top > run.log 2>&1) \
	   && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(WRAP_WORK)/run.log | tail -1)" = "BENCH PASS" ]; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	grep -E '^(ERROR|ILK_COUNT|clear quoting)' $(WRAP_WORK)/run.log; \
	echo "$$verdict  ilk_count_wrap: $$(( $$(date +%s) - start )) s, log in $(WRAP_WORK)/run.log"; \
	[ $$verdict = PASS ]

# ----------------------------------------------------------------------------
# Accumulator bound
# ----------------------------------------------------------------------------

# The bench of the sign-off runs must not reach inside the design, so the
# bound on every channel's accumulator is bound in here, in runs of its
# own on the RTL. The cut stops the count at 65,283, so the saturation at
# 0xFFFF that one mutant removes is never reached. The runs start from a
# random two-state state, because the interlock count has no reset and
# stays unknown in a four-state run, where no clear could quote it.
BOUND_WORK  ?= $(BENCH_WORK)/accumulator_bound
BOUND_TESTS ?= workload cutoff longest
BOUND_FILE  ?= tb/trs_accumulator_bound.sv
BOUND_SEED  ?= 1

.PHONY: accumulator-bound

accumulator-bound: $(CELL_FILE)
	mkdir -p $(BOUND_WORK)
	@failed=""; \
	for test in $(BOUND_TESTS); do \
	  printf '%s\n' $(abspath $(CELL_FILE) $(BENCH_FILES) $(BOUND_FILE)) $(SIMULATE_OPTIONS) \
	    +test=$$test +period_ns=0.66667 > $(BOUND_WORK)/$$test.f; \
	  if (cd $(BOUND_WORK) && $(SIMULATE) trs_tb $$test.f random $(BOUND_SEED) trs_top > $$test.log 2>&1) \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BOUND_WORK)/$$test.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "ok    accumulator_bound: +test=$$test"; \
	  else \
	    grep -E '^(ERROR|%Error)' $(BOUND_WORK)/$$test.log | head -3; \
	    echo "FAIL  accumulator_bound: +test=$$test, log in $(BOUND_WORK)/$$test.log"; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	[ -z "$$failed" ]

# ----------------------------------------------------------------------------
# Mutant survivors shown equivalent
# ----------------------------------------------------------------------------

# Each proof holds the survivors of sign-off's draw that its record calls
# equivalent, and a task that must fail, so that a proof unable to fail
# is seen. sby exits 0 only when every task ends as it expects.
MUTANT_PROOFS     = $(sort $(wildcard tests/cases/*_mutants/*.sby))
MUTANT_PROOF_WORK = $(abspath $(BENCH_WORK))/mutant_proofs

.PHONY: mutant-proofs

mutant-proofs:
	@test -n "$(MUTANT_PROOFS)" || { echo "FAIL  mutant_proofs: no proof found"; exit 1; }
	@mkdir -p $(MUTANT_PROOF_WORK)
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	  name=$$(basename $$proof .sby); \
	  rm -rf $(MUTANT_PROOF_WORK)/$$name $(MUTANT_PROOF_WORK)/$${name}_*; \
	  if sby --prefix $(MUTANT_PROOF_WORK)/$$name $$proof > $(MUTANT_PROOF_WORK)/$$name.log 2>&1; then \
	    grep -h "DONE" $(MUTANT_PROOF_WORK)/$$name.log | sed 's/^SBY [0-9:]* /        /'; \
	    echo "ok    mutant_proofs: $$name"; \
	  else \
	    tail -5 $(MUTANT_PROOF_WORK)/$$name.log; \
	    echo "FAIL  mutant_proofs: $$name, log in $(MUTANT_PROOF_WORK)/$$name.log"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] && echo "PASS  mutant_proofs"
