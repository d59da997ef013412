# Netlist simulations

NETSIM_DIR := $(BUILD)/netsim
NETSIM_MODELS := $(NETSIM_DIR)/models
NETSIM_LEVELS := auth_port grebe_auth
NETSIM_CHAIN_LIMIT := 600
NETSIM_THREADS ?= 2
NETSIM_TIMEOUT ?= 600
NETSIM_SEED ?= 1
NETSIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_FAKERAM_DIR := $(FLOW_HOME)/platforms/asap7/verilog
TCLSH ?= tclsh

# Netlists of the routed levels
# The partition's comes from the flow's final report. The top's is written from
# its final database; set auth_port_NETSIM_NETLIST=$(NETSIM_DIR)/auth_port/net.v
# to take the partition's from its database the same way.
auth_port_NETSIM_NETLIST ?= $(BUILD)/auth_port/results/6_final.v
grebe_auth_NETSIM_NETLIST ?= $(NETSIM_DIR)/$(TOP_LEVEL)/net.v
auth_port_NETSIM_SOURCES = $(auth_port_NETSIM_NETLIST)
grebe_auth_NETSIM_SOURCES = $(auth_port_NETSIM_NETLIST) $(grebe_auth_NETSIM_NETLIST)
auth_port_NETSIM_BLOCKS =
grebe_auth_NETSIM_BLOCKS = $(auth_port_NETSIM_NETLIST) -block auth_port $(NETSIM_DIR)/auth_port/scan/chains.txt
auth_port_NETSIM_MACRO_BLOCKS =
grebe_auth_NETSIM_MACRO_BLOCKS = -block auth_port $(auth_port_NETSIM_NETLIST)

NETSIM_CELLS := $(addprefix $(NETSIM_MODELS)/cells_,R.v L.v SL.v)
NETSIM_FAKERAMS := $(addprefix $(NETSIM_MODELS)/fakeram_,256x128.v 256x64.v)
NETSIM_MODEL_FILES := $(NETSIM_CELLS) $(NETSIM_FAKERAMS)

# Copy the kit's cell models once for each threshold voltage
# The kit models only the RVT cells, whose function the LVT and SLVT cells share.
# Each register output gets 10 ps, so that no register can take a value that
# another changed on the same edge through the zero-delay clock tree.
$(NETSIM_MODELS)/cells_%.v: $(sort $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
	@mkdir -p $(@D)
	@test -n "$^" || { echo "no cell models in $(NETSIM_CELL_DIR)"; exit 1; }
	@cat $^ | sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > $@.new
	@test $$(grep -c 'buf #0.01 (' $@.new) -ge 20 || { echo "register output delay did not apply to $@"; exit 1; }
	@mv $@.new $@
	@echo "cell models $@: $$(grep -c '^module' $@) cells"

# Correct the kit's memory models, which OR a write into the old word
$(NETSIM_MODELS)/fakeram_%.v: $(NETSIM_FAKERAM_DIR)/fakeram_%.v
	@mkdir -p $(@D)
	@sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { echo "fakeram write correction did not apply to $@"; exit 1; }
	@mv $@.new $@

# Write a simulation's file list ($(1) folder, $(2) netlists, $(3) testbench)
define netsim_files
	@printf '%s\n' $(abspath $(NETSIM_MODEL_FILES) $(2)) -I $(abspath $(1)) $(abspath $(3)) > $(1)/files.f
	@touch $(1)/scan_options.svh
endef

# List the scan chains of a netlist ($(1) level, $(2) netlist, $(3) folder, $(4) blocks)
define netsim_trace
	@echo "scan chains of $(1) in $(2)"
	@mkdir -p $(3) && rm -f $(3)/chains.txt $(3)/chains.svh
	@$(TCLSH) tb/netlist/scan_chains.tcl $(1) $(2) $(3) $(NETSIM_CHAIN_LIMIT) $(NETSIM_MODEL_FILES) $(4) 2>&1 \
	    | tee $(3)/chains.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $(3)/chains.txt; exit 1; }
endef

# Write the port harness of a netlist ($(1) level, $(2) netlist, $(3) folder)
define netsim_harness
	@mkdir -p $(3)
	@$(TCLSH) tb/netlist/harness.tcl $(1) $(2) $(3)/harness.svh
endef

# List the memory macros of a netlist and its blocks ($(1) level, $(2) netlist, $(3) folder, $(4) blocks)
define netsim_macros
	@mkdir -p $(3) && rm -f $(3)/macros.svh
	@$(TCLSH) tb/netlist/scan_macros.tcl $(1) $(2) $(3)/macros.svh $(NETSIM_MODEL_FILES) $(4) 2>&1 \
	    | tee $(3)/macros.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $(3)/macros.svh; exit 1; }
endef

define netsim_level_rules

