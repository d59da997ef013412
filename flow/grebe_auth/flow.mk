# grebe_auth physical flow

TOP_DIR      := $(CURDIR)/flow/grebe_auth

# TOP_CONFIG names the settings file in flow/grebe_auth/. A variant's file
# includes config.mk, so both are stage inputs then.
TOP_CONFIG   ?= config.mk
TOP_CONFIG_FILE := $(TOP_DIR)/$(TOP_CONFIG)
TOP_CONFIG_INPUTS := $(TOP_CONFIG_FILE) $(filter-out $(TOP_CONFIG_FILE),$(TOP_DIR)/config.mk)
TOP_WORK     ?= $(abspath $(BUILD))/grebe_auth
TOP_RESULTS  := $(TOP_WORK)/results
TOP_LOGS     := $(TOP_WORK)/logs
TOP_STAMPS   := $(TOP_WORK)/stamps
TOP_THREADS  ?= 4
TOP_CPUS     ?= 4-7

# Inputs from synthesis and the partition flow
# TOP_SYNTH names the target that brings the netlist up to date; set it
# empty to place a netlist that you give in TOP_NETLIST. PORT_RESULTS names
# the folder of the partition's views, and each view can be given alone.
TOP_SYNTH    ?= synth-grebe_auth
TOP_NETLIST  ?= $(CURDIR)/build/synth/grebe_auth/synth.v
TOP_SDC      ?= $(CURDIR)/constraints/grebe_auth_1250.func.sdc
PORT_RESULTS ?= $(CURDIR)/build/auth_port/results
PORT_LEF     ?= $(PORT_RESULTS)/auth_port.lef
PORT_LIB     ?= $(PORT_RESULTS)/auth_port_slow.lib
PORT_LIB_FAST ?= $(PORT_RESULTS)/auth_port_fast.lib
PORT_LIB_TYPICAL ?= $(PORT_RESULTS)/auth_port_typical.lib
PORT_GDS     ?= $(PORT_RESULTS)/6_final.gds
PORT_CLOCK_SLOW ?= $(PORT_RESULTS)/auth_port_slow.clock
PORT_CLOCK_FAST ?= $(PORT_RESULTS)/auth_port_fast.clock

# The platform's own list is replaced on the command line because its
# config.mk overwrites a design's. SDF* stays usable for the scan flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Four threads, pinned to four cores, so that reruns repeat exactly.
# TOP_EXTRA passes further settings to the stock flow, such as another
# outline for a trial in its own TOP_WORK folder.
# Clock tree options of the tool in use, from tools/tools.mk
# They travel in the environment, as in the partition's flow.
TOP_CTS_ARGS ?=
top_cts_env = $(if $(strip $(TOP_CTS_ARGS)),CTS_ARGS='$(strip $(TOP_CTS_ARGS))')

TOP_ORFS = $(top_cts_env) taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG_FILE) WORK_HOME=$(TOP_WORK) RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_LOGS) REPORTS_DIR=$(TOP_WORK)/reports OBJECTS_DIR=$(TOP_WORK)/objects \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB) PORT_LIB_FAST=$(PORT_LIB_FAST) PORT_LIB_TYPICAL=$(PORT_LIB_TYPICAL) PORT_GDS=$(PORT_GDS) \
  PORT_CLOCK_SLOW=$(PORT_CLOCK_SLOW) PORT_CLOCK_FAST=$(PORT_CLOCK_FAST) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(TOP_EXTRA)

TOP_STAGE = $(TOP_DIR)/stage.sh $(TOP_STAMPS)

# Run one stage of the stock flow, then write its DEF for the open tools
# $(1) stage, $(2) previous stage, $(3) input files, $(4) extra flow targets
define top_step
	STAGE_OUTPUT=$(TOP_RESULTS)/$(1).def $(TOP_STAGE) $(1) "$(2)" "$(3)" "$(TOP_ORFS) do-$(1) $(4) && \
	  STAGE_ODB=$(TOP_RESULTS)/$(1).odb STAGE_DEF=$(TOP_RESULTS)/$(1).def \
	  taskset -c $(TOP_CPUS) $(PNR_EXE) -no_init -threads $(TOP_THREADS) -exit $(TOP_DIR)/write_def.tcl"
