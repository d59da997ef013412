# Grebe-AUTH build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

# The top layout that the own checks and the hand-off read. Release 1.2 has
# no engineering change on its base; TOP_LEVEL=grebe_auth_eco reads a
# changed top once the change stage has drawn one.
TOP_LEVEL ?= grebe_auth

# Speed grades on the same layouts
# The 1.125 GHz grade's configurations and constraints carry no suffix and
# the 1.25 GHz grade's end in _1250. GRADE picks the one that the own
# checks read. Shift mode has one set of constraints for both.
GRADES ?= 1125 1250
GRADE ?= 1125
$(if $(filter-out 1125 1250,$(GRADE) $(GRADES)),$(error GRADE and GRADES take 1125 and 1250 only))
grade_suffix = $(if $(filter 1250,$(1)),_1250)
GRADE_SUFFIX = $(call grade_suffix,$(GRADE))
grade_sdc = constraints/$(1)$(if $(filter func,$(2)),$(call grade_suffix,$(3))).$(2).sdc

help:
	@echo "targets: model model-check bench synth equiv place-auth_port place-grebe_auth signoff handoff test eco-check"
	@echo "GRADE=1125 or 1250 picks the speed grade of flat-timing, flat-skew, ir-maps and ir-total"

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

# Continuous integration: function checks of both grades, coverage and
# mutants at the top, the partition through global placement with its
# floorplan and scan check, equivalence of that netlist, and the early
# constraint check of each level at each grade
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION := lock,design,bench
CI_FUNCTION_TOP := lock,design,bench,coverage,mutants

test: test-function test-flow test-early
	@echo "test: all CI checks passed"

test-function:
	$(SIGNOFF) run signoff/grebe_auth.toml --only $(CI_FUNCTION_TOP) --out $(SIGNOFF_OUT)/ci-grebe_auth -j $(THREADS)
	$(SIGNOFF) run signoff/grebe_auth_1250.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-grebe_auth_1250 -j $(THREADS)
	$(SIGNOFF) run signoff/auth_port.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-auth_port -j $(THREADS)
	$(SIGNOFF) run signoff/auth_port_1250.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-auth_port_1250 -j $(THREADS)

test-flow:
	$(MAKE) synth-auth_port
	$(MAKE) ci-auth_port
	$(MAKE) equiv-auth_port-placed

CI_PORT_PLACED := $(BUILD)/auth_port/ci/results/3_3_place_gp.def
CI_TOP_NETLIST := $(BUILD)/synth/grebe_auth/synth.v

# The top's constraints bound the scan_en route with the partition's memory
# clock latency, read from the clock latency file of the views in use.
CI_PORT_CLOCK := PORT_CLOCK_SLOW=$(abspath $(BUILD))/auth_port/ci/results/auth_port_slow.clock

test-early:
	$(MAKE) synth-grebe_auth
	$(MAKE) abstract-auth_port-ci
	$(SIGNOFF) run signoff/auth_port.toml --early $(CI_PORT_PLACED) --out $(SIGNOFF_OUT)/ci-auth_port-early
	$(SIGNOFF) run signoff/auth_port_1250.toml --early $(CI_PORT_PLACED) --out $(SIGNOFF_OUT)/ci-auth_port_1250-early
	$(CI_PORT_CLOCK) $(SIGNOFF) run signoff/grebe_auth.toml --early $(CI_TOP_NETLIST) -D port_views=$(BUILD)/auth_port/ci/results \
	  --out $(SIGNOFF_OUT)/ci-grebe_auth-early
	$(CI_PORT_CLOCK) $(SIGNOFF) run signoff/grebe_auth_1250.toml --early $(CI_TOP_NETLIST) -D port_views=$(BUILD)/auth_port/ci/results \
	  --out $(SIGNOFF_OUT)/ci-grebe_auth_1250-early

# Sign-off of every level from the committed files: the partition to GDS
# and its views, the top on those views, then the command on each level at
# each grade, one run at a time, and the own checks at each grade. Every
# run and check goes ahead after a failure, so that one pass lists all of
# them, and the target fails at the end.
SIGNOFF_CONFIGS := $(foreach level,auth_port grebe_auth,$(foreach grade,$(GRADES),$(level)$(call grade_suffix,$(grade))))

signoff:
	$(MAKE) final-auth_port
	$(MAKE) abstract-auth_port
	$(MAKE) final-grebe_auth
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config"; \
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$$config \
	    || { echo "signoff: $$config failed"; status=1; }; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# Own checks of what the command does not measure