netsim-scan-$(1): $(NETSIM_MODEL_FILES) $($(1)_NETSIM_SOURCES) $(if $(filter grebe_auth,$(1)),netsim-scan-auth_port)
	$$(call netsim_trace,$(1),$($(1)_NETSIM_NETLIST),$(NETSIM_DIR)/$(1)/scan,$($(1)_NETSIM_BLOCKS))
	$$(call netsim_harness,$(1),$($(1)_NETSIM_NETLIST),$(NETSIM_DIR)/$(1)/scan)
	$$(call netsim_macros,$(1),$($(1)_NETSIM_NETLIST),$(NETSIM_DIR)/$(1)/scan,$($(1)_NETSIM_MACRO_BLOCKS))
	$$(call netsim_files,$(NETSIM_DIR)/$(1)/scan,$($(1)_NETSIM_SOURCES),tb/netlist/scan_tb.sv)

netsim-reset-$(1): $(NETSIM_MODEL_FILES) $($(1)_NETSIM_SOURCES)
	$$(call netsim_harness,$(1),$($(1)_NETSIM_NETLIST),$(NETSIM_DIR)/$(1)/xsim)
	$$(call netsim_files,$(NETSIM_DIR)/$(1)/xsim,$($(1)_NETSIM_SOURCES),tb/netlist/reset_tb.sv)

.PHONY: netsim-scan-$(1) netsim-reset-$(1)

endef

$(foreach level,$(NETSIM_LEVELS),$(eval $(call netsim_level_rules,$(level))))

# Bad inputs, each a copy of a netlist with one fault
# The scan copy has one scan input of the partition left open. The reset copies
# hold the partition's verdict_valid register at its power-up value, set the
# register behind rsp_data[0], hold the partition's reset input asserted, and
# tie off the asynchronous clear of the top's reset synchronizers.
NETSIM_BAD := $(NETSIM_DIR)/bad

$(NETSIM_BAD)/scan_open/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_scan_open.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/netlist_scan_open.sed $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the scan fault did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

$(NETSIM_BAD)/reset_held/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_hold_register.awk
	@mkdir -p $(@D)
	@awk -v register='u_replay.verdict_valid$$_SDFF_PP0_' -f tests/cases/netlist_hold_register.awk $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the register fault did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

$(NETSIM_BAD)/reset_tied/grebe_auth.v: $(grebe_auth_NETSIM_NETLIST) tests/cases/netlist_reset_tied.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/netlist_reset_tied.sed $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "the reset fault did not apply to exactly four lines"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

$(NETSIM_BAD)/response_stuck/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_response_stuck.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/netlist_response_stuck.sed $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the response fault did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

$(NETSIM_BAD)/reset_stuck/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_reset_stuck.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/netlist_reset_stuck.sed $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the reset input fault did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

netsim-bad-scan: $(NETSIM_MODEL_FILES) $(NETSIM_BAD)/scan_open/auth_port.v netsim-scan-auth_port
	@mkdir -p $(NETSIM_BAD)/scan_open/sim
	@cp $(addprefix $(NETSIM_DIR)/auth_port/scan/,chains.svh harness.svh macros.svh) $(NETSIM_BAD)/scan_open/sim/
	$(call netsim_files,$(NETSIM_BAD)/scan_open/sim,$(NETSIM_BAD)/scan_open/auth_port.v,tb/netlist/scan_tb.sv)

# The race copy switches scan_en with the clocks running
netsim-bad-scan-race: netsim-scan-auth_port
	@mkdir -p $(NETSIM_BAD)/scan_race
	@cp $(addprefix $(NETSIM_DIR)/auth_port/scan/,chains.svh harness.svh macros.svh) $(NETSIM_BAD)/scan_race/
	$(call netsim_files,$(NETSIM_BAD)/scan_race,$(auth_port_NETSIM_NETLIST),tb/netlist/scan_tb.sv)
	@echo '`define NETSIM_SCAN_EN_RACE' > $(NETSIM_BAD)/scan_race/scan_options.svh

# The macro copy holds one memory's chip enable high through the shift
$(NETSIM_BAD)/macro_enabled/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_macro_enabled.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/netlist_macro_enabled.sed $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the enable fault did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

netsim-bad-macro: $(NETSIM_MODEL_FILES) $(NETSIM_BAD)/macro_enabled/auth_port.v netsim-scan-auth_port
	@mkdir -p $(NETSIM_BAD)/macro_enabled/sim
	@cp $(addprefix $(NETSIM_DIR)/auth_port/scan/,chains.svh harness.svh macros.svh) $(NETSIM_BAD)/macro_enabled/sim/
	$(call netsim_files,$(NETSIM_BAD)/macro_enabled/sim,$(NETSIM_BAD)/macro_enabled/auth_port.v,tb/netlist/scan_tb.sv)

