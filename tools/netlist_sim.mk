# Netlist simulations in poppy

# The derivative's netlists, in a folder of their own
# The partition's comes from its flow's final report, as the strip's does.
# NETSIM_PRODUCT_DIR moves them elsewhere.
ifneq ($(PRODUCT_SUFFIX),)
NETSIM_PRODUCT_DIR ?= $(BUILD)/netsim$(PRODUCT_SUFFIX)
override NETSIM_DIR := $(NETSIM_PRODUCT_DIR)
auth_port_NETSIM_NETLIST ?= $(BUILD)/$(PORT_LEVEL)/results/6_final.v
endif

include tb/netlist.mk

# Write a level's netlist from its final database
$(NETSIM_DIR)/%/net.v: $(BUILD)/%/results/6_final.odb tools/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $<"
	@ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@).new $(PNR_EXE) -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; echo "netlist of $< failed"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Run one simulation in its folder ($(1) folder, $(2) testbench, $(3) pass line)
# The netlist starts from X: no -initreg and no two-state start. A time-out, a
# crash, an error or a missing pass line fails the run.
define netsim_run
	@echo "simulation of $(2) in $(1), log in $(1)/sim.log"
	@cd $(1) && start=$$(date +%s.%N); \
	    timeout $(NETSIM_TIMEOUT) $(SIM_EXE) sim -f files.f --top $(2) --seed $(NETSIM_SEED) -nospecify \
	    --threads $(NETSIM_THREADS) 2>&1 | tee sim.log; status=$${PIPESTATUS[0]}; \
	    printf 'run time %.1f s, exit status %d\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$status | tee -a sim.log; \
	    if [ $$status -eq 124 ]; then echo "$(2) timed out after $(NETSIM_TIMEOUT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ] || ! grep -q '^$(3)' sim.log || grep -q 'FAIL' sim.log; then \
	        echo "$(2) in $(1) failed"; exit 1; fi
endef

# Scan shift through every chain
scan-sim-auth_port: netsim-scan-auth_port
	$(call netsim_run,$(NETSIM_DIR)/auth_port/scan,scan_tb,SCAN PASS)

scan-sim-grebe_auth: netsim-scan-grebe_auth
	$(call netsim_run,$(NETSIM_DIR)/grebe_auth/scan,scan_tb,SCAN PASS)

# Four-state reset
xsim-auth_port: netsim-reset-auth_port
	$(call netsim_run,$(NETSIM_DIR)/auth_port/xsim,reset_tb,XSIM PASS)

xsim-grebe_auth: netsim-reset-grebe_auth
	$(call netsim_run,$(NETSIM_DIR)/grebe_auth/xsim,reset_tb,XSIM PASS)

netsim: scan-sim-auth_port scan-sim-grebe_auth xsim-auth_port xsim-grebe_auth

# Bad inputs, which must fail
# The open scan input is checked twice: by the chain list of the copy, and by a
# shift through the copy against the good netlist's chain list.
scan-sim-bad-auth_port: netsim-bad-scan
	@echo "chain list of $(NETSIM_BAD)/scan_open/auth_port.v"
	@$(TCLSH) tb/netlist/scan_chains.tcl auth_port $(NETSIM_BAD)/scan_open/auth_port.v $(NETSIM_BAD)/scan_open/chains \
	    $(NETSIM_CHAIN_LIMIT) $(NETSIM_MODEL_FILES) 2>&1 | tee $(NETSIM_BAD)/scan_open/chains.log; \
	    echo $${PIPESTATUS[0]} > $(NETSIM_BAD)/scan_open/chains.status
	$(call netsim_run,$(NETSIM_BAD)/scan_open/sim,scan_tb,SCAN PASS)
	@test $$(cat $(NETSIM_BAD)/scan_open/chains.status) -eq 0 || { echo "chain list of the bad copy failed"; exit 1; }

scan-sim-bad-race-auth_port: netsim-bad-scan-race
	$(call netsim_run,$(NETSIM_BAD)/scan_race,scan_tb,SCAN PASS)

scan-sim-bad-macro-auth_port: netsim-bad-macro
	$(call netsim_run,$(NETSIM_BAD)/macro_enabled/sim,scan_tb,SCAN PASS)

xsim-bad-auth_port: netsim-bad-reset-auth_port
	$(call netsim_run,$(NETSIM_BAD)/reset_held,reset_tb,XSIM PASS)

xsim-bad-response-auth_port: netsim-bad-response-auth_port
	$(call netsim_run,$(NETSIM_BAD)/response_stuck,reset_tb,XSIM PASS)

xsim-bad-stuck-auth_port: netsim-bad-stuck-auth_port
	$(call netsim_run,$(NETSIM_BAD)/reset_stuck,reset_tb,XSIM PASS)

xsim-bad-grebe_auth: netsim-bad-reset-grebe_auth
	$(call netsim_run,$(NETSIM_BAD)/reset_tied,reset_tb,XSIM PASS)

.PHONY: netsim scan-sim-auth_port scan-sim-grebe_auth xsim-auth_port xsim-grebe_auth \
    scan-sim-bad-auth_port scan-sim-bad-race-auth_port scan-sim-bad-macro-auth_port xsim-bad-auth_port xsim-bad-response-auth_port xsim-bad-stuck-auth_port xsim-bad-grebe_auth
