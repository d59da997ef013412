# auth_port physical flow

AUTH_PORT_FLOW    := $(CURDIR)/flow/auth_port
AUTH_PORT_CHECK   := $(CURDIR)/flow/check
AUTH_PORT_COMMON  := $(CURDIR)/flow/common
AUTH_PORT_BUILD   ?= $(abspath $(BUILD))/auth_port
AUTH_PORT_NETLIST ?= $(BUILD)/synth/auth_port/synth.v
AUTH_PORT_SDC     ?= $(CURDIR)/constraints/auth_port_1250.func.sdc

# Settings of the layout, config.mk for the released strip
# A variant's file includes config.mk and overrides what it changes, and
# both files are hashed into the stage inputs.
AUTH_PORT_CONFIG  ?= config.mk
AUTH_PORT_CONFIG_FILES := config.mk $(filter-out config.mk,$(AUTH_PORT_CONFIG))

# Six threads, pinned to six cores, so that reruns repeat exactly
AUTH_PORT_THREADS ?= 6
AUTH_PORT_CPUS    ?= 9-14

# The platform's own list is replaced on the command line because its
# config.mk overwrites a design's. SDF* stays usable so that repair can size
# the scan flops.
AUTH_PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Clock tree options of the tool in use, from tools/tools.mk
# They travel in the environment, because a spaced value on make's command
# line breaks the stock flow's own sub-make at the GDS merge.
AUTH_PORT_CTS_ARGS ?=
auth_port_cts_env = $(if $(strip $(AUTH_PORT_CTS_ARGS)),CTS_ARGS='$(strip $(AUTH_PORT_CTS_ARGS))')

