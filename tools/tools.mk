# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TCLSH ?= tclsh

# The installed flow, whose platform gives the libraries
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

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

# The engineering change's top, synthesized from the patched copy of the sources
grebe_auth_eco_TOP = grebe_auth
grebe_auth_eco_SOURCES = $(addprefix $(ECO_SRC)/,$(grebe_auth_SOURCES))
grebe_auth_eco_BOXES = $(grebe_auth_BOXES)
grebe_auth_eco_READY = $(BUILD)/eco/src/applied

# Check against the RVT cells too, which the layout flow may use in repair
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_EXTRA_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Netlist after global placement in the partition's CI flow
auth_port_PLACED_ODB ?= $(abspath $(BUILD))/auth_port/ci/results/3_3_place_gp.odb

# Replace a stamp only when the hash of its inputs changes, so that dates never count,
# and fail on any input that can't be read
define write_stamp
	@mkdir -p $(@D)
	@( $(1) ) > $@.list 2> $@.errors; if [ -s $@.errors ]; then cat $@.errors; echo "$@: an input could not be read"; exit 1; fi
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Prove a netlist equal to the RTL that synthesis read ($(1) level, $(2) folder, $(3) netlist,
# $(4) design)
define equiv_rules

$(2)/inputs.sha256: $(3) synth-always
	$$(call write_stamp,$(SYNTH_EXE) --version; $(EQUIV_EXE) --version; sha256sum $(3) tools/equiv_$(4).yaml tools/drop_outputs.tcl; cd $(SYNTH_DIR)/$(1) && find rtl stages libraries.txt sources.txt -type f | sort | xargs sha256sum)

$(2)/pass: $(2)/inputs.sha256
	@echo "equivalence of $(1): reference, netlist copy and job in $(2)"
	@exec 9> $(SYNTH_DIR)/$(1)/.lock; flock 9; \
	    rm -rf $(2)/in $(2)/job.yaml $(2)/report.json $$@ && mkdir -p $(2)/in && \
	    cp -r $(SYNTH_DIR)/$(1)/rtl $(SYNTH_DIR)/$(1)/stages $(SYNTH_DIR)/$(1)/sources.txt $(SYNTH_DIR)/$(1)/libraries.txt $(2)/in/ && \
	    $(TCLSH) tools/drop_outputs.tcl $(3) $(2)/in/net.v $(4) scan_out
	@$(SYNTH_EXE) ref --top $(4) $$$$(sed 's/^/--lib /' $(2)/in/libraries.txt) $(addprefix --lib ,$(EQUIV_EXTRA_LIBS)) $($(1)_BOXES) \
	    --remove-port scan_out --findings $(2)/in/ref.found --threads $(SYNTH_THREADS) \
	    -o $(2)/in/ref.v $$$$(sed 's|^|$(2)/in/rtl/|' $(2)/in/sources.txt) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; echo "reference of $(1) failed"; exit 1; }
	@libraries=$$$$(for library in $$$$(cat $(2)/in/libraries.txt) $(EQUIV_EXTRA_LIBS); do printf "'%s', " $$$$library; done); \
	    sed -e "s|@LIBERTY@|$$$${libraries%, }|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/equiv_$(4).yaml > $(2)/job.yaml
	@echo "findings of the reference:"; cut -f1 -d' ' $(2)/in/ref.found | sort | uniq -c
	@cd $$$$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    tail -5 eqcheck.out; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) failed with exit $$$$status"; exit 1; fi
	@echo "equivalence of $(1) proved" > $$@
	@cat $$@

endef

# Synthesize from a copy of the sources, which the equivalence check then reads, so
# that edits made meanwhile in the work tree reach neither; a lock keeps two runs apart
# ($(1) level, $(2) design)
define level_rules

$(SYNTH_DIR)/$(1)/inputs.sha256: synth-always $$($(1)_READY)
	$$(call write_stamp,$(SYNTH_EXE) --version; sha256sum $$($(1)_SOURCES) constraints/$(2).func.sdc tools/synth_setup.tcl tools/synth_$(2).tcl /opt/signoff/sdc.tcl)

