# Engineering change of release 1.1 on the routed top

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE_SRC := $(ECO_DIR)/base_src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

# Copy the sources and apply the patches ($(1) folder, $(2) patches)
# The copy is redone only when a source or a patch changes.
define eco_source_rules

$(1)/inputs.sha256: eco-always
	$$(call write_stamp,find rtl tb -type f | sort | xargs sha256sum; sha256sum $(2))

$(1)/applied: $(1)/inputs.sha256
	@rm -rf $(1)/rtl $(1)/tb $$@ && cp -r rtl tb $(1)/
	@for patch in $(2); do patch -p1 -s -d $(1) < $$$$patch || { echo "$$$$patch does not apply"; exit 1; }; done
	@echo "$(2) applied in $(1)"
	@touch $$@

endef

# The release's sources, and the base RTL with the bench patch alone
$(eval $(call eco_source_rules,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_TB_PATCH)))
$(eval $(call eco_source_rules,$(ECO_BASE_SRC),$(ECO_TB_PATCH)))

eco-sources: $(ECO_SRC)/applied $(ECO_BASE_SRC)/applied

.PHONY: eco-always eco-sources

# Layout of the change, on the routed top of the base
# The patch and the router's work run on a copy of the base's final
# database in a folder of their own, which then takes the stock flow's
# final report and GDS merge. The partition is not touched.
ECO_WORK ?= $(abspath $(BUILD))/grebe_auth_eco
ECO_RESULTS = $(ECO_WORK)/results
ECO_START ?= $(TOP_RESULTS)
ECO_ORFS = $(subst $(TOP_WORK),$(ECO_WORK),$(TOP_ORFS))
ECO_STAGE = $(TOP_DIR)/stage.sh $(ECO_WORK)/stamps

.PHONY: eco-grebe_auth-patch eco-grebe_auth
eco-grebe_auth-patch:
	@mkdir -p $(ECO_RESULTS)
	@STAGE_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb $(ECO_STAGE) eco_1_patch "" \
	  "$(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(CURDIR)/eco/patch.tcl" \
	  "cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_start.odb && cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc && \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=eco_1_patch > /dev/null"
	@grep "^ECO:" $(ECO_WORK)/logs/eco_1_patch.log

eco-grebe_auth: final-grebe_auth synth-grebe_auth_eco
	@$(MAKE) --no-print-directory eco-grebe_auth-patch
	@STAGE_OUTPUT=$(ECO_RESULTS)/6_final.gds $(ECO_STAGE) eco_2_final eco_1_patch "$(TOP_DIR)/layer_rc.tcl $(PORT_GDS)" \
	  "cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && $(ECO_ORFS) do-6_report do-gds"
	@TIMING_STAGE="6_final 6_final extracted" $(ECO_ORFS) run RUN_SCRIPT=$(TOP_DIR)/timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  > /dev/null && grep "^Timing of\|^Flow\|^Functional\|^worst slack\|^tns\|^Clock skew" $(ECO_WORK)/logs/6_timing.log

# Views of the changed top for chip integration
.PHONY: abstract-grebe_auth_eco
abstract-grebe_auth_eco: eco-grebe_auth
	$(call top_abstract,$(ECO_RESULTS),$(ECO_ORFS))

# Bench of the change on the patched copy, and on the base RTL where it must fail
include eco/bench.mk

# Picture of the change: spares and rewired nets at the west end
ECO_IMAGE ?= $(CURDIR)/doc/img/grebe_auth_eco.png
ECO_IMAGE_AREA ?= 25 0 95 40
.PHONY: eco-image
eco-image:
	@test -f $(ECO_RESULTS)/6_final.def || { echo "missing $(ECO_RESULTS)/6_final.def: run make eco-grebe_auth"; exit 1; }
	cd $(ECO_WORK) && STAGE_DEF=$(ECO_RESULTS)/6_final.def PORT_LEF=$(PORT_LEF) ECO_NETS=$(ECO_RESULTS)/eco_nets.txt \
	  ECO_IMAGE=$(ECO_IMAGE) ECO_IMAGE_AREA='$(ECO_IMAGE_AREA)' QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -no_init -gui -threads 2 -exit $(CURDIR)/eco/image.tcl