# Run one stock flow target in a build folder ($(1) folder, $(2) targets)
define auth_port_orfs
	$(auth_port_cts_env) taskset -c $(AUTH_PORT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(AUTH_PORT_FLOW)/$(AUTH_PORT_CONFIG) \
	  WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
	  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(AUTH_PORT_THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(AUTH_PORT_NETLIST)) SDC_FILE=$(abspath $(AUTH_PORT_SDC)) \
	  DONT_USE_CELLS='$(AUTH_PORT_DONT_USE)' $(AUTH_PORT_EXTRA) \
	  -o $(1)/results/1_2_yosys.v -o $(1)/results/1_2_yosys.sdc $(2)
endef

# Print the settings of some sections of the config files ($(1) section names)
auth_port_sections = awk 'FNR == 1 { keep = 0 } /^\# (Common|Floorplan|Macros|Taps|Power grid|Placement|Clock tree|Routing|Checks)$$/ \
  { keep = ($$0 ~ /^\# ($(1))$$/) } keep' $(addprefix $(AUTH_PORT_FLOW)/,$(AUTH_PORT_CONFIG_FILES))

# Refresh a content stamp only when its inputs changed ($(1) stamp, $(2) command)
define auth_port_stamp
	@mkdir -p $(dir $(1))
	@{ $(2); } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	  else mv $(1).new $(1); echo "auth_port: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Stage inputs beyond the previous stage's database
AUTH_PORT_INPUTS_1_synth               = $(call auth_port_sections,Common)
AUTH_PORT_INPUTS_2_1_floorplan         = $(call auth_port_sections,Common|Floorplan); \
  cat $(AUTH_PORT_FLOW)/floorplan.tcl $(AUTH_PORT_COMMON)/scan_swap.tcl
AUTH_PORT_INPUTS_2_2_floorplan_macro   = $(call auth_port_sections,Common|Macros); \
  cat $(AUTH_PORT_FLOW)/macro_place.tcl
AUTH_PORT_INPUTS_2_3_floorplan_tapcell = $(call auth_port_sections,Common|Taps); \
  cat $(AUTH_PORT_FLOW)/memory_gates.tcl
AUTH_PORT_INPUTS_2_4_floorplan_pdn     = $(call auth_port_sections,Common|Power grid); \
  cat $(AUTH_PORT_FLOW)/pdn.tcl
AUTH_PORT_INPUTS_3_1_place_gp_skip_io  = $(call auth_port_sections,Common|Placement); \
  cat $(AUTH_PORT_COMMON)/scan_stitch.tcl
AUTH_PORT_INPUTS_3_2_place_iop         = $(call auth_port_sections,Common|Placement); \
  cat $(AUTH_PORT_FLOW)/pin_place.tcl
AUTH_PORT_INPUTS_3_3_place_gp          = $(call auth_port_sections,Common|Placement); \
  cat $(AUTH_PORT_COMMON)/spares.tcl
AUTH_PORT_INPUTS_3_4_place_resized     = $(call auth_port_sections,Common|Placement); \
  cat $(AUTH_PORT_COMMON)/scan_enable_release.tcl
AUTH_PORT_INPUTS_3_5_place_dp          = $(call auth_port_sections,Common|Placement); \
  cat $(AUTH_PORT_FLOW)/place_repair.tcl
AUTH_PORT_INPUTS_4_1_cts               = $(call auth_port_sections,Common|Clock tree); \
  cat $(AUTH_PORT_FLOW)/cts_repair.tcl $(AUTH_PORT_FLOW)/clock_arrivals.tcl $(AUTH_PORT_FLOW)/power_recovery.tcl \
    $(AUTH_PORT_COMMON)/scan_restitch.tcl; echo '$(AUTH_PORT_CTS_ARGS)'
AUTH_PORT_INPUTS_5_1_grt               = $(call auth_port_sections,Common|Clock tree|Routing); \
  cat $(AUTH_PORT_FLOW)/power_recovery.tcl
AUTH_PORT_INPUTS_5_2_route             = $(call auth_port_sections,Common|Routing); \
  cat $(AUTH_PORT_FLOW)/route_repair.tcl
AUTH_PORT_INPUTS_5_3_fillcell          = $(call auth_port_sections,Common|Routing)
AUTH_PORT_INPUTS_6_1_fill              = $(call auth_port_sections,Common|Routing)
AUTH_PORT_INPUTS_6_report              = $(call auth_port_sections,Common|Routing)

# Extra stock targets that a stage's output needs
AUTH_PORT_AFTER_2_4_floorplan_pdn = do-2_floorplan do-2_floorplan.sdc
AUTH_PORT_AFTER_3_5_place_dp      = do-3_place do-3_place.sdc
AUTH_PORT_AFTER_4_1_cts           = do-4_cts
AUTH_PORT_AFTER_5_3_fillcell      = do-5_route do-5_route.sdc
AUTH_PORT_AFTER_6_1_fill          = do-6_1_fill.sdc do-6_final.sdc

# Define one stage in one build folder ($(1) folder, $(2) stage, $(3) previous database)
# The constraints travel beside the databases, so every stage also hashes the
# constraints read in at synthesis.
define auth_port_stage
$(1)/stamps/$(2).md5: $(3) auth-port-force
	$$(call auth_port_stamp,$$@,md5sum $(3) $(1)/results/1_synth.sdc; $$(AUTH_PORT_INPUTS_$(2)))

$(1)/results/$(2).odb: $(1)/stamps/$(2).md5
	@echo "auth_port: running $(2) in $(1)"
	$$(call auth_port_orfs,$(1),do-$(2) $$(AUTH_PORT_AFTER_$(2)))
	ODB_FILE=$$@ DEF_FILE=$(1)/results/$(2).def \
	  $$(call auth_port_orfs,$(1),run RUN_SCRIPT=$(AUTH_PORT_COMMON)/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def)
endef

# Define the stages of one build folder ($(1) folder)
define auth_port_flow
$(1)/results/1_2_yosys.v: $(AUTH_PORT_NETLIST) $(AUTH_PORT_SDC) auth-port-force
	@mkdir -p $(1)/results
	@cmp -s $(AUTH_PORT_NETLIST) $(1)/results/1_2_yosys.v || cp $(AUTH_PORT_NETLIST) $(1)/results/1_2_yosys.v
	@cmp -s $(AUTH_PORT_SDC) $(1)/results/1_2_yosys.sdc || cp $(AUTH_PORT_SDC) $(1)/results/1_2_yosys.sdc

$(1)/stamps/1_synth.md5: $(1)/results/1_2_yosys.v auth-port-force
	$$(call auth_port_stamp,$$@,cat $(1)/results/1_2_yosys.v $(1)/results/1_2_yosys.sdc; $$(AUTH_PORT_INPUTS_1_synth))

$(1)/results/1_synth.odb: $(1)/stamps/1_synth.md5
	@echo "auth_port: running 1_synth in $(1)"
	$$(call auth_port_orfs,$(1),do-1_synth)

$(call auth_port_stage,$(1),2_1_floorplan,$(1)/results/1_synth.odb)
$(call auth_port_stage,$(1),2_2_floorplan_macro,$(1)/results/2_1_floorplan.odb)
$(call auth_port_stage,$(1),2_3_floorplan_tapcell,$(1)/results/2_2_floorplan_macro.odb)
$(call auth_port_stage,$(1),2_4_floorplan_pdn,$(1)/results/2_3_floorplan_tapcell.odb)
$(call auth_port_stage,$(1),3_1_place_gp_skip_io,$(1)/results/2_4_floorplan_pdn.odb)
$(call auth_port_stage,$(1),3_2_place_iop,$(1)/results/3_1_place_gp_skip_io.odb)
$(call auth_port_stage,$(1),3_3_place_gp,$(1)/results/3_2_place_iop.odb)
$(call auth_port_stage,$(1),3_4_place_resized,$(1)/results/3_3_place_gp.odb)
$(call auth_port_stage,$(1),3_5_place_dp,$(1)/results/3_4_place_resized.odb)
$(call auth_port_stage,$(1),4_1_cts,$(1)/results/3_5_place_dp.odb)
$(call auth_port_stage,$(1),5_1_grt,$(1)/results/4_1_cts.odb)
$(call auth_port_stage,$(1),5_2_route,$(1)/results/5_1_grt.odb)
$(call auth_port_stage,$(1),5_3_fillcell,$(1)/results/5_2_route.odb)
$(call auth_port_stage,$(1),6_1_fill,$(1)/results/5_3_fillcell.odb)

# The final report writes the DEF itself, and the GDS follows it
$(1)/stamps/6_report.md5: $(1)/results/6_1_fill.odb auth-port-force
	$$(call auth_port_stamp,$$@,md5sum $(1)/results/6_1_fill.odb $(1)/results/1_synth.sdc; $$(AUTH_PORT_INPUTS_6_report))

$(1)/results/6_final.odb: $(1)/stamps/6_report.md5
	@echo "auth_port: running 6_report and the GDS merge in $(1)"
	$$(call auth_port_orfs,$(1),do-6_report do-gds)
endef

$(eval $(call auth_port_flow,$(AUTH_PORT_BUILD)))
$(eval $(call auth_port_flow,$(AUTH_PORT_BUILD)/ci))

# Placement
place-auth_port: $(AUTH_PORT_BUILD)/results/3_5_place_dp.odb
	ODB_FILE=$< REPORT_SDC=3_place.sdc $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_COMMON)/report_timing.tcl RUN_LOG_NAME_STEM=3_timing)