endef

# Load the synthesized netlist
# The netlist is copied in as the flow's own synthesis result, so the stock
# synthesis never runs.
.PHONY: load-grebe_auth
load-grebe_auth: $(TOP_SYNTH)
	@test -f $(TOP_NETLIST) || { echo "missing netlist $(TOP_NETLIST)"; exit 1; }
	@test -f $(PORT_LEF) || { echo "missing partition abstract $(PORT_LEF): run make abstract-auth_port"; exit 1; }
	@test -f $(PORT_LIB) || { echo "missing partition timing view $(PORT_LIB)"; exit 1; }
	@test -f $(PORT_LIB_FAST) || { echo "missing partition timing view $(PORT_LIB_FAST)"; exit 1; }
	@STAGE_SETTINGS="$(TOP_DONT_USE) $(TOP_THREADS) $(TOP_EXTRA)" STAGE_OUTPUT=$(TOP_RESULTS)/1_synth.odb \
	  $(TOP_STAGE) 1_synth "" \
	  "$(TOP_NETLIST) $(TOP_SDC) $(PORT_LEF) $(PORT_LIB) $(PORT_LIB_FAST) $(PORT_LIB_TYPICAL) $(TOP_CONFIG_INPUTS)" \
	  "mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
	    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_ORFS) do-1_synth"

# Floorplan, macros, taps and grid
.PHONY: floorplan-grebe_auth
floorplan-grebe_auth: load-grebe_auth
	@$(call top_step,2_1_floorplan,1_synth,$(TOP_DIR)/floorplan.tcl $(CURDIR)/flow/common/scan_swap.tcl,do-2_floorplan.sdc)
	@$(call top_step,2_2_floorplan_macro,2_1_floorplan,)
	@$(call top_step,2_3_floorplan_tapcell,2_2_floorplan_macro,$(TOP_DIR)/band.tcl)
	@$(call top_step,2_4_floorplan_pdn,2_3_floorplan_tapcell,$(TOP_DIR)/pdn.tcl $(TOP_DIR)/bumps.tcl,do-2_floorplan)

# Placement
.PHONY: place-grebe_auth
place-grebe_auth: floorplan-grebe_auth
	@$(call top_step,3_1_place_gp_skip_io,2_4_floorplan_pdn,$(CURDIR)/flow/common/scan_stitch.tcl)
	@$(call top_step,3_2_place_iop,3_1_place_gp_skip_io,$(TOP_DIR)/pins.tcl)
	@$(call top_step,3_3_place_gp,3_2_place_iop,$(TOP_DIR)/port_buffers.tcl $(TOP_DIR)/scan_feed.tcl $(TOP_DIR)/band_release.tcl $(CURDIR)/flow/common/spares.tcl)
	@$(call top_step,3_4_place_resized,3_3_place_gp,$(CURDIR)/flow/common/scan_enable_release.tcl)
	@$(call top_step,3_5_place_dp,3_4_place_resized,$(TOP_DIR)/place_repair.tcl,do-3_place do-3_place.sdc)
	@STAGE_OUTPUT=$(TOP_LOGS)/3_timing.log $(TOP_STAGE) 3_timing 3_5_place_dp "$(TOP_DIR)/timing.tcl" \
	  "$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/timing.tcl RUN_LOG_NAME_STEM=3_timing"
	@grep "^Flow\|^Functional\|^worst slack\|^tns\|^Band hop" $(TOP_LOGS)/3_timing.log

