# Grebe-AUTH build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

# The top layout that the own checks and the hand-off read: the release's,
# after its engineering change. TOP_LEVEL=grebe_auth reads the base.
TOP_LEVEL ?= grebe_auth_eco

help:
	@echo "targets: model model-check bench synth equiv place-auth_port place-grebe_auth signoff handoff test"

# Tool invocations, synthesis and equivalence
include tools/tools.mk

# Protocol models (outside CI)
include murphi/model.mk

# Testbench
include tb/bench.mk

# Partition and top physical flows
include flow/auth_port/flow.mk
include flow/grebe_auth/flow.mk

# Engineering change on the routed top: patched sources, netlist and layout
include eco/eco.mk

# Own checks of the layouts: flat timing and skew through the hierarchy,
# and the targets that the sign-off command does not measure
include flow/check/flat.mk
include flow/check/targets.mk

# IR drop of both levels together against the requirement
include flow/check/ir.mk

# Continuous integration: function checks of the base and of the changed
# top, the partition through global placement with its floorplan and scan
# check, equivalence of that netlist, and the early constraint check of
# each level
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION := lock,design,bench
CI_FUNCTION_TOP := lock,design,bench,coverage,mutants

test: test-function test-flow test-early
	@echo "test: all CI checks passed"

test-function: eco-sources
	$(SIGNOFF) run signoff/grebe_auth.toml --only $(CI_FUNCTION_TOP) --out $(SIGNOFF_OUT)/ci-grebe_auth -j $(THREADS)
	$(SIGNOFF) run signoff/grebe_auth_eco.toml --only $(CI_FUNCTION_TOP) --out $(SIGNOFF_OUT)/ci-grebe_auth_eco -j $(THREADS)
	$(SIGNOFF) run signoff/auth_port.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-auth_port -j $(THREADS)

test-flow:
	$(MAKE) synth-auth_port
	$(MAKE) ci-auth_port
	$(MAKE) equiv-auth_port-placed

test-early:
	$(MAKE) synth-grebe_auth synth-grebe_auth_eco
	$(MAKE) abstract-auth_port-ci
	$(SIGNOFF) run signoff/auth_port.toml --early $(BUILD)/auth_port/ci/results/3_3_place_gp.def --out $(SIGNOFF_OUT)/ci-auth_port-early
	$(SIGNOFF) run signoff/grebe_auth.toml --early $(BUILD)/synth/grebe_auth/synth.v -D port_views=$(BUILD)/auth_port/ci/results --out $(SIGNOFF_OUT)/ci-grebe_auth-early
	$(SIGNOFF) run signoff/grebe_auth_eco.toml --early $(BUILD)/synth/grebe_auth_eco/synth.v -D port_views=$(BUILD)/auth_port/ci/results --out $(SIGNOFF_OUT)/ci-grebe_auth_eco-early

# Sign-off of every level from the committed files: the partition to GDS
# and its views, then the base top on those views and the engineering
# change on the base, then the command on the partition and the changed
# top, then the project's own checks and the IR maps
signoff:
	$(MAKE) final-auth_port
	$(MAKE) abstract-auth_port
	$(MAKE) final-grebe_auth
	$(MAKE) eco-grebe_auth
	$(SIGNOFF) run signoff/auth_port.toml -j $(THREADS)
	$(SIGNOFF) run signoff/grebe_auth_eco.toml -j $(THREADS)
	$(MAKE) signoff-checks

# Own checks of what the command does not measure
signoff-checks:
	$(MAKE) clock-check-auth_port
	$(MAKE) netsim
	$(MAKE) flat-timing flat-skew
	$(MAKE) targets
	$(MAKE) ir-maps IR_LEVEL=auth_port
	$(MAKE) ir-maps IR_LEVEL=grebe_auth IR_DIR=$(abspath $(BUILD))/signoff/$(TOP_LEVEL)
	$(MAKE) ir-total

