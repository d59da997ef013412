# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TCLSH ?= tclsh

# Synthesis and equivalence of both levels
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= $(THREADS)
SYNTH_LEVELS := auth_port grebe_auth

RTL_COMMON = $(sort $(wildcard rtl/common/*.sv))
RTL_PORT = $(sort $(wildcard rtl/port/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))
auth_port_SOURCES = $(RTL_COMMON) $(RTL_PORT)
grebe_auth_SOURCES = $(RTL_COMMON) $(RTL_PORT) $(RTL_TOP)
auth_port_BOXES =
grebe_auth_BOXES = --blackbox auth_port

# Replace a stamp only when the hash of its inputs changes, so that dates never count
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

define level_rules

$(SYNTH_DIR)/$(1)/inputs.sha256: synth-always
	$$(call write_stamp,$(SYNTH_EXE) --version; sha256sum $$($(1)_SOURCES) constraints/$(1).func.sdc tools/synth_setup.tcl tools/synth_$(1).tcl /opt/signoff/sdc.tcl)

$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis of $(1) with $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/$(1)/synth.log"
	@rm -rf $(SYNTH_DIR)/$(1)/stages $$@
	@$(SYNTH_EXE) tools/synth_$(1).tcl $(SYNTH_DIR)/$(1) $(SYNTH_THREADS) $$($(1)_SOURCES) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 \
	    || { grep -E 'ERROR|Warning' $(SYNTH_DIR)/$(1)/synth.log | head -40; echo "synthesis of $(1) failed"; rm -f $$@; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/$(1)/results.txt
	@cat $(SYNTH_DIR)/$(1)/vt.txt
	@test -s $$@

synth-$(1): $(SYNTH_DIR)/$(1)/synth.v

$(SYNTH_DIR)/$(1)/equiv/inputs.sha256: $(SYNTH_DIR)/$(1)/synth.v synth-always
	$$(call write_stamp,$(SYNTH_EXE) --version; $(EQUIV_EXE) --version; sha256sum $$($(1)_SOURCES) $$< $(SYNTH_DIR)/$(1)/libraries.txt tools/equiv_$(1).yaml tools/drop_outputs.tcl; find $(SYNTH_DIR)/$(1)/stages -type f | sort | xargs sha256sum)

$(SYNTH_DIR)/$(1)/equiv/pass: $(SYNTH_DIR)/$(1)/equiv/inputs.sha256
	@echo "equivalence of $(1): reference, netlist copy and job in $(SYNTH_DIR)/$(1)/equiv"
	@rm -rf $(SYNTH_DIR)/$(1)/equiv/in $(SYNTH_DIR)/$(1)/equiv/job.yaml $(SYNTH_DIR)/$(1)/equiv/report.json $$@
	@mkdir -p $(SYNTH_DIR)/$(1)/equiv/in
	@$(SYNTH_EXE) ref --top $(1) $$(addprefix --lib ,$$(shell cat $(SYNTH_DIR)/$(1)/libraries.txt)) $($(1)_BOXES) \
	    --remove-port scan_out --findings $(SYNTH_DIR)/$(1)/equiv/in/ref.found --threads $(SYNTH_THREADS) \
	    -o $(SYNTH_DIR)/$(1)/equiv/in/ref.v $$($(1)_SOURCES) > $(SYNTH_DIR)/$(1)/equiv/ref.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/$(1)/equiv/ref.log; echo "reference of $(1) failed"; exit 1; }
	@$(TCLSH) tools/drop_outputs.tcl $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/equiv/in/net.v $(1) scan_out
	@cp -r $(SYNTH_DIR)/$(1)/stages $(SYNTH_DIR)/$(1)/equiv/in/stages
	@sed -e "s|@LIBERTY@|$$$$(sed "s/.*/'&'/" $(SYNTH_DIR)/$(1)/libraries.txt | paste -sd, -)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/equiv_$(1).yaml > $(SYNTH_DIR)/$(1)/equiv/job.yaml
	@echo "findings of the reference:"; cut -f1 -d' ' $(SYNTH_DIR)/$(1)/equiv/in/ref.found | sort | uniq -c
	@cd $$$$(realpath $(SYNTH_DIR)/$(1)/equiv) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    tail -5 eqcheck.out; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) failed with exit $$$$status"; exit 1; fi
	@echo "equivalence of $(1) proved" > $$@
	@cat $$@

equiv-$(1): $(SYNTH_DIR)/$(1)/equiv/pass

endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

.PHONY: synth-always synth equiv $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS))