$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis of $(1) with $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/$(1)/synth.log"
	@exec 9> $(SYNTH_DIR)/$(1)/.lock; flock 9; \
	    rm -rf $(SYNTH_DIR)/$(1)/stages $(SYNTH_DIR)/$(1)/rtl $$@ && mkdir -p $(SYNTH_DIR)/$(1)/rtl && \
	    cp --parents $$($(1)_SOURCES) $(SYNTH_DIR)/$(1)/rtl/ && printf '%s\n' $$($(1)_SOURCES) > $(SYNTH_DIR)/$(1)/sources.txt && \
	    $(SYNTH_EXE) tools/synth_$(2).tcl $(SYNTH_DIR)/$(1) $(SYNTH_THREADS) $$(addprefix $(SYNTH_DIR)/$(1)/rtl/,$$($(1)_SOURCES)) \
	    > $(SYNTH_DIR)/$(1)/synth.log 2>&1 \
	    || { grep -E 'ERROR|Warning' $(SYNTH_DIR)/$(1)/synth.log | head -40; echo "synthesis of $(1) failed"; rm -f $$@; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/$(1)/results.txt
	@cat $(SYNTH_DIR)/$(1)/vt.txt
	@test -s $$@

synth-$(1): $(SYNTH_DIR)/$(1)/synth.v

$$(eval $$(call equiv_rules,$(1),$(SYNTH_DIR)/$(1)/equiv,$(SYNTH_DIR)/$(1)/synth.v,$(2)))

equiv-$(1): $(SYNTH_DIR)/$(1)/equiv/pass

endef

$(foreach level,$(SYNTH_LEVELS) grebe_auth_eco,$(eval $(call level_rules,$(level),$(or $($(level)_TOP),$(level)))))

# Write the placed partition's netlist, again only when the database changes
$(SYNTH_DIR)/auth_port/placed/inputs.sha256: synth-always
	$(call write_stamp,$(PNR_EXE) -version; sha256sum $(auth_port_PLACED_ODB) tools/write_netlist.tcl)

$(SYNTH_DIR)/auth_port/placed/net.v: $(SYNTH_DIR)/auth_port/placed/inputs.sha256
	@echo "netlist of $(auth_port_PLACED_ODB)"
	@ODB_FILE=$(auth_port_PLACED_ODB) NETLIST_FILE=$@ $(PNR_EXE) -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; echo "netlist of the placed partition failed"; rm -f $@; exit 1; }

$(eval $(call equiv_rules,auth_port,$(SYNTH_DIR)/auth_port/equiv_placed,$(SYNTH_DIR)/auth_port/placed/net.v,auth_port))

equiv-auth_port-placed: $(SYNTH_DIR)/auth_port/equiv_placed/pass

synth: $(addprefix synth-,$(SYNTH_LEVELS))
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

.PHONY: synth-always synth equiv equiv-auth_port-placed $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS))

# Clock tree options for the partition
# The skew bound keeps the registers' spread inside the partition's share of the
# core skew budget at SS.
AUTH_PORT_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 18

# Clock tree options for the top
# The options replace the flow's cluster diameter, which is repeated here, and
# bound the skew of the top's registers.
TOP_CTS_ARGS ?= -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -max_skew 18

# Warnings that the hand-off read-back expects, word for word
# The top's files hold the partitions' inputs that each mode ties: scan_en
# at 0 in func, and scan_en with core_rst_n at 1 in shift, where test_mode
# holds the partitions' resets released. Both are the mode itself. Any
# other line, or another list of pins, fails the read-back.
HANDOFF_EXPECTED_grebe_auth_func := [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here: \
  u_port0/scan_en, u_port1/scan_en, u_port2/scan_en, u_port3/scan_en.
HANDOFF_EXPECTED_grebe_auth_shift := [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here: \
  u_port0/core_rst_n, u_port0/scan_en, u_port1/core_rst_n, u_port1/scan_en, \
  u_port2/core_rst_n, u_port2/scan_en, u_port3/core_rst_n, u_port3/scan_en.

# Warnings of the flat timing sessions
# The first pattern fails any session, the second is the one warning that
# the flat design may give.
FLAT_FAILING_WARNING := ^\[WARNING STA-0363\]
FLAT_EXPECTED_WARNING := STA-3440.*no path can end at 'u_port[0-3]/scan_en'

# Netlist simulations
include tools/netlist_sim.mk

# Prove the changed top's routed netlist equal to the patched RTL
$(eval $(call equiv_rules,grebe_auth_eco,$(SYNTH_DIR)/grebe_auth_eco/equiv_layout,$(abspath $(BUILD))/grebe_auth_eco/results/6_final.v,grebe_auth))

equiv-grebe_auth_eco-layout: $(SYNTH_DIR)/grebe_auth_eco/equiv_layout/pass

.PHONY: equiv-grebe_auth_eco-layout

# Show that check failing: the base top's routed netlist against the patched RTL
# This holds only while a listed patch changes the RTL.
$(eval $(call equiv_rules,grebe_auth_eco,$(SYNTH_DIR)/grebe_auth_eco/equiv_base,$(abspath $(BUILD))/grebe_auth/results/6_final.v,grebe_auth))

equiv-grebe_auth_eco-base-bad:
	@if $(MAKE) --no-print-directory $(SYNTH_DIR)/grebe_auth_eco/equiv_base/pass; then \
	    echo "the base top's netlist passed against the patched RTL"; exit 1; fi
	@echo "the base top's netlist differs from the patched RTL, as it must"

.PHONY: equiv-grebe_auth_eco-base-bad
