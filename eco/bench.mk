# Bench of the engineering change

ECO_BENCH_DIR := $(abspath $(ECO_DIR))/bench

# Run the bench recipe inside a patched copy ($(1) sources, $(2) build folder, $(3) runs)
eco_bench = $(MAKE) --no-print-directory -C $(1) -f tb/bench.mk SHELL=/bin/bash BUILD=$(2) \
    VERILATOR=$(VERILATOR) BENCH_THREADS=$(BENCH_THREADS) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_RUNS='$(3)' bench

# Every run of the bench list on the change's sources; all must pass
eco-bench: $(ECO_SRC)/applied
	@echo "eco-bench: bench on $(ECO_SRC)"
	@$(call eco_bench,$(ECO_SRC),$(ECO_BENCH_DIR),$(BENCH_RUNS))

.PHONY: eco-bench
