# Grebe-AUTH build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

# Products on the same RTL and netlists
# The strip is the released block. The narrow-slot derivative has floorplans
# of its own, and its build folders and sign-off configurations end in
# _narrow. PRODUCT picks the one that the own checks and the hand-off read.
PRODUCTS ?= strip narrow
PRODUCT ?= strip
$(if $(filter-out strip narrow,$(PRODUCT) $(PRODUCTS)),$(error PRODUCT and PRODUCTS take strip and narrow only))
PRODUCT_SUFFIX = $(if $(filter narrow,$(PRODUCT)),_narrow)

# The layouts that the own checks and the hand-off read. TOP_LEVEL=grebe_auth_eco
# reads a changed top once the change stage has drawn one.
PORT_LEVEL ?= auth_port$(PRODUCT_SUFFIX)
TOP_LEVEL ?= grebe_auth$(PRODUCT_SUFFIX)

# Speed grades on the same layouts
# The 1.125 GHz grade's configurations and constraints carry no suffix and
# the 1.25 GHz grade's end in _1250. GRADE picks the one that the own
# checks read. Shift mode has one set of constraints for both. The
# derivative has the 1.125 GHz grade only.
GRADES ?= $(if $(PRODUCT_SUFFIX),1125,1125 1250)
GRADE ?= 1125
$(if $(filter-out 1125 1250,$(GRADE) $(GRADES)),$(error GRADE and GRADES take 1125 and 1250 only))
$(if $(PRODUCT_SUFFIX),$(if $(filter 1250,$(GRADE) $(GRADES)),$(error the derivative has the 1.125 GHz grade only)))
grade_suffix = $(if $(filter 1250,$(1)),_1250)
GRADE_SUFFIX = $(call grade_suffix,$(GRADE))
grade_sdc = constraints/$(1)$(if $(filter func,$(2)),$(call grade_suffix,$(3))).$(2).sdc

# Names of one design in the product: its build folder, and its sign-off
# configuration at the grade, which also names the own checks' folders
level_name = $(1)$(PRODUCT_SUFFIX)
config_name = $(1)$(PRODUCT_SUFFIX)$(GRADE_SUFFIX)
CHECK_SUFFIX = $(PRODUCT_SUFFIX)$(GRADE_SUFFIX)

help:
	@echo "targets: model model-check bench synth equiv place-auth_port place-grebe_auth signoff handoff test eco-check"
	@echo "GRADE=1125 or 1250 picks the speed grade of flat-timing, flat-skew, ir-maps and ir-total"
	@echo "PRODUCT=narrow points the own checks and the hand-off at the narrow-slot derivative (1125 only)"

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

# Continuous integration: the slave's STATUS unit bench and its broken
# copies, function checks of both grades, coverage and mutants at the top, the partition through global placement with its
# floorplan and scan check, equivalence of that netlist, the derivative's
# partition through global placement with the same checks, and the early
# constraint check of each level at each grade
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION := lock,design,bench
CI_FUNCTION_TOP := lock,design,bench,coverage,mutants

# The derivative runs the same design files and bench at 888 ps as the
# strip's 1.125 GHz configurations, so CI reads its configurations and
# limits without running the bench a third time.
CI_FUNCTION_NARROW := lock,design

test: test-function test-flow test-early
	@echo "test: all CI checks passed"

test-function:
	$(MAKE) unit-ahb-status
	$(MAKE) unit-ahb-status-bad
	$(SIGNOFF) run signoff/grebe_auth.toml --only $(CI_FUNCTION_TOP) --out $(SIGNOFF_OUT)/ci-grebe_auth -j $(THREADS)
	$(SIGNOFF) run signoff/grebe_auth_1250.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-grebe_auth_1250 -j $(THREADS)
	$(SIGNOFF) run signoff/auth_port.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-auth_port -j $(THREADS)
	$(SIGNOFF) run signoff/auth_port_1250.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-auth_port_1250 -j $(THREADS)
	$(SIGNOFF) run signoff/auth_port_narrow.toml --only $(CI_FUNCTION_NARROW) --out $(SIGNOFF_OUT)/ci-auth_port_narrow -j $(THREADS)
	$(SIGNOFF) run signoff/grebe_auth_narrow.toml --only $(CI_FUNCTION_NARROW) --out $(SIGNOFF_OUT)/ci-grebe_auth_narrow -j $(THREADS)

test-flow:
	$(MAKE) synth-auth_port
	$(MAKE) ci-auth_port
	$(MAKE) equiv-auth_port-placed
	$(MAKE) ci-auth_port_narrow

# Show that the derivative's own floorplan rules fail: a column lowered
# into its halo's room on the south edge, where the rows and blockages
# below it now meet its halo, and scan_en on M4 beside the first column, in
# a copy of its CI placement
check-auth_port_narrow-bad: ci-auth_port_narrow
	$(auth_port_narrow_make) check-narrow-bad-run

