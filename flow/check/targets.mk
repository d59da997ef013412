# Layout targets of both levels

TARGETS_DIR     := $(abspath $(BUILD))/targets$(PRODUCT_SUFFIX)
TARGETS_SCRIPT  := $(CURDIR)/flow/check/targets.tcl
TARGETS_EXE     ?= $(PNR_EXE)
TARGETS_CPUS    ?= 8
TARGETS_PYTHON  ?= python3
TARGETS_PORT    ?= $(abspath $(BUILD))/$(PORT_LEVEL)/results
TARGETS_TOP     ?= $(abspath $(BUILD))/$(TOP_LEVEL)/results

# Views of the kit
TARGETS_KIT       := $(FLOW_HOME)/platforms/asap7/lef
TARGETS_TECH_LEF  := $(TARGETS_KIT)/asap7_tech_1x_201209.lef
TARGETS_CELL_LEFS := $(foreach vt,L R SL,$(TARGETS_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TARGETS_KIT)/fakeram_256x128.lef
TARGETS_VT_SUFFIXES := SLVT _ASAP7_75t_SL LVT _ASAP7_75t_L RVT _ASAP7_75t_R SRAM _ASAP7_75t_SRAM

# Limits from the targets of the requirements
# The start utilization is read as 52% within half a point, and the 6:1
# strip as an aspect ratio within 1% of 6.
TARGETS_VT_LIMITED := SLVT
TARGETS_VT_MAX_PCT := 35
TARGETS_START_UTILIZATION := 52 0.5
TARGETS_ASPECT := 6 1
TARGETS_CHANNEL_MAX_UM := 12
TARGETS_PARTITION_COUNT := 4
TARGETS_SUPPLY_ONLY_LAYERS := M8 M9

# Outline and pins of the derivative
# Its slot replaces the strip's aspect ratio, and its limits give the
# greatest height and length of the die. The top's core_clk, scan_en and
# test_mode enter at the centre of the north edge, within 20 um of it.
# Spares must be 1% to 2% of the placed components in both products.
targets_goal = $(shell awk '/^figure *= *"$(1)"/ { found = 1 } found && $$1 == "max" { print $$3; exit }' \
  $(CURDIR)/signoff/grebe_auth_narrow.limits.toml)
TARGETS_SLOT = $(call targets_goal,die_height_um) $(call targets_goal,die_width_um)
TARGETS_PIN_CENTRE_UM := 20
TARGETS_SPARE_PCT := 1 2

# Checks that differ between the products
# The strip's reports stay those of release 1.3, and its pin sides and
# spares go in a report of their own (targets-rules).
ifeq ($(PRODUCT),narrow)
TARGETS_PORT_CHECKS := start_utilization vt_mix wire_layers pin_layers lef_layers power_layers pin_sides spares
TARGETS_TOP_CHECKS  := vt_mix vt_mix_hierarchy die_height die_width partition_row channels wire_layers pin_layers \
  power_layers pin_sides spares
targets_outline = TARGETS_ASPECT= TARGETS_SLOT='$(TARGETS_SLOT)'
targets_rules = TARGETS_PIN_PLAN=$(1) TARGETS_SPARE_PCT='$(TARGETS_SPARE_PCT)'
else
TARGETS_PORT_CHECKS := start_utilization vt_mix wire_layers pin_layers lef_layers power_layers
TARGETS_TOP_CHECKS  := vt_mix vt_mix_hierarchy aspect_ratio partition_row channels wire_layers pin_layers power_layers
targets_outline = TARGETS_ASPECT='$(TARGETS_ASPECT)' TARGETS_SLOT=
targets_rules = TARGETS_PIN_PLAN= TARGETS_SPARE_PCT=
endif

# Settings that both levels share
targets_common = TARGETS_TECH_LEF='$(TARGETS_TECH_LEF)' TARGETS_VT_SUFFIXES='$(TARGETS_VT_SUFFIXES)' \
  TARGETS_VT_LIMITED=$(TARGETS_VT_LIMITED) TARGETS_VT_MAX_PCT=$(TARGETS_VT_MAX_PCT) \
  TARGETS_SUPPLY_ONLY_LAYERS='$(TARGETS_SUPPLY_ONLY_LAYERS)' TARGETS_PARTITION_MASTER=auth_port \
  TARGETS_PIN_CENTRE_UM=$(TARGETS_PIN_CENTRE_UM)

# Settings of the partition ($(1) final DEF, $(2) floorplan DEF, $(3) abstract)
targets_port = TARGETS_DESIGN=auth_port TARGETS_SIGNAL_TOP_LAYER=M6 \
  TARGETS_CELL_LEFS='$(TARGETS_CELL_LEFS) $(TARGETS_KIT)/fakeram_256x64.lef' \
  TARGETS_START_NETLIST=$(TARGETS_PORT)/1_2_yosys.v TARGETS_START_DEF=$(2) \
  TARGETS_START_UTILIZATION='$(TARGETS_START_UTILIZATION)' TARGETS_FINAL_DEF=$(1) TARGETS_PORT_LEF=$(3) \
  TARGETS_PORT_DEF= TARGETS_ASPECT= TARGETS_SLOT= TARGETS_PARTITION_COUNT= TARGETS_CHANNEL_MAX_UM= \
  $(call targets_rules,partition) TARGETS_CHECKS='$(TARGETS_PORT_CHECKS)'

# Settings of the top ($(1) final DEF, $(2) partition DEF)
targets_top = TARGETS_DESIGN=grebe_auth TARGETS_SIGNAL_TOP_LAYER=M7 \
  TARGETS_CELL_LEFS='$(TARGETS_CELL_LEFS) $(TARGETS_KIT)/fakeram_256x64.lef $(TARGETS_PORT)/auth_port.lef' \
  TARGETS_START_NETLIST= TARGETS_START_DEF= TARGETS_START_UTILIZATION= TARGETS_FINAL_DEF=$(1) \
  TARGETS_PORT_LEF= TARGETS_PORT_DEF=$(2) $(targets_outline) \
  TARGETS_PARTITION_COUNT=$(TARGETS_PARTITION_COUNT) TARGETS_CHANNEL_MAX_UM=$(TARGETS_CHANNEL_MAX_UM) \
  $(call targets_rules,$(PRODUCT)) TARGETS_CHECKS='$(TARGETS_TOP_CHECKS)'

# Run the check on one level ($(1) level, $(2) report, $(3) expected outcome, $(4) settings)
targets_command = set -o pipefail; mkdir -p $(dir $(2)) && cd $(dir $(2)) && \
  env $(targets_common) $(4) TARGETS_LEVEL=$(1) TARGETS_REPORT=$(2) TARGETS_EXPECT='$(3)' \
  taskset -c $(TARGETS_CPUS) $(TARGETS_EXE) -no_init -threads 1 -exit $(TARGETS_SCRIPT) \
  2>&1 | tee $(basename $(2)).log | grep -E '^(Targets|FAIL|Wrote|Error|\[ERROR)'

define targets_run
	@echo "targets of $(1): log in $(basename $(2)).log"
	@$(call targets_command,$(1),$(2),$(3),$(4))
endef

TARGETS_FINAL ?= $(TARGETS_PORT)/6_final.def

targets-auth_port:
	$(call targets_run,auth_port,$(TARGETS_DIR)/auth_port.txt,pass,$(call targets_port,$(TARGETS_FINAL),$(TARGETS_PORT)/2_4_floorplan_pdn.def,$(TARGETS_PORT)/auth_port.lef))

targets-grebe_auth:
	$(call targets_run,grebe_auth,$(TARGETS_DIR)/grebe_auth.txt,pass,$(call targets_top,$(TARGETS_TOP)/6_final.def,$(TARGETS_PORT)/6_final.def))

# Pin sides and spares of the strip
# The strip's main reports keep the checks of release 1.3, so these two
# run the pin plan and the spare rules alone, in reports of their own.
targets_only_rules = TARGETS_PIN_PLAN=$(1) TARGETS_SPARE_PCT='$(TARGETS_SPARE_PCT)' TARGETS_CHECKS='pin_sides spares'

targets-rules-auth_port:
	$(call targets_run,auth_port,$(TARGETS_DIR)/auth_port_rules.txt,pass,$(call targets_port,$(TARGETS_FINAL),$(TARGETS_PORT)/2_4_floorplan_pdn.def,$(TARGETS_PORT)/auth_port.lef) $(call targets_only_rules,partition))

targets-rules-grebe_auth:
	$(call targets_run,grebe_auth,$(TARGETS_DIR)/grebe_auth_rules.txt,pass,$(call targets_top,$(TARGETS_TOP)/6_final.def,$(TARGETS_PORT)/6_final.def) $(call targets_only_rules,strip))

targets: targets-auth_port targets-grebe_auth $(if $(PRODUCT_SUFFIX),,targets-rules-auth_port targets-rules-grebe_auth)

# Broken pin plans and spare groups
# The partition copy has rx_valid on the north edge, the top copy test_mode
# on the south edge, and each one spare unfixed and moved a site, and one
# XOR2x1 spare turned XNOR2x1. Each must trip the pin sides and the spares
# alone. The partition as it stands, held to at most 0.5% of spares, must
# trip the spares alone.
TARGETS_RULES_BAD = $(TARGETS_DIR)/bad/rules

$(TARGETS_RULES_BAD)/auth_port.def: $(TARGETS_PORT)/6_final.def $(CURDIR)/tests/cases/def_rules_broken.awk
	@mkdir -p $(@D)
	awk -v pin=rx_valid -v edge=north -v loose=spare_03_INVx2_0 -v swap=spare_05_XOR2x1_0 \
	  -f $(CURDIR)/tests/cases/def_rules_broken.awk $< > $@.new && mv $@.new $@

$(TARGETS_RULES_BAD)/grebe_auth.def: $(TARGETS_TOP)/6_final.def $(CURDIR)/tests/cases/def_rules_broken.awk
	@mkdir -p $(@D)
	awk -v pin=test_mode -v edge=south -v loose=spare_03_INVx2_0 -v swap=spare_05_XOR2x1_0 \
	  -f $(CURDIR)/tests/cases/def_rules_broken.awk $< > $@.new && mv $@.new $@

targets-rules-bad: $(TARGETS_RULES_BAD)/auth_port.def $(TARGETS_RULES_BAD)/grebe_auth.def
	$(call targets_run,auth_port,$(TARGETS_RULES_BAD)/auth_port.txt,pin_sides spares,$(call targets_port,$(TARGETS_RULES_BAD)/auth_port.def,$(TARGETS_PORT)/2_4_floorplan_pdn.def,$(TARGETS_PORT)/auth_port.lef) $(call targets_only_rules,partition))
	$(call targets_run,grebe_auth,$(TARGETS_RULES_BAD)/grebe_auth.txt,pin_sides spares,$(call targets_top,$(TARGETS_RULES_BAD)/grebe_auth.def,$(TARGETS_PORT)/6_final.def) $(call targets_only_rules,$(PRODUCT)))
	$(call targets_run,auth_port,$(TARGETS_RULES_BAD)/auth_port_share.txt,spares,$(call targets_port,$(TARGETS_FINAL),$(TARGETS_PORT)/2_4_floorplan_pdn.def,$(TARGETS_PORT)/auth_port.lef) $(call targets_only_rules,partition) TARGETS_SPARE_PCT='0 0.5')

# Planted faults in copies of the layouts
# The partition copy gets a signal wire on M7 and one on M8, its first
# signal pin on M7, every cell turned SLVT, a floorplan with every second
# row gone and an abstract with its first signal pin on M7. The top copy gets a 30 um taller die, u_port0
# 20 um further west, u_port2 1 um higher, a signal wire on M8, its LVT
# cells turned SLVT, and the planted partition as every copy.
TARGETS_BAD := $(TARGETS_DIR)/bad

$(TARGETS_BAD)/auth_port.def: $(TARGETS_PORT)/6_final.def
	@mkdir -p $(@D)
	awk '/^NETS / { nets = 1 } /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } /^COMPONENTS / { cells = 1 } \
	  /^END COMPONENTS/ { cells = 0 } \
	  cells { sub(/_ASAP7_75t_(L|R) /, "_ASAP7_75t_SL ") } \
	  pins && !pin_moved && /USE SIGNAL/ { signal = 1 } \
	  pins && signal && !pin_moved && /\+ LAYER M[1-6] / { sub(/LAYER M[1-6]/, "LAYER M7"); pin_moved = 1 } \
	  { print } \
	  nets && planted < 2 && /\+ ROUTED M[1-6] \( [0-9]+ [0-9]+ \) \( [^;]*$$/ { line = $$0; sub(/.*\+ ROUTED M[1-6]/, "", line); \
	    print "      NEW " (planted == 0 ? "M7" : "M8") line; planted++ }' $< > $@

$(TARGETS_BAD)/auth_port_floorplan.def: $(TARGETS_PORT)/2_4_floorplan_pdn.def
	@mkdir -p $(@D)
	awk '/^ROW / && (rows++ % 2) { next } { print }' $< > $@

$(TARGETS_BAD)/auth_port.lef: $(TARGETS_PORT)/auth_port.lef
	@mkdir -p $(@D)
	awk '/USE SIGNAL/ && !moved { signal = 1 } signal && !moved && /LAYER M[1-6] ;/ { sub(/M[1-6]/, "M7"); moved = 1 } { print }' $< > $@

$(TARGETS_BAD)/grebe_auth.def: $(TARGETS_TOP)/6_final.def
	@mkdir -p $(@D)
	awk '/^NETS / { nets = 1 } /^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	  /^DIEAREA / { $$8 += 30000 } \
	  cells { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } \
	  cells && $$2 == "u_port0" { $$7 -= 20000 } \
	  cells && $$2 == "u_port2" { $$8 += 1000 } \
	  { print } \
	  nets && !planted && /\+ ROUTED M[1-7] \( [0-9]+ [0-9]+ \) \( [^;]*$$/ { line = $$0; sub(/.*\+ ROUTED M[1-7]/, "", line); \
	    print "      NEW M8" line; planted = 1 }' $< > $@

# Each run passes only when it trips exactly these checks. In the
# derivative the taller die trips its height, and takes the north pins off
# the north edge.
TARGETS_BAD_PORT_TRIPS := start_utilization vt_mix wire_layers pin_layers lef_layers power_layers
TARGETS_BAD_TOP_TRIPS  := vt_mix vt_mix_hierarchy $(if $(PRODUCT_SUFFIX),die_height pin_sides,aspect_ratio) \
  partition_row channels wire_layers power_layers
targets_bad_port = $(call targets_port,$(TARGETS_BAD)/auth_port.def,$(TARGETS_BAD)/auth_port_floorplan.def,$(TARGETS_BAD)/auth_port.lef)
targets_bad_top  = $(call targets_top,$(TARGETS_BAD)/grebe_auth.def,$(TARGETS_BAD)/auth_port.def)

targets-auth_port-bad: $(TARGETS_BAD)/auth_port.def $(TARGETS_BAD)/auth_port_floorplan.def $(TARGETS_BAD)/auth_port.lef
	$(call targets_run,auth_port,$(TARGETS_BAD)/auth_port.txt,$(TARGETS_BAD_PORT_TRIPS),$(targets_bad_port))

targets-grebe_auth-bad: $(TARGETS_BAD)/grebe_auth.def $(TARGETS_BAD)/auth_port.def
	$(call targets_run,grebe_auth,$(TARGETS_BAD)/grebe_auth.txt,$(TARGETS_BAD_TOP_TRIPS),$(targets_bad_top))

# A missing layout and a cut one must both stop the check.
$(TARGETS_BAD)/auth_port_cut.def: $(TARGETS_PORT)/6_final.def
	@mkdir -p $(@D)
	head -n 2000 $< > $@

targets_input_bad = $(call targets_command,auth_port,$(TARGETS_BAD)/input.txt,pass,$(call targets_port,$$layout,$(TARGETS_PORT)/2_4_floorplan_pdn.def,$(TARGETS_PORT)/auth_port.lef))

targets-input-bad: $(TARGETS_BAD)/auth_port_cut.def
	@for layout in $(TARGETS_BAD)/missing.def $(TARGETS_BAD)/auth_port_cut.def; do \
	  echo "targets of auth_port on $$layout, which must stop"; \
	  ( $(targets_input_bad) ) > $(TARGETS_BAD)/input.out; status=$$?; tail -2 $(TARGETS_BAD)/input.out; \
	  if [ $$status -eq 0 ]; then echo "targets of auth_port went on past $$layout"; exit 1; fi; \
	  echo "targets of auth_port stopped with exit $$status"; \
	done

# A placed layout without wires must fail the layer check, which has
# nothing to judge there. The spare share is left out, because clock and
# hold buffers are still to come.
targets-auth_port-unrouted: $(TARGETS_PORT)/3_5_place_dp.def
	$(call targets_run,auth_port,$(TARGETS_BAD)/unrouted.txt,wire_layers,$(call targets_port,$<,$(TARGETS_PORT)/2_4_floorplan_pdn.def,$(TARGETS_PORT)/auth_port.lef) TARGETS_SPARE_PCT=)

# The derivative's top outside its slot, and the strip's check on it
# A copy of the derivative's top is made 110 um tall, and another 970 um
# long. Each keeps its pins on their edges and the north pins at the same
# distance from the centre, so each must trip its own outline check alone.
# A third copy has scan_en 30 um from the centre of the north edge and must
# trip the pin sides alone. The strip's check on the derivative's top as it
# stands must trip the aspect ratio alone.
TARGETS_SLOT_BAD ?= $(abspath $(BUILD))/targets_narrow/bad
TARGETS_NARROW_TOP ?= $(abspath $(BUILD))/grebe_auth_narrow/results
TARGETS_NARROW_PORT ?= $(abspath $(BUILD))/auth_port_narrow/results
TARGETS_SLOT_CASES := tall:110: long::970

# A copy with scan_en on the north edge 30 um east of its centre
$(TARGETS_SLOT_BAD)/grebe_auth_off_centre.def: $(TARGETS_NARROW_TOP)/6_final.def $(CURDIR)/tests/cases/def_rules_broken.awk
	@mkdir -p $(@D)
	awk -v pin=scan_en -v edge=north -v offset_um=30 -f $(CURDIR)/tests/cases/def_rules_broken.awk $< > $@.new && mv $@.new $@

$(TARGETS_SLOT_BAD)/grebe_auth_%.def: $(TARGETS_NARROW_TOP)/6_final.def $(CURDIR)/tests/cases/def_die_resized.awk
	@mkdir -p $(@D)
	@case=$$(echo '$(TARGETS_SLOT_CASES)' | tr ' ' '\n' | grep '^$*:'); \
	  test -n "$$case" || { echo "no outline case $*"; exit 1; }; \
	  awk -v height_um=$$(echo $$case | cut -d: -f2) -v width_um=$$(echo $$case | cut -d: -f3) \
	  -f $(CURDIR)/tests/cases/def_die_resized.awk $< > $@.new
	@diff <(grep -m1 '^DIEAREA' $<) <(grep -m1 '^DIEAREA' $@.new) | sed -n 's/^/bad input: /p'
	@mv $@.new $@

targets-slot-bad: $(TARGETS_SLOT_BAD)/grebe_auth_tall.def $(TARGETS_SLOT_BAD)/grebe_auth_long.def \
  $(TARGETS_SLOT_BAD)/grebe_auth_off_centre.def
	$(MAKE) --no-print-directory targets-slot-case PRODUCT=narrow SLOT_CASE=tall SLOT_TRIPS=die_height
	$(MAKE) --no-print-directory targets-slot-case PRODUCT=narrow SLOT_CASE=long SLOT_TRIPS=die_width
	$(MAKE) --no-print-directory targets-slot-case PRODUCT=narrow SLOT_CASE=off_centre SLOT_TRIPS=pin_sides
	$(MAKE) --no-print-directory targets-slot-strip PRODUCT=strip TARGETS_PORT=$(TARGETS_NARROW_PORT) \
	  TARGETS_TOP=$(TARGETS_NARROW_TOP)
	@echo "targets: the outline checks of both products failed as they must"

targets-slot-case:
	$(call targets_run,grebe_auth,$(TARGETS_SLOT_BAD)/grebe_auth_$(SLOT_CASE).txt,$(SLOT_TRIPS),$(call targets_top,$(TARGETS_SLOT_BAD)/grebe_auth_$(SLOT_CASE).def,$(TARGETS_PORT)/6_final.def))

targets-slot-strip:
	$(call targets_run,grebe_auth,$(TARGETS_SLOT_BAD)/grebe_auth_strip.txt,aspect_ratio,$(call targets_top,$(TARGETS_TOP)/6_final.def,$(TARGETS_PORT)/6_final.def))

targets-bad: targets-auth_port-bad targets-grebe_auth-bad targets-input-bad targets-auth_port-unrouted targets-rules-bad \
  ir-maps-bad ir-total-bad \
  $(if $(PRODUCT_SUFFIX),targets-slot-bad)

# IR drop maps from a sign-off output folder
# The die comes from the level's floorplan settings (narrow.mk for the
# derivative) and the caption's limit from the grade's locked limits. The
# 1.25 GHz grade's maps carry _1250 in their names.
IR_LEVEL   ?= $(PORT_LEVEL)
IR_DIR     ?= $(abspath $(BUILD))/signoff/$(IR_LEVEL)$(GRADE_SUFFIX)
IR_SUPPLY  ?= 0.7
IR_VDD_PNG ?= $(CURDIR)/doc/img/$(IR_LEVEL)$(GRADE_SUFFIX)_ir_vdd.png
IR_VSS_PNG ?= $(CURDIR)/doc/img/$(IR_LEVEL)$(GRADE_SUFFIX)_ir_vss.png
IR_CONFIG  ?= $(CURDIR)/flow/$(patsubst %_narrow,%,$(IR_LEVEL))/$(if $(filter %_narrow,$(IR_LEVEL)),narrow,config).mk
ir_die = $(shell awk '$$1 == "export" && $$2 == "DIE_AREA" && $$4 == 0 && $$5 == 0 { print $$6, $$7 }' $(IR_CONFIG))
ir_map_tool = taskset -c $(TARGETS_CPUS) $(TARGETS_PYTHON) $(CURDIR)/flow/check/ir_map.py --supply $(IR_SUPPLY)
ir_limit = $(shell awk '$$1 == "ir_drop_pct" && $$2 == "=" { print $$3 }' $(CURDIR)/signoff/$(IR_LEVEL)$(GRADE_SUFFIX).limits.toml)
ir_map = $(ir_map_tool) --level $(IR_LEVEL) --die $(ir_die) $(if $(ir_limit),--limit-pct $(ir_limit))

ir-maps:
	@test -n "$(ir_die)" || { echo "no die from origin in $(IR_CONFIG)"; exit 1; }
	@test -n "$(ir_limit)" || { echo "no ir_drop_pct in signoff/$(IR_LEVEL)$(GRADE_SUFFIX).limits.toml"; exit 1; }
	@echo "IR maps of $(IR_LEVEL) from $(IR_DIR)/ir"
	@mkdir -p $(dir $(IR_VDD_PNG)) $(dir $(IR_VSS_PNG))
	@$(ir_map) --rail power --net VDD $(IR_DIR)/ir/VDD.voltage.csv $(IR_VDD_PNG)
	@$(ir_map) --rail ground --net VSS $(IR_DIR)/ir/VSS.voltage.csv $(IR_VSS_PNG)

# Broken node files that must stop the map
# A made-up rail of 20 x 20 nodes over a 10 um square must draw, and its
# missing, empty, header-only, garbled and short copies must each stop it.
IR_BAD := $(TARGETS_BAD)/ir
ir_map_bad = $(ir_map_tool) --level made_up --die 10 10 --rail power --net VDD

ir-maps-bad:
	@mkdir -p $(IR_BAD)
	@awk 'BEGIN { print "Instance,Terminal,Layer,X location,Y location,Voltage"; \
	  for (i = 0; i < 400; i++) printf "cell_%d,VDD,M1,%.2f,%.2f,%.6f\n", i, 0.25 + (i % 20) * 0.5, \
	    0.25 + int(i / 20) * 0.5, 0.7 - 0.0001 * (i % 20) - 0.0002 * int(i / 20) }' > $(IR_BAD)/good.csv
	@: > $(IR_BAD)/empty.csv
	@head -n 1 $(IR_BAD)/good.csv > $(IR_BAD)/header.csv
	@awk -F, -v OFS=, 'NR == 100 { $$6 = "n/a" } { print }' $(IR_BAD)/good.csv > $(IR_BAD)/garbled.csv
	@awk -F, -v OFS=, 'NR == 100 { NF = 5 } { print }' $(IR_BAD)/good.csv > $(IR_BAD)/short.csv
	@$(ir_map_bad) $(IR_BAD)/good.csv $(IR_BAD)/good.png
	@for name in missing empty header garbled short; do \
	  if $(ir_map_bad) $(IR_BAD)/$$name.csv $(IR_BAD)/$$name.png; then \
	    echo "IR map drew $$name.csv"; exit 1; \
	  fi; \
	  echo "IR map stopped on $$name.csv, as it must"; \
	done

.PHONY: ir-maps ir-maps-bad
.PHONY: targets targets-auth_port targets-grebe_auth targets-bad targets-auth_port-bad targets-grebe_auth-bad \
  targets-input-bad targets-auth_port-unrouted targets-rules-auth_port targets-rules-grebe_auth targets-slot-bad \
  targets-slot-case targets-slot-strip targets-rules-bad