# Hand-off constraints of one level, each mode written by the timer on the
# routed design, so that every port budget's reference is a pin and the file
# reads without the sign-off command's helper. The driving cells lose the
# name of the slow library that the timer writes, and a second session with
# only the fast libraries reads the file back. Its one warning let through
# is the top's, that scan_en held at 0 ties the partitions' scan_en pins,
# which is the functional mode itself.
# ($(1) level, $(2) results folder, $(3) flow command, $(4) mode)
define handoff_sdc
	: > $(2)/handoff_none.sdc
	ODB_FILE=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_MODE=$(4) \
	  HANDOFF_SOURCE=$(CURDIR)/constraints/$(1).$(4).sdc HANDOFF_SDC=$(2)/$(1).$(4).sdc \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(4) > /dev/null
	sed -i '/^set_driving_cell/s/ -library [^ ]*//' $(2)/$(1).$(4).sdc
	! grep -n -e '^source' -e 'at_mean_arrival' -e 'clock_arrival' -e '-library' $(2)/$(1).$(4).sdc
	ODB_FILE=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$(2)/$(1).$(4).sdc \
	  $(3) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check_$(4) \
	  > $(2)/handoff_check_$(4).log 2>&1 || { tail -20 $(2)/handoff_check_$(4).log; exit 1; }
	! grep -E '^\[(ERROR|WARNING [A-Z]+-[0-9]+)\]' $(2)/handoff_check_$(4).log | grep -v 'STA-3793.*u_port[0-3]/scan_en'
	grep -E '^(worst slack|Hand-off)' $(2)/handoff_check_$(4).log
endef

handoff-sdc: abstract-auth_port abstract-$(TOP_LEVEL)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(call auth_port_orfs,$(AUTH_PORT_BUILD),),func)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(call auth_port_orfs,$(AUTH_PORT_BUILD),),shift)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),func)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),shift)

# Show that the hand-off check fails: the committed constraints, which
# source the sign-off command's helper, and a written file with a port that
# the design lacks
handoff-sdc-bad: handoff-sdc
	grep -n -e '^source' -e 'at_mean_arrival' constraints/auth_port.func.sdc
	sed '$$a set_false_path -to [get_ports no_such_port]' $(HANDOFF_PORT)/auth_port.func.sdc > $(HANDOFF_PORT)/handoff_bad.sdc
	ODB_FILE=$(HANDOFF_PORT)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PORT)/6_final.spef HANDOFF_SDC=$(HANDOFF_PORT)/handoff_bad.sdc \
	  $(call auth_port_orfs,$(AUTH_PORT_BUILD),) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/handoff_check.tcl \
	  RUN_LOG_NAME_STEM=handoff_check_bad > $(HANDOFF_PORT)/handoff_check_bad.log 2>&1 || true
	grep -E '^\[(ERROR|WARNING [A-Z]+-[0-9]+)\]' $(HANDOFF_PORT)/handoff_check_bad.log
	@echo "hand-off check: both bad inputs failed as they must"

# Hand-off views of both levels: GDS, LEF, Liberty and clock latency at SS,
# TT and FF, netlist, parasitics and the constraints of each mode, with a
# checksum list
HANDOFF := $(BUILD)/handoff
HANDOFF_PORT := $(BUILD)/auth_port/results
HANDOFF_TOP := $(BUILD)/$(TOP_LEVEL)/results
FINAL_TOP_ORFS = $(subst $(TOP_WORK),$(abspath $(BUILD))/$(TOP_LEVEL),$(TOP_ORFS))

handoff: handoff-sdc
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/auth_port $(HANDOFF)/grebe_auth
	cd $(HANDOFF_PORT) && cp 6_final.gds 6_final.v 6_final.spef auth_port.lef \
	  auth_port_slow.lib auth_port_fast.lib auth_port_typical.lib \
	  auth_port_slow.clock auth_port_fast.clock auth_port_typical.clock \
	  auth_port.func.sdc auth_port.shift.sdc $(CURDIR)/$(HANDOFF)/auth_port/
	cd $(HANDOFF_TOP) && cp 6_final.gds 6_final.v 6_final.spef grebe_auth.lef \
	  grebe_auth_slow.lib grebe_auth_fast.lib grebe_auth_typical.lib \
	  grebe_auth_slow.clock grebe_auth_fast.clock grebe_auth_typical.clock \
	  grebe_auth.func.sdc grebe_auth.shift.sdc $(CURDIR)/$(HANDOFF)/grebe_auth/
	cd $(HANDOFF) && for level in auth_port grebe_auth; do \
	  mv $$level/6_final.gds $$level/$$level.gds; mv $$level/6_final.v $$level/$$level.v; \
	  mv $$level/6_final.spef $$level/$$level.spef; done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

.PHONY: help test test-function test-flow test-early signoff signoff-checks handoff handoff-sdc handoff-sdc-bad
