# Power by unit and hold buffers by class

# A level's sign-off run of the grade gives the power rows, the activity in
# the power window and the netlist. POWER_RUN_DIR points at another run,
# such as a baseline in its own --out folder.
POWER_LEVEL    ?= auth_port
POWER_CONFIG   ?= signoff/$(call config_name,$(POWER_LEVEL)).toml
POWER_RUN_DIR  ?= $(abspath $(BUILD))/signoff/$(call config_name,$(POWER_LEVEL))
POWER_DIR      ?= $(abspath $(BUILD))/power$(CHECK_SUFFIX)
POWER_PYTHON   ?= python3
POWER_CPUS     ?= 0-2
POWER_KIT      := $(FLOW_HOME)/platforms/asap7
POWER_PORT_LEF ?= $(abspath $(BUILD))/$(PORT_LEVEL)/results/auth_port.lef
$(if $(filter-out auth_port grebe_auth,$(POWER_LEVEL)),$(error POWER_LEVEL takes auth_port and grebe_auth only))

# Views of the kit
# Leakage comes from the slow corner's views (SS, 0.63 V, 100 C); the
# memories have a typical view only.
POWER_CELL_LEFS := $(foreach vt,L R SL,$(POWER_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(POWER_KIT)/lef/fakeram_256x128.lef $(POWER_KIT)/lef/fakeram_256x64.lef
POWER_LEFS = $(POWER_CELL_LEFS) $(if $(filter grebe_auth,$(POWER_LEVEL)),$(POWER_PORT_LEF))
POWER_SLOW_LIBS := $(filter-out %FAKE.lib,$(wildcard $(foreach vt,RVT LVT SLVT,$(POWER_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(POWER_KIT)/lib/NLDM/fakeram_256x128.lib $(POWER_KIT)/lib/NLDM/fakeram_256x64.lib

power_units_command = taskset -c $(POWER_CPUS) $(POWER_PYTHON) $(CURDIR)/flow/check/power_units.py \
  --level $(POWER_LEVEL) --config $(POWER_CONFIG) --run-dir $(1) --root $(CURDIR) \
  --lef $(POWER_LEFS) --liberty $(POWER_SLOW_LIBS)

power-units:
	@mkdir -p $(POWER_DIR)
	@echo "power units of $(POWER_LEVEL) at grade $(GRADE) from $(POWER_RUN_DIR)"
	@set -o pipefail; $(call power_units_command,$(POWER_RUN_DIR)) | tee $(POWER_DIR)/units_$(POWER_LEVEL).txt

# Broken copies of the run that must stop the sum
# Each case links the run's files and replaces one with an edited copy.
POWER_BAD := $(POWER_DIR)/bad
POWER_BAD_MEMORY = $(if $(filter grebe_auth,$(POWER_LEVEL)),u_stats_bank[0].u_bank.u_sram.u_macro,u_window.u_macro)
power_bad_escaped = $(subst ],\],$(subst [,\[,$(POWER_BAD_MEMORY)))

# Link the run into one case ($(1) case folder)
power_links = rm -rf $(1) && mkdir -p $(1)/power $(1)/activity $(1)/layout && \
  ln -s $(POWER_RUN_DIR)/report.json $(1)/ && ln -s $(POWER_RUN_DIR)/power/instances.tsv $(1)/power/ && \
  ln -s $(POWER_RUN_DIR)/activity/activity.tcl $(1)/activity/ && ln -s $(POWER_RUN_DIR)/layout/final.v $(1)/layout/

# Replace one linked file by a command's output on the original ($(1) case, $(2) path, $(3) command)
power_edit = rm $(1)/$(2) && $(3) $(POWER_RUN_DIR)/$(2) > $(1)/$(2)

# Run one case and demand its failure ($(1) case name, $(2) expected text)
define power_expect
	@echo "power units on $(1), which must fail with: $(2)"
	@( $(call power_units_command,$(POWER_BAD)/$(1)) ) > $(POWER_BAD)/$(1).out 2>&1; \
	  status=$$?; grep 'FAIL' $(POWER_BAD)/$(1).out | sed 's/^/  /'; \
	  if [ $$status -ne 1 ]; then echo "power units on $(1) ended with exit $$status"; exit 1; fi; \
	  if ! grep -qF -- '$(2)' $(POWER_BAD)/$(1).out; then echo "power units on $(1) failed for another reason"; exit 1; fi
endef

power-units-bad:
	@$(call power_links,$(POWER_BAD)/garbled)
	@$(call power_edit,$(POWER_BAD)/garbled,power/instances.tsv,sed '1001s/\t[^\t]*/\tgarbled/2')
	$(call power_expect,garbled,instances.tsv line 1001)
	@$(call power_links,$(POWER_BAD)/row_lost)
	@$(call power_edit,$(POWER_BAD)/row_lost,power/instances.tsv,grep -v -F '$(POWER_BAD_MEMORY)')
	$(call power_expect,row_lost,have no power row)
	@$(call power_links,$(POWER_BAD)/enable_lost)
	@$(call power_edit,$(POWER_BAD)/enable_lost,activity/activity.tcl,grep -v -F '$(power_bad_escaped).ce_in')
	$(call power_expect,enable_lost,no ce_in)
	@$(call power_links,$(POWER_BAD)/activity_cut)
	@$(call power_edit,$(POWER_BAD)/activity_cut,activity/activity.tcl,head -n 1000)
	$(call power_expect,activity_cut,ends before the loop)
	@$(call power_links,$(POWER_BAD)/whole_run)
	@$(call power_edit,$(POWER_BAD)/whole_run,report.json,sed 's/"workload_ns": *[0-9][0-9.]*/"workload_ns": 9447.37/')
	$(call power_expect,whole_run,averages 9447.37 ns)
	@$(call power_links,$(POWER_BAD)/missing)
	@rm $(POWER_BAD)/missing/layout/final.v
	$(call power_expect,missing,final.v is missing)
	@echo "power units stopped on every broken input"

# Hold buffers of the routed layout by endpoint class
# The repairs name theirs holdN, and the top's check on routed wires names
# its own route_holdN.
HOLD_DEF ?= $(abspath $(BUILD))/$(if $(filter grebe_auth,$(POWER_LEVEL)),$(TOP_LEVEL),$(PORT_LEVEL))/results/6_final.def

hold-classes:
	@mkdir -p $(POWER_DIR)
	@set -o pipefail; HOLD_LEFS="$(POWER_KIT)/lef/asap7_tech_1x_201209.lef $(POWER_LEFS)" HOLD_DEF=$(HOLD_DEF) HOLD_PREFIX="hold route_hold" \
	  HOLD_PARTITION=$(if $(filter grebe_auth,$(POWER_LEVEL)),auth_port) \
	  taskset -c $(POWER_CPUS) openroad -exit -no_init -no_splash $(CURDIR)/flow/check/hold_classes.tcl 2>&1 | \
	  grep -v '^\[INFO' | tee $(POWER_DIR)/hold_$(POWER_LEVEL).txt

# A layout before hold repair must stop the count
hold-classes-bad:
	@echo "hold classes on the floorplan, which must fail with: no instance named holdN"
	@$(MAKE) --no-print-directory hold-classes HOLD_DEF=$(dir $(HOLD_DEF))2_1_floorplan.def \
	  POWER_DIR=$(POWER_DIR)/bad > $(POWER_DIR)/hold_bad.out 2>&1; status=$$?; \
	  grep '^Error' $(POWER_DIR)/hold_bad.out | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "hold classes passed on a layout with no hold buffers"; exit 1; fi; \
	  if ! grep -qF 'no instance named holdN' $(POWER_DIR)/hold_bad.out; then echo "hold classes failed for another reason"; exit 1; fi
	@echo "hold classes stopped on the layout before hold repair"

# Flops behind a clock gate in the routed layout
gated-flops:
	@mkdir -p $(POWER_DIR)
	@set -o pipefail; GATED_FLOPS_LEFS="$(POWER_KIT)/lef/asap7_tech_1x_201209.lef $(POWER_LEFS)" GATED_FLOPS_DEF=$(HOLD_DEF) \
	  taskset -c $(POWER_CPUS) openroad -exit -no_init -no_splash $(CURDIR)/flow/check/gated_flops.tcl 2>&1 | \
	  grep -v '^\[INFO' | tee $(POWER_DIR)/gated_$(POWER_LEVEL).txt

# A layout with no flops must stop the count
gated-flops-bad:
	@echo "gated flops on an empty layout, which must fail with: no flop with a clock"
	@mkdir -p $(POWER_DIR)/bad && sed '/^COMPONENTS/,/^END COMPONENTS/d; /^NETS/,/^END NETS/d; /^SPECIALNETS/,/^END SPECIALNETS/d' \
	  $(HOLD_DEF) > $(POWER_DIR)/bad/empty.def
	@$(MAKE) --no-print-directory gated-flops HOLD_DEF=$(POWER_DIR)/bad/empty.def POWER_DIR=$(POWER_DIR)/bad \
	  > $(POWER_DIR)/gated_bad.out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "gated flops passed on a layout with no flops"; exit 1; fi; \
	  if ! grep -qF 'no flop with a clock' $(POWER_DIR)/gated_bad.out; then echo "gated flops failed for another reason"; exit 1; fi
	@echo "gated flops stopped on the layout with no flops"

.PHONY: power-units power-units-bad hold-classes hold-classes-bad gated-flops gated-flops-bad