floorplan-auth_port: $(AUTH_PORT_BUILD)/results/2_4_floorplan_pdn.odb

# Clock tree, routing and the final layout, each stage kept as a database
# The clock tree's report uses estimated wires, the global route's the
# routed guides.
cts-auth_port: $(AUTH_PORT_BUILD)/results/4_1_cts.odb
	ODB_FILE=$< REPORT_SDC=4_cts.sdc $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_COMMON)/report_timing.tcl RUN_LOG_NAME_STEM=4_timing)

groute-auth_port: $(AUTH_PORT_BUILD)/results/5_1_grt.odb
	ODB_FILE=$< REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=global_routing $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_COMMON)/report_timing.tcl RUN_LOG_NAME_STEM=5_timing)

route-auth_port: $(AUTH_PORT_BUILD)/results/5_3_fillcell.odb

final-auth_port: $(AUTH_PORT_BUILD)/results/6_final.odb
	ODB_FILE=$< REPORT_SDC=6_final.sdc REPORT_PARASITICS=extracted $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_COMMON)/report_timing.tcl RUN_LOG_NAME_STEM=6_timing)

# Global route estimate of the placed design
route-estimate-auth_port: $(AUTH_PORT_BUILD)/results/3_5_place_dp.odb
	ODB_FILE=$(AUTH_PORT_BUILD)/results/3_place.odb $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_COMMON)/route_estimate.tcl RUN_LOG_NAME_STEM=3_route_estimate)