# The clock check, the netlist simulations and the targets read the layouts
# alone, so they run once. The netlist simulations carry no cell delays,
# where a clock period only scales time, and shift runs at 100 MHz in both
# grades. Flat timing and skew, the IR maps and the IR sum read the sign-off
# runs of a grade and run at each.
SIGNOFF_CHECKS := clock-check-auth_port netsim targets $(addprefix grade-checks-,$(GRADES))

signoff-checks:
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

GRADE_CHECKS = flat-timing flat-skew "ir-maps IR_LEVEL=auth_port" \
  "ir-maps IR_LEVEL=grebe_auth IR_DIR=$(abspath $(BUILD))/signoff/$(TOP_LEVEL)$(call grade_suffix,$(1))" ir-total

grade-checks-%:
	@status=0; \
	for check in $(call GRADE_CHECKS,$*); do \
	  echo "grade $*: make $$check"; \
	  $(MAKE) $$check GRADE=$* || { echo "grade $*: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off constraints of one level, each mode and grade written by the
# timer on the routed design, so that every port budget's reference is a
# pin and the file reads without the sign-off command's helper. The driving
# cells lose the name of the slow library that the timer writes, and a
# second session with only the fast libraries reads the file back. That
# session may give no error and no warning but the one that its level and
# mode expect word for word (HANDOFF_EXPECTED_level_mode, with the tools).
# ($(1) level, $(2) results folder, $(3) mode, $(4) grade)
handoff_file = $(2)/$(1)$(call grade_suffix,$(4)).$(3).sdc
handoff_log = $(2)/handoff_check_$(1)$(call grade_suffix,$(4)).$(3).log

# List the read-back's errors and warnings that its level and mode do not expect
# ($(1) level, $(2) mode, $(3) log)
handoff_unexpected = grep -E '^\[(ERROR|WARNING [A-Z]+-[0-9]+)\]' $(3) | grep -vxF -e '$(HANDOFF_EXPECTED_$(1)_$(2))'

# Read a file back alone ($(1) results folder, $(2) flow command, $(3) file, $(4) log)
handoff_readback = ODB_FILE=$(1)/6_final.odb HANDOFF_SPEF=$(1)/6_final.spef HANDOFF_SDC=$(3) \
  $(2) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/handoff_check.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) \
  > $(4) 2>&1

# Write one file and read it back
# ($(1) level, $(2) results folder, $(3) flow command, $(4) mode, $(5) grade)
define handoff_sdc
	@echo "hand-off: $(call handoff_file,$(1),$(2),$(4),$(5)) from $(call grade_sdc,$(1),$(4),$(5))"
	@test -f $(2)/6_final.odb -a -f $(2)/6_final.spef || { echo "hand-off: no routed $(1) in $(2)"; exit 1; }
	@: > $(2)/handoff_none.sdc
	@ODB_FILE=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_MODE=$(4) \
	  HANDOFF_SOURCE=$(CURDIR)/$(call grade_sdc,$(1),$(4),$(5)) HANDOFF_SDC=$(call handoff_file,$(1),$(2),$(4),$(5)) \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(1)$(call grade_suffix,$(5)).$(4) > /dev/null
	@sed -i '/^set_driving_cell/s/ -library [^ ]*//' $(call handoff_file,$(1),$(2),$(4),$(5))
	@! grep -n -e '^source' -e 'at_mean_arrival' -e 'clock_arrival' -e '-library' $(call handoff_file,$(1),$(2),$(4),$(5))
	@$(call handoff_readback,$(2),$(3),$(call handoff_file,$(1),$(2),$(4),$(5)),$(call handoff_log,$(1),$(2),$(4),$(5))) \
	  || { tail -20 $(call handoff_log,$(1),$(2),$(4),$(5)); exit 1; }
	@grep -q '^Hand-off: read' $(call handoff_log,$(1),$(2),$(4),$(5)) || { echo "hand-off: the read-back did not finish"; exit 1; }
	@! $(call handoff_unexpected,$(1),$(4),$(call handoff_log,$(1),$(2),$(4),$(5)))
	@grep -E '^(worst slack|Hand-off)' $(call handoff_log,$(1),$(2),$(4),$(5))
endef

HANDOFF_PORT := $(BUILD)/auth_port/results
HANDOFF_TOP := $(BUILD)/$(TOP_LEVEL)/results
FINAL_TOP_ORFS = $(subst $(TOP_WORK),$(abspath $(BUILD))/$(TOP_LEVEL),$(TOP_ORFS))
HANDOFF_PORT_ORFS = $(call auth_port_orfs,$(AUTH_PORT_BUILD),)

