# Static IR drop of both levels together

# The sign-off runs of the grade give each level's drop, and the grade's
# limits its shares.
IR_TOTAL_DIR      ?= $(abspath $(BUILD))/irsum$(CHECK_SUFFIX)
IR_TOTAL_PORT_DIR ?= $(abspath $(BUILD))/signoff/$(PORT_LEVEL)$(GRADE_SUFFIX)
IR_TOTAL_TOP_DIR  ?= $(abspath $(BUILD))/signoff/$(TOP_LEVEL)$(GRADE_SUFFIX)
IR_TOTAL_DEF      ?= $(abspath $(BUILD))/$(TOP_LEVEL)/results/6_final.def
IR_TOTAL_LEF      ?= $(abspath $(BUILD))/$(PORT_LEVEL)/results/auth_port.lef
IR_TOTAL_SOURCES  ?= $(CURDIR)/signoff/grebe_auth$(PRODUCT_SUFFIX).sources.toml
IR_TOTAL_CPUS     ?= 8
IR_TOTAL_PYTHON   ?= python3

# Limit of the requirements' targets
# The requirement holds at 1.2 times the virus power, which sign-off does
# not run; static drop is linear in the current, so the sum is scaled.
IR_TOTAL_SUPPLY    := 0.7
IR_TOTAL_SCALE     := 1.2
IR_TOTAL_LIMIT_PCT := 3.0
ir_total_share = $(shell awk '$$1 == "ir_drop_pct" && $$2 == "=" { print $$3 }' $(CURDIR)/signoff/$(call config_name,$(1)).limits.toml)

# Run the sum on one pair of sign-off folders ($(1) partition, $(2) top)
ir_total_command = taskset -c $(IR_TOTAL_CPUS) $(IR_TOTAL_PYTHON) $(CURDIR)/flow/check/ir_total.py \
  --port-dir $(1) --top-dir $(2) --top-def $(IR_TOTAL_DEF) --port-lef $(IR_TOTAL_LEF) \
  --sources $(IR_TOTAL_SOURCES) --root $(CURDIR) --supply $(IR_TOTAL_SUPPLY) --scale $(IR_TOTAL_SCALE) \
  --limit-pct $(IR_TOTAL_LIMIT_PCT) --top-share-pct $(call ir_total_share,grebe_auth) \
  --port-share-pct $(call ir_total_share,auth_port)

ir-total:
	@test -n "$(call ir_total_share,grebe_auth)" -a -n "$(call ir_total_share,auth_port)" || \
	  { echo "no ir_drop_pct in the locked limits"; exit 1; }
	@mkdir -p $(IR_TOTAL_DIR)
	@echo "ir total at grade $(GRADE): $(IR_TOTAL_PORT_DIR) and $(IR_TOTAL_TOP_DIR)"
	@set -o pipefail; $(call ir_total_command,$(IR_TOTAL_PORT_DIR),$(IR_TOTAL_TOP_DIR)) | tee $(IR_TOTAL_DIR)/ir_total.txt

# Broken copies of the sign-off outputs that must stop the sum
# Each case links every file of both folders and replaces one or two with
# an edited copy. A case passes only when the sum exits 1 with the failure
# that the case names.
IR_TOTAL_BAD := $(IR_TOTAL_DIR)/bad
IR_TOTAL_CASES := $(CURDIR)/tests/cases

# Link both folders into one case ($(1) case folder)
ir_total_links = rm -rf $(1) && mkdir -p $(1)/port/ir $(1)/top/ir && \
  ln -s $(IR_TOTAL_PORT_DIR)/report.json $(1)/port/ && ln -s $(IR_TOTAL_PORT_DIR)/ir/* $(1)/port/ir/ && \
  ln -s $(IR_TOTAL_TOP_DIR)/report.json $(1)/top/ && ln -s $(IR_TOTAL_TOP_DIR)/ir/* $(1)/top/ir/

# Replace one linked file by the output of a command on the original
# ($(1) case folder, $(2) level and path, $(3) command)
ir_total_edit = rm $(1)/$(2) && $(3) $(if $(filter port/%,$(2)),$(IR_TOTAL_PORT_DIR),$(IR_TOTAL_TOP_DIR))/$(patsubst port/%,%,$(patsubst top/%,%,$(2))) > $(1)/$(2)

# Run one case and demand its failure ($(1) case name, $(2) expected text)
define ir_total_expect
	@echo "ir total on $(1), which must fail with: $(2)"
	@( $(call ir_total_command,$(IR_TOTAL_BAD)/$(1)/port,$(IR_TOTAL_BAD)/$(1)/top) ) > $(IR_TOTAL_BAD)/$(1).out 2>&1; \
	  status=$$?; grep 'FAIL' $(IR_TOTAL_BAD)/$(1).out | sed 's/^/  /'; \
	  if [ $$status -ne 1 ]; then echo "ir total on $(1) ended with exit $$status"; exit 1; fi; \
	  if ! grep -qF -- '$(2)' $(IR_TOTAL_BAD)/$(1).out; then echo "ir total on $(1) failed for another reason"; exit 1; fi
endef

ir-total-bad:
	@$(call ir_total_links,$(IR_TOTAL_BAD)/port_missing)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/port_missing,top/ir/VDD.voltage.csv,sed -f $(IR_TOTAL_CASES)/ir_top_port_missing.sed)
	$(call ir_total_expect,port_missing,u_port2 has no VDD node)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/drop_over)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/drop_over,top/ir/VSS.voltage.csv,awk -f $(IR_TOTAL_CASES)/ir_top_drop_over.awk)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/drop_over,top/ir/VSS.log,sed -f $(IR_TOTAL_CASES)/ir_top_log_over.sed)
	$(call ir_total_expect,drop_over,VSS at u_port3)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/log_disagrees)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/log_disagrees,top/ir/VSS.voltage.csv,awk -f $(IR_TOTAL_CASES)/ir_top_drop_over.awk)
	$(call ir_total_expect,log_disagrees,VSS nodes give a worst drop of 20.000 mV)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/garbled)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/garbled,port/ir/VDD.voltage.csv,awk -f $(IR_TOTAL_CASES)/ir_voltage_garbled.awk)
	$(call ir_total_expect,garbled,VDD.voltage.csv line 1001)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/current_short)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/current_short,top/ir/VSS.current.csv,awk -f $(IR_TOTAL_CASES)/ir_current_short.awk)
	$(call ir_total_expect,current_short,line 501 has 6 fields)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/empty)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/empty,port/ir/VSS.voltage.csv,head -c 0)
	$(call ir_total_expect,empty,VSS.voltage.csv is empty)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/missing)
	@rm $(IR_TOTAL_BAD)/missing/top/ir/VDD.log
	$(call ir_total_expect,missing,VDD.log is missing)
	@$(call ir_total_links,$(IR_TOTAL_BAD)/other_layout)
	@$(call ir_total_edit,$(IR_TOTAL_BAD)/other_layout,port/report.json,sed -f $(IR_TOTAL_CASES)/ir_report_other_layout.sed)
	$(call ir_total_expect,other_layout,read different build/$(PORT_LEVEL)/results/6_final.gds)
	@echo "ir total stopped on every broken input"

.PHONY: ir-total ir-total-bad

# Power by unit, memory enable duty, leakage and hold buffers by class
include flow/check/power.mk
