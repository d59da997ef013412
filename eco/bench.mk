# Bench of the engineering change

ECO_BENCH_DIR := $(abspath $(ECO_DIR))/bench
ECO_BASE_BENCH_DIR := $(abspath $(ECO_DIR))/base_bench
ECO_LATE_RUNS := "+test=ahb +reset_late=1" "+test=ahb +reset_late=1 +fabric_offset_ns=0.9"
ECO_BASE_RUNS := +test=ahb $(ECO_LATE_RUNS)

# Run the bench recipe inside a patched copy ($(1) sources, $(2) build folder, $(3) runs)
eco_bench = $(MAKE) --no-print-directory -C $(1) -f tb/bench.mk SHELL=/bin/bash BUILD=$(2) \
    VERILATOR=$(VERILATOR) BENCH_THREADS=$(BENCH_THREADS) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_RUNS='$(3)' bench

# Every run of the bench list and the late reset edge runs on the release's sources; all must pass
eco-bench: $(ECO_SRC)/applied
	@echo "eco-bench: patched bench on $(ECO_SRC)"
	@$(call eco_bench,$(ECO_SRC),$(ECO_BENCH_DIR),$(BENCH_RUNS) $(ECO_LATE_RUNS))

# The late reset edge on the base RTL with the patched bench: this target passes only when both late runs
# fail with misses, while the plain ahb run, where the option is off, still passes
eco-bench-base: $(ECO_BASE_SRC)/applied
	@echo "eco-bench-base: patched bench on $(ECO_BASE_SRC), the late runs must fail"
	@rm -f $(ECO_BASE_BENCH_DIR)/bench/summary.txt $(ECO_BASE_BENCH_DIR)/late_fail.txt
	-@$(call eco_bench,$(ECO_BASE_SRC),$(ECO_BASE_BENCH_DIR),$(ECO_BASE_RUNS))
	@summary=$(ECO_BASE_BENCH_DIR)/bench/summary.txt; status=0; \
	test -f $$summary || { echo "eco-bench-base: no bench summary, the bench did not run"; exit 1; }; \
	grep -q '^test=ahb  *PASS' $$summary || { echo "eco-bench-base: the plain ahb run did not pass on the base RTL"; status=1; }; \
	for run in $(ECO_LATE_RUNS); do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log=$(ECO_BASE_BENCH_DIR)/bench/$$name.log; \
	    count=$$(grep -c '^MISS cycle' $$log); \
	    if grep -q "^$$name  *FAIL" $$summary && grep -q '^BENCH FAIL: [0-9]* misses' $$log && [ "$$count" -gt 0 ]; then \
	        echo "eco-bench-base: $$name fails as expected: $$(grep '^BENCH FAIL' $$log | head -n 1)" | tee -a $(ECO_BASE_BENCH_DIR)/late_fail.txt; \
	        grep '^MISS cycle' $$log | head -n 10 | tee -a $(ECO_BASE_BENCH_DIR)/late_fail.txt; \
	    else \
	        echo "eco-bench-base: $$name did not fail with misses on the base RTL"; status=1; \
	    fi; \
	done; \
	exit $$status

.PHONY: eco-bench eco-bench-base