# Static IR drop at trial placement
# IR_STAGE picks the database; the floorplan's serves for a grid-only check.
IR_STAGE ?= 3_5_place_dp
TOP_IR = $(TOP_WORK)/ir
IMAGE_DIR ?= $(CURDIR)/doc/img
TOP_IMAGE_NAME ?= grebe_auth
.PHONY: ir-grebe_auth
ir-grebe_auth:
	@test -f $(TOP_RESULTS)/$(IR_STAGE).def || { echo "missing $(IR_STAGE).def: run make place-grebe_auth"; exit 1; }
	@mkdir -p $(TOP_IR)
	set -o pipefail; cd $(TOP_IR) && STAGE_DEF=$(TOP_RESULTS)/$(IR_STAGE).def PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB) \
	  IR_DIR=$(TOP_IR) IMAGE_DIR=$(IMAGE_DIR) IMAGE_NAME=$(TOP_IMAGE_NAME) SOURCES_TARGET=$(TOP_SOURCES_TARGET) \
	  QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) openroad -no_init -gui -threads $(TOP_THREADS) -exit $(TOP_DIR)/ir.tcl | tee $(TOP_IR)/ir.log
	@test $$(grep -c "^Percentage drop" $(TOP_IR)/ir.log) -eq 2 || { echo "IR analysis gave no drop for both rails"; exit 1; }

# Layout pictures
.PHONY: images-grebe_auth
images-grebe_auth:
	@test -f $(TOP_RESULTS)/3_5_place_dp.def || { echo "missing placed DEF: run make place-grebe_auth"; exit 1; }
	cd $(TOP_WORK) && STAGE_DEF=$(TOP_RESULTS)/3_5_place_dp.def PORT_LEF=$(PORT_LEF) \
	  IMAGE_DIR=$(IMAGE_DIR) IMAGE_NAME=$(TOP_IMAGE_NAME) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_DIR)/images.tcl

# Congestion picture of the placed layout
.PHONY: congestion-image-grebe_auth
congestion-image-grebe_auth:
	@test -f $(TOP_RESULTS)/3_5_place_dp.def || { echo "missing placed DEF: run make place-grebe_auth"; exit 1; }
	@mkdir -p $(TOP_WORK)/congestion
	cd $(TOP_WORK)/congestion && STAGE_DEF=$(TOP_RESULTS)/3_5_place_dp.def PORT_LEF=$(PORT_LEF) \
	  IMAGE_DIR=$(IMAGE_DIR) IMAGE_NAME=$(TOP_IMAGE_NAME) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -no_init -gui -threads $(TOP_THREADS) -exit $(TOP_DIR)/congestion.tcl

# Pictures of the final layout
.PHONY: images-grebe_auth-final
images-grebe_auth-final:
	@test -f $(TOP_RESULTS)/6_final.def || { echo "missing final DEF: run make final-grebe_auth"; exit 1; }
	cd $(TOP_WORK) && STAGE_DEF=$(TOP_RESULTS)/6_final.def PORT_LEF=$(PORT_LEF) \
	  IMAGE_DIR=$(IMAGE_DIR) IMAGE_NAME=$(TOP_IMAGE_NAME)_final QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_DIR)/images.tcl