check-narrow-bad-run:
	ODB_FILE=$(AUTH_PORT_BUILD)/ci/results/3_3_place_gp.odb BAD_ODB_FILE=$(AUTH_PORT_BUILD)/ci/results/bad_narrow.odb \
	  $(call auth_port_orfs,$(AUTH_PORT_BUILD)/ci,run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/auth_port_narrow_bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_narrow_floorplan)
	$(call auth_port_check,$(AUTH_PORT_BUILD)/ci,$(AUTH_PORT_BUILD)/ci/results/bad_narrow.odb,halos macro_position pin_sides)

CI_PORT_PLACED := $(BUILD)/auth_port/ci/results/3_3_place_gp.def
CI_TOP_NETLIST := $(BUILD)/synth/grebe_auth/synth.v

# The top's constraints bound the scan_en route with the partition's memory
# clock latency, read from the clock latency file of the views in use.
CI_PORT_CLOCK := PORT_CLOCK_SLOW=$(abspath $(BUILD))/auth_port/ci/results/auth_port_slow.clock
CI_PORT_NARROW_PLACED := $(BUILD)/auth_port_narrow/ci/results/3_3_place_gp.def

test-early:
	$(MAKE) synth-grebe_auth
	$(MAKE) abstract-auth_port-ci
	$(SIGNOFF) run signoff/auth_port.toml --early $(CI_PORT_PLACED) --out $(SIGNOFF_OUT)/ci-auth_port-early
	$(SIGNOFF) run signoff/auth_port_1250.toml --early $(CI_PORT_PLACED) --out $(SIGNOFF_OUT)/ci-auth_port_1250-early
	$(CI_PORT_CLOCK) $(SIGNOFF) run signoff/grebe_auth.toml --early $(CI_TOP_NETLIST) -D port_views=$(BUILD)/auth_port/ci/results \
	  --out $(SIGNOFF_OUT)/ci-grebe_auth-early
	$(CI_PORT_CLOCK) $(SIGNOFF) run signoff/grebe_auth_1250.toml --early $(CI_TOP_NETLIST) -D port_views=$(BUILD)/auth_port/ci/results \
	  --out $(SIGNOFF_OUT)/ci-grebe_auth_1250-early
	$(SIGNOFF) run signoff/auth_port_narrow.toml --early $(CI_PORT_NARROW_PLACED) --out $(SIGNOFF_OUT)/ci-auth_port_narrow-early
	$(MAKE) abstract-auth_port_narrow-ci
	$(SIGNOFF) run signoff/grebe_auth_narrow.toml --early $(CI_TOP_NETLIST) -D port_views=$(BUILD)/auth_port_narrow/ci/results \
	  --out $(SIGNOFF_OUT)/ci-grebe_auth_narrow-early

# Sign-off of both products from the committed files
# Synthesis runs first, since both products read its netlists, then the
# slave's STATUS unit bench, which no run of the top can replace. Each product
# then runs in a make of its own, side by side with the other: the
# partition to GDS and its views, then the top on those views while the
# command signs off the partition at each grade, then the top at each
# grade, and the own checks. The grades of one level are signed off side
# by side. The derivative's layout flows run on cores
# that the strip's leave free, with the strip's thread counts, so that
# they repeat exactly. Layout flows run with -j1, because the stock flow
# takes several goals of one stage in one call. Every run and check goes
# ahead after a failure, so that one pass lists all of them, and the
# target fails at the end.
SIGNOFF_SETTINGS_strip  :=
SIGNOFF_SETTINGS_narrow := AUTH_PORT_CPUS=0-5 TOP_CPUS=10-13 TARGETS_CPUS=0 IR_TOTAL_CPUS=0 POWER_CPUS=1 FLAT_CPUS=0-1

# The layout flows of both products take the netlists as plain files, so
# that neither refreshes synthesis's stamps while the other reads them.
SIGNOFF_FLOW_SETTINGS = AUTH_PORT_NETLIST=$(abspath $(SYNTH_DIR))/auth_port/synth.v TOP_SYNTH= \
  $(SIGNOFF_SETTINGS_$(PRODUCT))

signoff:
	$(MAKE) -j1 synth
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) unit-ahb-status; echo $$? > $(SIGNOFF_OUT)/make_unit.status
	@for product in $(PRODUCTS); do \
	  { $(MAKE) -j1 --no-print-directory signoff-product PRODUCT=$$product 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/make_$$product.status; } | sed -u "s/^/$$product: /" & \
	done; wait
	@status=0; for product in unit $(PRODUCTS); do \
	  code=$$(cat $(SIGNOFF_OUT)/make_$$product.status 2>/dev/null || echo none); \
	  echo "signoff: $$product ended with exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# Names of the product's layout targets and sign-off configurations
