# Engineering change on the routed top

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src

# Patches of the change, applied in order to a copy of rtl/ and tb/
# Release 1.2 lists none, so the copy equals the sources.
ECO_PATCHES ?=

# Copy the sources and apply the patches
# The copy is redone only when a source or a patch changes.
$(ECO_SRC)/inputs.sha256: eco-always
	$(call write_stamp,find rtl tb -type f | sort | xargs sha256sum; $(if $(strip $(ECO_PATCHES)),sha256sum $(ECO_PATCHES),echo no patches))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@ && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@echo "patches applied in $(ECO_SRC): $(or $(strip $(ECO_PATCHES)),none)"
	@touch $@

# Write the change's design file at the 1.25 GHz grade
# It is the change's own file with the core clock of the grade's design
# file, so that sign-off at that grade runs the bench at 800 ps on the
# patched copy.
ECO_DESIGN_1250 := $(ECO_DIR)/grebe_auth_eco_1250.json

$(ECO_DESIGN_1250): designs/grebe_auth_eco.json designs/grebe_auth_1250.json
	@mkdir -p $(ECO_DIR)
	@python3 -c 'import json, sys; change = json.load(open(sys.argv[1])); grade = json.load(open(sys.argv[2])); \
	  assert [clock["port"] for clock in change["clocks"]] == [clock["port"] for clock in grade["clocks"]], "the clocks differ"; \
	  change["clocks"] = grade["clocks"]; json.dump(change, open(sys.argv[3], "w"), indent=2)' $^ $@.new
	@mv $@.new $@
	@echo "wrote $@ with the core clock of designs/grebe_auth_1250.json"

eco-sources: $(ECO_SRC)/applied $(ECO_DESIGN_1250)

.PHONY: eco-always eco-sources

# Layout of the change, on the routed top of the base
# The change script and the router's work run on a copy of the base's
# final database in a folder of their own, which then takes the stock
# flow's final report and GDS merge. The partition is not touched.
# ECO_CHANGE names the script that says what to wire.
ECO_WORK ?= $(abspath $(BUILD))/grebe_auth_eco
ECO_RESULTS = $(ECO_WORK)/results
ECO_START ?= $(TOP_RESULTS)
ECO_CHANGE ?= $(CURDIR)/eco/change.tcl
ECO_ORFS = $(subst $(TOP_WORK),$(ECO_WORK),$(TOP_ORFS))
ECO_STAGE = $(TOP_DIR)/stage.sh $(ECO_WORK)/stamps

.PHONY: eco-grebe_auth eco-layout eco-grebe_auth-patch
eco-grebe_auth: final-grebe_auth synth-grebe_auth_eco
	@$(MAKE) --no-print-directory eco-layout

# The change on the base as it stands, without bringing the base up to date
eco-layout:
	@test -f $(ECO_START)/6_final.odb -a -f $(ECO_START)/6_final.sdc || { echo "no routed base in $(ECO_START)"; exit 1; }
	@test -f $(ECO_CHANGE) || { echo "no change script $(ECO_CHANGE)"; exit 1; }
	@$(MAKE) --no-print-directory eco-grebe_auth-patch
	@STAGE_OUTPUT=$(ECO_RESULTS)/6_final.gds $(ECO_STAGE) eco_2_final eco_1_patch "$(TOP_DIR)/layer_rc.tcl $(PORT_GDS)" \
	  "cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && $(ECO_ORFS) do-6_report do-gds"
	@TIMING_STAGE="6_final 6_final extracted" $(ECO_ORFS) run RUN_SCRIPT=$(TOP_DIR)/timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  > /dev/null && grep "^Timing of\|^Flow\|^Functional\|^worst slack\|^tns\|^Clock skew" $(ECO_WORK)/logs/6_timing.log