# Global route estimate of the placed top
.PHONY: route-estimate-grebe_auth
route-estimate-grebe_auth: place-grebe_auth
	ODB_FILE=$(TOP_RESULTS)/3_place.odb $(TOP_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/route_estimate.tcl RUN_LOG_NAME_STEM=3_route_estimate

# Clock tree, routing and the final layout, each stage kept as a database
# The clock tree's timing uses estimated wires, the global route's the
# routed guides, and the final one the extracted parasitics.
top_timing = TIMING_STAGE="$(1)" $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/timing.tcl RUN_LOG_NAME_STEM=$(2) \
  > /dev/null && grep "^Timing of\|^Flow\|^Functional\|^worst slack\|^tns\|^Clock skew" $(TOP_LOGS)/$(2).log

.PHONY: cts-grebe_auth
cts-grebe_auth: place-grebe_auth
	@STAGE_SETTINGS='$(TOP_CTS_ARGS)' $(call top_step,4_1_cts,3_5_place_dp,$(TOP_DIR)/cts_detach.tcl $(TOP_DIR)/cts_repair.tcl $(CURDIR)/flow/common/scan_restitch.tcl $(PORT_CLOCK_SLOW) $(PORT_CLOCK_FAST),do-4_cts)
	@grep "^Bank clocks\|^Clock skew" $(TOP_LOGS)/4_1_cts.log
	@$(call top_timing,4_cts 4_cts placement,4_timing)

.PHONY: route-grebe_auth
route-grebe_auth: cts-grebe_auth
	@$(call top_step,5_1_grt,4_1_cts,$(TOP_DIR)/grt_repair.tcl)
	@$(call top_timing,5_1_grt 5_1_grt global_routing,5_timing)
	@$(call top_step,5_2_route,5_1_grt,$(TOP_DIR)/route_hold.tcl $(TOP_DIR)/clock_extract.tcl)
	@$(call top_step,5_3_fillcell,5_2_route,,do-5_route do-5_route.sdc)

# The final report writes the DEF and the parasitics, and the GDS merge
# follows it.
.PHONY: final-grebe_auth
final-grebe_auth: route-grebe_auth
	@$(call top_step,6_1_fill,5_3_fillcell,,do-6_1_fill.sdc do-6_final.sdc)
	@STAGE_OUTPUT=$(TOP_RESULTS)/6_final.gds $(TOP_STAGE) 6_final 6_1_fill "$(TOP_DIR)/layer_rc.tcl $(PORT_GDS)" \
	  "$(TOP_ORFS) do-6_report do-gds"
	@$(call top_timing,6_final 6_final extracted,6_timing)

# Views of the top for chip integration, one corner a session
TOP_CORNERS_ABSTRACT := slow fast typical

.PHONY: abstract-grebe_auth
# ($(1) results folder, $(2) flow command)
define top_abstract
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(1)/abstract.sdc
	$(foreach corner,$(TOP_CORNERS_ABSTRACT),ODB_FILE=$(1)/6_final.odb ABSTRACT_SDC=abstract.sdc \
	  ABSTRACT_SPEF=$(1)/6_final.spef $(2) run CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) && ) true
	cd $(1) && ls -l grebe_auth.lef $(foreach corner,$(TOP_CORNERS_ABSTRACT),grebe_auth_$(corner).lib)
endef

abstract-grebe_auth: final-grebe_auth
	$(call top_abstract,$(TOP_RESULTS),$(TOP_ORFS))

# Sign-off's supply sources, generated from the bump map and the grid
TOP_SOURCES ?= signoff/grebe_auth.sources.toml
TOP_SOURCES_TARGET ?= sources-grebe_auth
.PHONY: sources-grebe_auth
sources-grebe_auth: floorplan-grebe_auth
	@mkdir -p $(TOP_WORK)/sources
	cd $(TOP_WORK)/sources && STAGE_DEF=$(TOP_RESULTS)/2_4_floorplan_pdn.def PORT_LEF=$(PORT_LEF) IR_DIR=$(TOP_WORK)/sources \
	  SOURCES_TARGET=$(TOP_SOURCES_TARGET) taskset -c $(TOP_CPUS) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_DIR)/write_sources.tcl
	cp $(TOP_WORK)/sources/power_sources.toml $(TOP_SOURCES)

# Narrow-slot derivative
# The derivative runs the targets above on its own settings (narrow.mk),
# build folder and partition views, with the 888 ps constraints only.
# NARROW_PORT_RESULTS can point at other views of the narrow partition, and
# NARROW_WORK at a trial folder.
NARROW_PORT_RESULTS ?= $(abspath $(BUILD))/auth_port_narrow/results
NARROW_WORK ?= $(abspath $(BUILD))/grebe_auth_narrow
NARROW_STEPS := load floorplan place ir images congestion-image route-estimate cts route final abstract sources
NARROW_TARGETS := $(addsuffix -grebe_auth_narrow,$(NARROW_STEPS)) images-grebe_auth_narrow-final
narrow_settings = TOP_CONFIG=narrow.mk TOP_WORK=$(NARROW_WORK) \
  PORT_RESULTS=$(NARROW_PORT_RESULTS) TOP_SDC=$(CURDIR)/constraints/grebe_auth.func.sdc \
  TOP_IMAGE_NAME=grebe_auth_narrow TOP_SOURCES=signoff/grebe_auth_narrow.sources.toml \
  TOP_SOURCES_TARGET=sources-grebe_auth_narrow

.PHONY: $(NARROW_TARGETS)
$(NARROW_TARGETS):
	@$(MAKE) --no-print-directory $(subst grebe_auth_narrow,grebe_auth,$@) $(narrow_settings)