SIGNOFF_PORT := $(call level_name,auth_port)
SIGNOFF_TOP := $(call level_name,grebe_auth)
SIGNOFF_PORT_CONFIGS := $(foreach grade,$(GRADES),$(SIGNOFF_PORT)$(call grade_suffix,$(grade)))
SIGNOFF_TOP_CONFIGS := $(foreach grade,$(GRADES),$(SIGNOFF_TOP)$(call grade_suffix,$(grade)))

# The top's constraints read the partition's memory clock latency beside the
# strip's partition views unless told otherwise, so the derivative names its own.
SIGNOFF_ENV = $(if $(PRODUCT_SUFFIX),PORT_CLOCK_SLOW=$(abspath $(BUILD))/$(SIGNOFF_PORT)/results/auth_port_slow.clock)

# Run the command on the grades of one level side by side ($(1) configurations)
# Each run has its own folder, and a run's exit status is kept beside it.
# SIGNOFF_RUN_FLAGS=--record writes runs/signoff.csv from this pass.
SIGNOFF_RUN_FLAGS ?=
signoff_runs = mkdir -p $(SIGNOFF_OUT); runs=; for config in $(1); do \
  echo "signoff: $$config"; rm -f $(SIGNOFF_OUT)/$$config.status; \
  { $(SIGNOFF_ENV) $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_RUN_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$$config 2>&1; \
    echo $$? > $(SIGNOFF_OUT)/$$config.status; } | sed -u "s/^/$$config: /" & runs="$$runs $$!"; \
  done; for run in $$runs; do wait $$run; done; runs=0; for config in $(1); do \
  if [ "$$(cat $(SIGNOFF_OUT)/$$config.status 2>/dev/null)" != 0 ]; then echo "signoff: $$config failed"; runs=1; fi; \
  done; [ $$runs -eq 0 ]

# One product, PRODUCT=strip or narrow
signoff-product:
	@echo "signoff: $(PRODUCT), layouts of $(SIGNOFF_PORT) and $(SIGNOFF_TOP)"
	$(MAKE) -j1 final-$(SIGNOFF_PORT) $(SIGNOFF_FLOW_SETTINGS)
	$(MAKE) -j1 abstract-$(SIGNOFF_PORT) $(SIGNOFF_FLOW_SETTINGS)
	@status=0; \
	$(MAKE) -j1 final-$(SIGNOFF_TOP) $(SIGNOFF_FLOW_SETTINGS) & top=$$!; \
	$(call signoff_runs,$(SIGNOFF_PORT_CONFIGS)) || status=1; \
	if wait $$top; then \
	  $(call signoff_runs,$(SIGNOFF_TOP_CONFIGS)) || status=1; \
	else echo "signoff: the layout of $(SIGNOFF_TOP) failed"; status=1; fi; \
	$(MAKE) signoff-checks $(SIGNOFF_SETTINGS_$(PRODUCT)) || status=1; \
	exit $$status

# Own checks of what the command does not measure
# The clock check, the netlist simulations, the targets, the hold buffers
# and the gated flops read the layouts alone, so they run once. The netlist
# simulations carry no cell delays, where a clock period only scales time,
# and shift runs at 100 MHz in both grades. Flat timing and skew, the IR
# maps, the IR sum and the power by unit read the sign-off runs of a grade
# and run at each.
LAYOUT_CHECKS = "hold-classes POWER_LEVEL=auth_port" "hold-classes POWER_LEVEL=grebe_auth" \
  "gated-flops POWER_LEVEL=auth_port" "gated-flops POWER_LEVEL=grebe_auth"
SIGNOFF_CHECKS = clock-check-$(SIGNOFF_PORT) netsim targets $(LAYOUT_CHECKS) $(addprefix grade-checks-,$(GRADES))

signoff-checks:
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff-checks: make $$check"; \
	  $(MAKE) $$check || { echo "signoff-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

GRADE_CHECKS = flat-timing flat-skew "ir-maps IR_LEVEL=$(SIGNOFF_PORT)" \
  "ir-maps IR_LEVEL=$(SIGNOFF_TOP) IR_DIR=$(abspath $(BUILD))/signoff/$(TOP_LEVEL)$(call grade_suffix,$(1))" ir-total \
  "power-units POWER_LEVEL=auth_port" "power-units POWER_LEVEL=grebe_auth"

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

HANDOFF_PORT := $(BUILD)/$(PORT_LEVEL)/results
HANDOFF_TOP := $(BUILD)/$(TOP_LEVEL)/results
FINAL_TOP_ORFS = $(subst $(TOP_WORK),$(abspath $(BUILD))/$(TOP_LEVEL),$(TOP_ORFS))
HANDOFF_PORT_ORFS = $(call auth_port_orfs,$(AUTH_PORT_BUILD),)