# Checks of the placed design
auth_port_check = ODB_FILE=$(2) CHECK_EXPECT='$(3)' $(call auth_port_orfs,$(1),run \
	  RUN_SCRIPT=$(AUTH_PORT_CHECK)/floorplan_check.tcl RUN_LOG_NAME_STEM=check_$(notdir $(basename $(2))))

check-auth_port: $(AUTH_PORT_BUILD)/results/3_5_place_dp.odb
	$(call auth_port_check,$(AUTH_PORT_BUILD),$<,pass)

# Skew of the routed partition against its shares of the budget
clock-check-auth_port: $(AUTH_PORT_BUILD)/results/6_final.odb
	ODB_FILE=$< $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_CHECK)/clock_check.tcl RUN_LOG_NAME_STEM=check_clock)

# Clock arrival and path slacks of each memory on the routed layout
memory-report-auth_port: $(AUTH_PORT_BUILD)/results/6_final.odb
	ODB_FILE=$< REPORT_SDC=6_final.sdc $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_FLOW)/memory_report.tcl RUN_LOG_NAME_STEM=memory_report)

# Cell area of each unit by channel, and the nets across the macro backs
channel-report-auth_port: $(AUTH_PORT_BUILD)/results/3_5_place_dp.odb
	ODB_FILE=$< $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  RUN_SCRIPT=$(AUTH_PORT_FLOW)/channel_report.tcl RUN_LOG_NAME_STEM=channel_report)

# CI flow through global placement
auth_port_flow_check = ODB_FILE=$(2) SDC_SOURCE=$(3) CHECK_EXPECT='$(4)' $(call auth_port_orfs,$(1),run \
	  RUN_SCRIPT=$(AUTH_PORT_CHECK)/flow_check.tcl RUN_LOG_NAME_STEM=check_flow_$(notdir $(basename $(3))))

ci-auth_port: $(AUTH_PORT_BUILD)/ci/results/3_3_place_gp.odb
	$(call auth_port_flow_check,$(AUTH_PORT_BUILD)/ci,$<,$(AUTH_PORT_BUILD)/ci/results/1_2_yosys.sdc,pass)
	$(call auth_port_check,$(AUTH_PORT_BUILD)/ci,$<,pass)

# Show that both checks fail on broken inputs
# The broken constraints name a port that does not exist and drop the output
# delays of the egress, which leaves its endpoints unconstrained.
check-auth_port-bad: $(AUTH_PORT_BUILD)/ci/results/3_3_place_gp.odb
	sed -e '/^set_output_delay.*\(tx_\|egress\)/s/^/# /' $(AUTH_PORT_BUILD)/ci/results/1_2_yosys.sdc \
	  > $(AUTH_PORT_BUILD)/ci/results/bad.sdc
	echo 'set_false_path -to [get_ports tx_missing]' >> $(AUTH_PORT_BUILD)/ci/results/bad.sdc
	$(call auth_port_flow_check,$(AUTH_PORT_BUILD)/ci,$<,$(AUTH_PORT_BUILD)/ci/results/bad.sdc,\
	  constraints endpoints)
	ODB_FILE=$< BAD_ODB_FILE=$(AUTH_PORT_BUILD)/ci/results/bad.odb \
	  $(call auth_port_orfs,$(AUTH_PORT_BUILD)/ci,run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/auth_port_bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan)
	$(call auth_port_check,$(AUTH_PORT_BUILD)/ci,$(AUTH_PORT_BUILD)/ci/results/bad.odb,\
	  halos macro_orientation pin_sides routing_layers scan_chains)

# Abstract for the top, one corner a session
# The views come from the routed layout with its extracted parasitics, since
# the top balances its tree against the partition's real clock latency. The
# top's sign-off also reads a typical view.
AUTH_PORT_CORNERS_ABSTRACT := slow fast typical

# Write the LEF and the three timing views ($(1) folder, $(2) database, $(3) constraints, $(4) parasitics)
define auth_port_abstract
	grep -v '^set_driving_cell' $(1)/results/$(3) > $(1)/results/abstract.sdc
	$(foreach corner,$(AUTH_PORT_CORNERS_ABSTRACT),ODB_FILE=$(2) ABSTRACT_SDC=abstract.sdc ABSTRACT_SPEF=$(4) \
	  $(call auth_port_orfs,$(1),run CORNERS=$(corner) \
	  RUN_SCRIPT=$(AUTH_PORT_COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner)) && ) true
	cd $(1)/results && ls -l auth_port.lef $(foreach corner,$(AUTH_PORT_CORNERS_ABSTRACT),auth_port_$(corner).lib)
