# Testbench

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 2
VERILATOR ?= verilator
PYTHON ?= python3

BENCH_TOP := grebe_auth_tb
BENCH_FILES := tb/grebe_bench_pkg.sv tb/grebe_auth_tb.sv
BENCH_CELLS := tb/icg_cell.sv
BENCH_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/port/*_pkg.sv rtl/top/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)))
FAKERAM_DIR := $(FLOW_HOME)/platforms/asap7/verilog

# The core clock of the 1.125 GHz grade; BENCH_PERIOD_NS=0.8 runs the 1.25 GHz grade's
BENCH_PERIOD_NS ?= 0.888
BENCH_RUNS ?= \
    +test=workload \
    +test=frames \
    +test=window \
    +test=replay \
    +test=install \
    "+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3" \
    +test=ahb \
    "+test=ahb +fabric_offset_ns=0.9" \
    +test=stats \
    "+test=random +seed=1" \
    "+test=random +seed=2 +resets=1" \
    "+test=ahb +reset_late=1" \
    "+test=ahb +reset_late=1 +fabric_offset_ns=0.9"

# Check the reference model against the known answers
model-check:
	$(PYTHON) model/check_model.py

# Correct the kit's memory models, which OR a write into the old word
$(BENCH_DIR)/fakeram_%.v: $(FAKERAM_DIR)/fakeram_%.v
	@mkdir -p $(BENCH_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "fakeram write correction did not apply to $@"; rm -f $@; exit 1; }

# Build the bench
$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_DIR)/fakeram_256x128.v $(BENCH_DIR)/fakeram_256x64.v
	@test -n "$(BENCH_RTL)" || { echo "no RTL found under rtl/"; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	    $(BENCH_DIR)/fakeram_256x128.v $(BENCH_DIR)/fakeram_256x64.v $(BENCH_CELLS) \
	    $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Run every entry and keep a log of each; the simulator's own closing report lines start with "- "
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@rm -f $(BENCH_DIR)/summary.txt
	@status=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    echo "bench: $$run"; \
	    t0=$$(date +%s.%N); \
	    $(BENCH_DIR)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    t1=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then result=PASS; else result=FAIL; status=1; fi; \
	    printf '%-58s %s %6.1f s  %s\n' "$$name" $$result $$(echo "$$t1 - $$t0" | bc) "$$figures" | tee -a $(BENCH_DIR)/summary.txt; \
	done; \
	end=$$(date +%s.%N); \
	printf 'total run time %.1f s\n' $$(echo "$$end - $$start" | bc) | tee -a $(BENCH_DIR)/summary.txt; \
	exit $$status

# Gated SRAM wrapper unit bench, then the same bench on broken copies of
# the wrappers, each of which must fail it
SRAM_GATE_RUN := SRAM_GATE_BUILD=$(abspath $(BUILD))/unit/sram_gate THREADS=$(BENCH_THREADS) tb/unit/run_sram_gate.sh

unit-sram-gate:
	$(SRAM_GATE_RUN)

unit-sram-gate-bad:
	$(SRAM_GATE_RUN) bad

# STATUS flags unit bench of the slave alone, then the same bench on copies of the
# slave with the install busy hold broken, each of which must fail it
AHB_STATUS_RUN := AHB_STATUS_BUILD=$(abspath $(BUILD))/unit/ahb_status THREADS=$(BENCH_THREADS) tb/unit/run_ahb_status.sh

unit-ahb-status:
	$(AHB_STATUS_RUN)

unit-ahb-status-bad:
	$(AHB_STATUS_RUN) bad

.PHONY: model-check bench bench-build unit-sram-gate unit-sram-gate-bad unit-ahb-status unit-ahb-status-bad
