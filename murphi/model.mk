# Protocol models (outside CI)

MODEL_DIR := $(BUILD)/ctrl/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS := $(basename $(notdir $(wildcard murphi/*.m)))

# Each mutant breaks one model on purpose: model|sed edit of one or more lines
MUTANTS := clear_in_rmw stale_never_set pipe_clear_in_rmw pipe_stale_never_set \
    pipe_write_slot pipe_clear_credit
MUTANT_clear_in_rmw := replay_messages|s/^  & !(from_install.kind = R_CLEAR & rmw_open)$$//
MUTANT_stale_never_set := replay_messages|s/frames\[f\].stale := true;/frames[f].stale := false;/
MUTANT_pipe_clear_in_rmw := replay_pipeline|s/^         & !commit_age(1) & !commit_age(2) & !commit_age(3)$$//
MUTANT_pipe_stale_never_set := replay_pipeline|s/frames\[k\].stale := true;/frames[k].stale := false;/
MUTANT_pipe_write_slot := replay_pipeline|s/ & !write_slot_taken() then/ then/
MUTANT_pipe_clear_credit := replay_pipeline|s/ & !(command = C_CLEAR & !command_granted));/);/

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# Run every model and fail on any error, deadlock or time-out
model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@status=0; \
	for name in $(MODELS); do \
	    echo "model: $$name"; \
	    log=$(MODEL_DIR)/$$name.log; \
	    timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; rc=$$?; \
	    grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	    if [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	        echo "  FAIL (exit $$rc, see $$log)"; status=1; \
	    else \
	        echo "  PASS"; \
	    fi; \
	done; \
	exit $$status

# Each broken model must fail, so the checks are seen to catch a fault
model-mutants:
	@mkdir -p $(MODEL_DIR)/mutants
	@status=0; \
	run_mutant() { \
	    label=$$1; name=$${2%%|*}; edit=$${2#*|}; \
	    base=$(MODEL_DIR)/mutants/$$label; \
	    sed "$$edit" murphi/$$name.m > $$base.m; \
	    if cmp -s murphi/$$name.m $$base.m; then \
	        echo "mutant $$label: edit matched nothing"; status=1; return; \
	    fi; \
	    if ! { rumur --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m \
	           && cc -O2 -mcx16 -pthread -o $$base $$base.c; }; then \
	        echo "mutant $$label: build failed"; status=1; return; \
	    fi; \
	    timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; rc=$$?; \
	    if [ $$rc -eq 124 ]; then \
	        echo "mutant $$label: timed out"; status=1; \
	    elif grep -q 'No error found' $$base.log; then \
	        echo "mutant $$label: SURVIVED"; status=1; \
	    else \
	        echo "mutant $$label: caught, $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    fi; \
	}; \
	$(foreach m,$(MUTANTS),run_mutant $(m) '$(MUTANT_$(m))';) \
	exit $$status

.PHONY: model model-mutants