endef

abstract-auth_port: $(AUTH_PORT_BUILD)/results/6_final.odb
	$(call auth_port_abstract,$(AUTH_PORT_BUILD),$<,6_final.sdc,$(AUTH_PORT_BUILD)/results/6_final.spef)

# Views from the CI's global placement, with ideal clocks and estimated
# wires, for the top's early check in CI
abstract-auth_port-ci: $(AUTH_PORT_BUILD)/ci/results/3_3_place_gp.odb
	$(call auth_port_abstract,$(AUTH_PORT_BUILD)/ci,$<,2_floorplan.sdc,)

# Layout picture
AUTH_PORT_PLACED_IMAGE ?= $(CURDIR)/doc/img/auth_port_placed.png
AUTH_PORT_IMAGE_WIDTH  ?= 720

picture-auth_port: $(AUTH_PORT_BUILD)/results/3_5_place_dp.odb
	DEF_FILE=$(AUTH_PORT_BUILD)/results/3_5_place_dp.def IMAGE_FILE=$(AUTH_PORT_PLACED_IMAGE) IMAGE_WIDTH=$(AUTH_PORT_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  OPENROAD_EXE=openroad RUN_SCRIPT=$(AUTH_PORT_COMMON)/save_image.tcl RUN_LOG_NAME_STEM=picture)

AUTH_PORT_FINAL_IMAGE ?= $(CURDIR)/doc/img/auth_port_final.png

picture-auth_port-final: $(AUTH_PORT_BUILD)/results/6_final.odb
	DEF_FILE=$(AUTH_PORT_BUILD)/results/6_final.def IMAGE_FILE=$(AUTH_PORT_FINAL_IMAGE) IMAGE_WIDTH=$(AUTH_PORT_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(call auth_port_orfs,$(AUTH_PORT_BUILD),run \
	  OPENROAD_EXE=openroad RUN_SCRIPT=$(AUTH_PORT_COMMON)/save_image.tcl RUN_LOG_NAME_STEM=picture_final)

# Narrow-slot derivative
# Each target runs the strip's target of the same step with narrow.mk in
# its own build folder. The derivative is built for the 1.125 GHz grade
# only, so it reads the 888 ps constraints.
AUTH_PORT_NARROW_BUILD := $(abspath $(BUILD))/auth_port_narrow
auth_port_narrow_make = $(MAKE) --no-print-directory AUTH_PORT_CONFIG=narrow.mk \
  AUTH_PORT_BUILD=$(AUTH_PORT_NARROW_BUILD) AUTH_PORT_SDC=$(CURDIR)/constraints/auth_port.func.sdc \
  AUTH_PORT_PLACED_IMAGE=$(CURDIR)/doc/img/auth_port_narrow_placed.png \
  AUTH_PORT_FINAL_IMAGE=$(CURDIR)/doc/img/auth_port_narrow_final.png AUTH_PORT_IMAGE_WIDTH=1000

AUTH_PORT_NARROW_STEPS := floorplan place cts groute route final route-estimate check clock-check \
  memory-report channel-report abstract picture ci
AUTH_PORT_NARROW_TARGETS := $(addsuffix -auth_port_narrow,$(AUTH_PORT_NARROW_STEPS)) \
  abstract-auth_port_narrow-ci picture-auth_port_narrow-final

$(AUTH_PORT_NARROW_TARGETS):
	$(auth_port_narrow_make) $(subst auth_port_narrow,auth_port,$@)

auth-port-force:

.PHONY: place-auth_port floorplan-auth_port cts-auth_port groute-auth_port route-auth_port final-auth_port \
	route-estimate-auth_port check-auth_port clock-check-auth_port memory-report-auth_port channel-report-auth_port \
	ci-auth_port check-auth_port-bad \
	abstract-auth_port abstract-auth_port-ci picture-auth_port picture-auth_port-final auth-port-force \
	$(AUTH_PORT_NARROW_TARGETS)