handoff-sdc: abstract-auth_port abstract-$(TOP_LEVEL)
	$(MAKE) handoff-constraints

# Constraints of the built layouts, without bringing them up to date
handoff-constraints:
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),func,1125)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),shift,1125)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),func,1250)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),shift,1250)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),func,1125)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),shift,1125)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),func,1250)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),shift,1250)

# Show that the hand-off check fails
# The committed constraints source the sign-off command's helper. A written
# partition file gets a port that the design lacks. The top's functional
# file gets test_mode held at 1, which ties the partitions' core_rst_n
# pins as well as their scan_en pins, and its shift file gets test_mode
# held at 0, which leaves scan_en alone tied. Neither read-back warning is
# its mode's, so both must fail.
handoff-sdc-bad:
	grep -n -e '^source' -e 'at_mean_arrival' constraints/auth_port.func.sdc
	sed '$$a set_false_path -to [get_ports no_such_port]' $(HANDOFF_PORT)/auth_port.func.sdc > $(HANDOFF_PORT)/handoff_bad.sdc
	-$(call handoff_readback,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),$(HANDOFF_PORT)/handoff_bad.sdc,$(HANDOFF_PORT)/handoff_check_bad.log)
	@$(call handoff_unexpected,auth_port,func,$(HANDOFF_PORT)/handoff_check_bad.log) \
	  || { echo "hand-off check: the missing port passed"; exit 1; }
	sed '$$a set_case_analysis 1 [get_ports test_mode]' $(HANDOFF_TOP)/grebe_auth.func.sdc > $(HANDOFF_TOP)/handoff_bad_func.sdc
	-$(call handoff_readback,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),$(HANDOFF_TOP)/handoff_bad_func.sdc,$(HANDOFF_TOP)/handoff_check_bad_func.log)
	@$(call handoff_unexpected,grebe_auth,func,$(HANDOFF_TOP)/handoff_check_bad_func.log) | grep core_rst_n \
	  || { echo "hand-off check: the functional file with core_rst_n tied passed"; exit 1; }
	sed '$$a set_case_analysis 0 [get_ports test_mode]' $(HANDOFF_TOP)/grebe_auth.shift.sdc > $(HANDOFF_TOP)/handoff_bad_shift.sdc
	-$(call handoff_readback,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),$(HANDOFF_TOP)/handoff_bad_shift.sdc,$(HANDOFF_TOP)/handoff_check_bad_shift.log)
	@$(call handoff_unexpected,grebe_auth,shift,$(HANDOFF_TOP)/handoff_check_bad_shift.log) \
	  || { echo "hand-off check: the shift file without core_rst_n tied passed"; exit 1; }
	@echo "hand-off check: every bad input failed as it must"

# Hand-off views of both levels: GDS, LEF, Liberty and clock latency at SS,
# TT and FF, netlist, parasitics and the constraints of each mode at both
# grades, with a checksum list
HANDOFF := $(BUILD)/handoff
handoff_sdc_files = $(foreach grade,1125 1250,$(foreach mode,func shift,$(1)$(call grade_suffix,$(grade)).$(mode).sdc))

handoff: handoff-sdc
	$(MAKE) handoff-views

# Gather the views of the built layouts
handoff-views:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/auth_port $(HANDOFF)/grebe_auth
	cd $(HANDOFF_PORT) && cp 6_final.gds 6_final.v 6_final.spef auth_port.lef \
	  auth_port_slow.lib auth_port_fast.lib auth_port_typical.lib \
	  auth_port_slow.clock auth_port_fast.clock auth_port_typical.clock \
	  $(call handoff_sdc_files,auth_port) $(abspath $(HANDOFF))/auth_port/
	cd $(HANDOFF_TOP) && cp 6_final.gds 6_final.v 6_final.spef grebe_auth.lef \
	  grebe_auth_slow.lib grebe_auth_fast.lib grebe_auth_typical.lib \
	  grebe_auth_slow.clock grebe_auth_fast.clock grebe_auth_typical.clock \
	  $(call handoff_sdc_files,grebe_auth) $(abspath $(HANDOFF))/grebe_auth/
	cd $(HANDOFF) && for level in auth_port grebe_auth; do \
	  mv $$level/6_final.gds $$level/$$level.gds; mv $$level/6_final.v $$level/$$level.v; \
	  mv $$level/6_final.spef $$level/$$level.spef; done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

.PHONY: help test test-function test-flow test-early signoff signoff-checks handoff handoff-sdc handoff-sdc-bad \
  handoff-constraints handoff-views