# The derivative's files are written and read back with its own flow
# settings and partition views, which its layout targets give.
handoff_make = $(if $(PRODUCT_SUFFIX),$(auth_port_narrow_make) $(narrow_settings),$(MAKE))

handoff-sdc: abstract-$(PORT_LEVEL) abstract-$(TOP_LEVEL)
	$(handoff_make) handoff-constraints

# Views of the built top, without bringing its layout up to date
handoff-top-abstract:
	$(call top_abstract,$(abspath $(HANDOFF_TOP)),$(FINAL_TOP_ORFS))

# Constraints of the built layouts, without bringing them up to date
handoff-constraints:
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),func,1125)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),shift,1125)
ifeq ($(PRODUCT_SUFFIX),)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),func,1250)
	$(call handoff_sdc,auth_port,$(HANDOFF_PORT),$(HANDOFF_PORT_ORFS),shift,1250)
endif
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),func,1125)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),shift,1125)
ifeq ($(PRODUCT_SUFFIX),)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),func,1250)
	$(call handoff_sdc,grebe_auth,$(HANDOFF_TOP),$(FINAL_TOP_ORFS),shift,1250)
endif

# Show that the hand-off check fails
# The committed constraints source the sign-off command's helper. A written
# partition file gets a port that the design lacks. The top's functional
# file gets test_mode held at 1, which ties the partitions' core_rst_n
# pins as well as their scan_en pins, and its shift file gets test_mode
# held at 0, which leaves scan_en alone tied. Neither read-back warning is
# its mode's, so both must fail.
handoff-sdc-bad:
	$(handoff_make) handoff-sdc-bad-run

handoff-sdc-bad-run:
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

# Hand-off views of both levels of each product: GDS, LEF, Liberty and
# clock latency at SS, TT and FF, netlist, parasitics and the constraints
# of each mode at each grade of the product, with one checksum list. The
# derivative's views stand beside the strip's, in folders that end in
# _narrow, and keep the designs' own file names.
HANDOFF := $(BUILD)/handoff
HANDOFF_PORT_DIR = $(HANDOFF)/$(call level_name,auth_port)
HANDOFF_TOP_DIR = $(HANDOFF)/$(call level_name,grebe_auth)
handoff_sdc_files = $(foreach grade,$(GRADES),$(foreach mode,func shift,$(1)$(call grade_suffix,$(grade)).$(mode).sdc))

handoff:
	@for product in $(PRODUCTS); do \
	  echo "hand-off: $$product"; \
	  $(MAKE) --no-print-directory handoff-product PRODUCT=$$product || exit 1; \
	done

handoff-product: handoff-sdc
	$(MAKE) handoff-views

# Gather the views of the product's built layouts
handoff-views:
	rm -rf $(HANDOFF_PORT_DIR) $(HANDOFF_TOP_DIR) && mkdir -p $(HANDOFF_PORT_DIR) $(HANDOFF_TOP_DIR)
	cd $(HANDOFF_PORT) && cp 6_final.gds 6_final.v 6_final.spef auth_port.lef \
	  auth_port_slow.lib auth_port_fast.lib auth_port_typical.lib \
	  auth_port_slow.clock auth_port_fast.clock auth_port_typical.clock \
	  $(call handoff_sdc_files,auth_port) $(abspath $(HANDOFF_PORT_DIR))/
	cd $(HANDOFF_TOP) && cp 6_final.gds 6_final.v 6_final.spef grebe_auth.lef \
	  grebe_auth_slow.lib grebe_auth_fast.lib grebe_auth_typical.lib \
	  grebe_auth_slow.clock grebe_auth_fast.clock grebe_auth_typical.clock \
	  $(call handoff_sdc_files,grebe_auth) $(abspath $(HANDOFF_TOP_DIR))/
	for pair in $(HANDOFF_PORT_DIR):auth_port $(HANDOFF_TOP_DIR):grebe_auth; do \
	  folder=$${pair%:*}; design=$${pair#*:}; \
	  for kind in gds v spef; do mv $$folder/6_final.$$kind $$folder/$$design.$$kind; done; done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@grep -F -e ' ./$(call level_name,auth_port)/' -e ' ./$(call level_name,grebe_auth)/' $(HANDOFF)/SHA256SUMS

.PHONY: help test test-function test-flow test-early signoff signoff-product signoff-checks handoff handoff-product \
  check-auth_port_narrow-bad check-narrow-bad-run handoff-sdc handoff-sdc-bad handoff-sdc-bad-run handoff-top-abstract handoff-constraints handoff-views