netsim-bad-reset-auth_port: $(NETSIM_MODEL_FILES) $(NETSIM_BAD)/reset_held/auth_port.v
	$(call netsim_harness,auth_port,$(NETSIM_BAD)/reset_held/auth_port.v,$(NETSIM_BAD)/reset_held)
	$(call netsim_files,$(NETSIM_BAD)/reset_held,$(NETSIM_BAD)/reset_held/auth_port.v,tb/netlist/reset_tb.sv)

netsim-bad-response-auth_port: $(NETSIM_MODEL_FILES) $(NETSIM_BAD)/response_stuck/auth_port.v
	$(call netsim_harness,auth_port,$(NETSIM_BAD)/response_stuck/auth_port.v,$(NETSIM_BAD)/response_stuck)
	$(call netsim_files,$(NETSIM_BAD)/response_stuck,$(NETSIM_BAD)/response_stuck/auth_port.v,tb/netlist/reset_tb.sv)

netsim-bad-stuck-auth_port: $(NETSIM_MODEL_FILES) $(NETSIM_BAD)/reset_stuck/auth_port.v
	$(call netsim_harness,auth_port,$(NETSIM_BAD)/reset_stuck/auth_port.v,$(NETSIM_BAD)/reset_stuck)
	$(call netsim_files,$(NETSIM_BAD)/reset_stuck,$(NETSIM_BAD)/reset_stuck/auth_port.v,tb/netlist/reset_tb.sv)

netsim-bad-reset-grebe_auth: $(NETSIM_MODEL_FILES) $(auth_port_NETSIM_NETLIST) $(NETSIM_BAD)/reset_tied/grebe_auth.v
	$(call netsim_harness,grebe_auth,$(NETSIM_BAD)/reset_tied/grebe_auth.v,$(NETSIM_BAD)/reset_tied)
	$(call netsim_files,$(NETSIM_BAD)/reset_tied,$(auth_port_NETSIM_NETLIST) $(NETSIM_BAD)/reset_tied/grebe_auth.v,tb/netlist/reset_tb.sv)

.PHONY: netsim-bad-scan netsim-bad-macro netsim-bad-reset-auth_port netsim-bad-response-auth_port netsim-bad-stuck-auth_port \
    netsim-bad-reset-grebe_auth

# Chain list faults: scan_out[0] and scan_out[1] swapped, two flops on one scan
# input, a fabric flop on the core clock, and the partition under a limit of 400
$(NETSIM_BAD)/chains_swapped/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_scan_swapped.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/netlist_scan_swapped.sed $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 2 || { echo "the swap did not apply to exactly two lines"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

$(NETSIM_BAD)/chains_fork/auth_port.v: $(auth_port_NETSIM_NETLIST) tests/cases/netlist_scan_fork.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/netlist_scan_fork.awk $< $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the fork did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

$(NETSIM_BAD)/chains_clock/grebe_auth.v: $(grebe_auth_NETSIM_NETLIST) tests/cases/netlist_clock_mixed.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/netlist_clock_mixed.awk $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 1 || { echo "the clock fault did not apply to exactly one line"; exit 1; }
	@diff $< $@.new | sed 's/^/bad input: /'; mv $@.new $@

NETSIM_CHAIN_CASES := \
    "auth_port $(NETSIM_BAD)/chains_swapped/auth_port.v $(NETSIM_CHAIN_LIMIT) swapped" \
    "auth_port $(NETSIM_BAD)/chains_fork/auth_port.v $(NETSIM_CHAIN_LIMIT) fork" \
    "grebe_auth $(NETSIM_BAD)/chains_clock/grebe_auth.v $(NETSIM_CHAIN_LIMIT) clock" \
    "auth_port $(auth_port_NETSIM_NETLIST) 400 limit"

scan-chains-bad: $(NETSIM_MODEL_FILES) netsim-scan-auth_port $(NETSIM_BAD)/chains_swapped/auth_port.v \
    $(NETSIM_BAD)/chains_fork/auth_port.v $(NETSIM_BAD)/chains_clock/grebe_auth.v
	@status=0; for case in $(NETSIM_CHAIN_CASES); do \
	    set -- $$case; folder=$(NETSIM_BAD)/chains_$$4/list; mkdir -p $$folder; \
	    echo "chain list of case $$4: $$1 in $$2 with a limit of $$3"; \
	    $(TCLSH) tb/netlist/scan_chains.tcl $$1 $$2 $$folder $$3 $(NETSIM_MODEL_FILES) \
	        $(auth_port_NETSIM_NETLIST) -block auth_port $(NETSIM_DIR)/auth_port/scan/chains.txt > $$folder/chains.log 2>&1; \
	    result=$$?; grep -E 'FAIL|PASS' $$folder/chains.log; \
	    echo "case $$4: chain list exit status $$result"; \
	    [ $$result -eq 0 ] || status=1; \
	done; exit $$status

.PHONY: scan-chains-bad