eco-grebe_auth-patch:
	@mkdir -p $(ECO_RESULTS)
	@STAGE_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb $(ECO_STAGE) eco_1_patch "" \
	  "$(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(CURDIR)/eco/patch.tcl $(ECO_CHANGE)" \
	  "cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_start.odb && cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc && \
	    ECO_CHANGE=$(ECO_CHANGE) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=eco_1_patch > /dev/null"
	@grep "^ECO:" $(ECO_WORK)/logs/eco_1_patch.log

# Views of the changed top for chip integration
.PHONY: abstract-grebe_auth_eco
abstract-grebe_auth_eco: eco-grebe_auth
	$(call top_abstract,$(ECO_RESULTS),$(ECO_ORFS))

# Bench of the change on the patched copy
include eco/bench.mk

# Prove the stage on a scratch copy of a routed top
# The stage runs twice from ECO_CHECK_START, with the empty change and with
# a test change that moves one spare input to another tie, each in a
# folder of its own under ECO_CHECK_DIR. A copy of the change's sign-off
# configuration at each grade then reads each result. The test change must
# pass the frozen check at both grades with two nets rerouted. The empty
# change must give the base's DEF byte for byte, which the frozen check
# refuses to take as a change of its own start, so its figures are printed
# but not judged.
ECO_CHECK_DIR ?= $(abspath $(BUILD))/eco_check
ECO_CHECK_START ?= $(TOP_RESULTS)
ECO_CHECK_CASES := noop:$(CURDIR)/eco/change.tcl:0 retie:$(CURDIR)/eco/retie_check.tcl:2
ECO_CHECK_CONFIGS := grebe_auth_eco grebe_auth_eco_1250

.PHONY: eco-check
eco-check: eco-sources
	@test -f $(ECO_CHECK_START)/6_final.def || { echo "no routed base in $(ECO_CHECK_START)"; exit 1; }
	@status=0; \
	for case in $(ECO_CHECK_CASES); do \
	  IFS=: read name change nets <<< "$$case"; \
	  work=$(ECO_CHECK_DIR)/$$name; \
	  echo "eco-check: $$name from $$change in $$work"; \
	  $(MAKE) --no-print-directory eco-layout ECO_WORK=$$work ECO_START=$(ECO_CHECK_START) ECO_CHANGE=$$change \
	    || { echo "eco-check: the stage failed on $$name"; status=1; continue; }; \
	  rerouted=$$(grep -c . $$work/results/eco_nets.txt); \
	  if [ "$$nets" -eq 0 ]; then \
	    if [ "$$rerouted" -eq 0 ] && cmp -s $(ECO_CHECK_START)/6_final.def $$work/results/6_final.def; then \
	      echo "eco-check: $$name passed, its DEF is the base's byte for byte"; \
	    else echo "eco-check: $$name failed ($$rerouted nets touched, or its DEF differs from the base's)"; status=1; fi; \
	  fi; \
	  for base in $(ECO_CHECK_CONFIGS); do \
	    config=$(ECO_CHECK_DIR)/$${base}_$$name.toml; \
	    out=$(ECO_CHECK_DIR)/signoff_$${base}_$$name; \
	    sed -e "s|^start = .*|start = \"$(ECO_CHECK_START)/6_final.def\"|" \
	      -e "s|^def = .*|def = \"$$work/results/6_final.def\"|" -e "s|^gds = \"build/grebe_auth_eco/.*|gds = \"$$work/results/6_final.gds\"|" \
	      signoff/$$base.toml > $$config; \
	    echo "eco-check: $$name, frozen check of $$base"; \
	    $(SIGNOFF) run $$config --only frozen -v --out $$out > $$out.log 2>&1; \
	    code=$$?; grep -E 'frozen|figures|SIGNOFF' $$out.log; \
	    if [ "$$nets" -eq 0 ]; then continue; fi; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS  frozen' $$out.log || [ "$$rerouted" != "$$nets" ]; then \
	      echo "eco-check: $$name failed in $$base (exit $$code, $$rerouted nets touched, $$nets expected)"; status=1; \
	    else echo "eco-check: $$name passed in $$base, $$rerouted nets touched"; fi; \
	  done; \
	done; \
	exit $$status
