# Flat timing and skew through the hierarchy

FLAT_DIR     := $(abspath $(BUILD))/flat
FLAT_SCRIPTS := $(CURDIR)/flow/check
FLAT_CPUS    ?= 2-3
FLAT_THREADS ?= 2
FLAT_RUN      = taskset -c $(FLAT_CPUS) $(PNR_EXE) -no_init -threads $(FLAT_THREADS) -exit

# Routed layouts of both levels
FLAT_TOP_ODB      ?= $(abspath $(BUILD))/grebe_auth/results/6_final.odb
FLAT_TOP_LAYOUT   ?= $(abspath $(BUILD))/grebe_auth/results/6_final.def
FLAT_PORT_RESULTS ?= $(abspath $(BUILD))/auth_port/results
FLAT_PORT_NETLIST ?= $(FLAT_PORT_RESULTS)/6_final.v
FLAT_PORT_SPEF    ?= $(FLAT_PORT_RESULTS)/6_final.spef
FLAT_PORT_LEF     ?= $(FLAT_PORT_RESULTS)/auth_port.lef
FLAT_PORT_VIEW_slow ?= $(FLAT_PORT_RESULTS)/auth_port_slow.lib
FLAT_PORT_VIEW_fast ?= $(FLAT_PORT_RESULTS)/auth_port_fast.lib
FLAT_INSTANCES    ?= u_port0 u_port1 u_port2 u_port3
FLAT_SPEF_PATHS   ?= $(FLAT_INSTANCES)

# Sign-off reports of each level, compared where they are found
FLAT_TOP_REPORT  ?= $(abspath $(BUILD))/signoff/grebe_auth/report.json
FLAT_PORT_REPORT ?= $(abspath $(BUILD))/signoff/auth_port/report.json
FLAT_PORT_LAYOUT ?= $(FLAT_PORT_RESULTS)/6_final.def

# Drivers without parasitics on a loaded net
FLAT_UNANNOTATED_MAX ?= 0

# Core skew limit of the requirements, and the specification's shares of
# it: memories ahead, registers inside a partition, partition pins, top
FLAT_SKEW_MAX    ?= 100
FLAT_SKEW_BUDGET ?= 30 25 20 20

# Cells of each corner, every Vt that either level uses
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_LIB_DIR  := $(FLAT_PLATFORM)/lib/NLDM
FLAT_VTS      := L R SL
FLAT_LEFS = $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLAT_VTS),$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLAT_PLATFORM)/lef/fakeram_256x128.lef $(FLAT_PLATFORM)/lef/fakeram_256x64.lef
flat_libs = $(foreach vt,$(FLAT_VTS), \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(FLAT_LIB_DIR)/fakeram_256x128.lib $(FLAT_LIB_DIR)/fakeram_256x64.lib
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

# Write the top's netlist and extract its parasitics
# The hash of the DEF written beside the database is kept, so that a
# sign-off report, which reads the DEF, can be matched to these views.
FLAT_TOP_VIEWS = $(FLAT_DIR)/grebe_auth.v $(FLAT_DIR)/grebe_auth.spef $(FLAT_DIR)/grebe_auth.def.sha256
$(FLAT_TOP_VIEWS) &: $(FLAT_TOP_ODB) $(FLAT_SCRIPTS)/flat_views.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "flat: netlist and parasitics of the top from $(FLAT_TOP_ODB)"
	@rm -f $(FLAT_TOP_VIEWS)
	@sha256sum < $(FLAT_TOP_LAYOUT) | cut -c1-64 > $(FLAT_DIR)/grebe_auth.def.new
	@TOP_ODB=$(FLAT_TOP_ODB) TOP_NETLIST=$(FLAT_DIR)/grebe_auth.v TOP_SPEF=$(FLAT_DIR)/grebe_auth.spef \
	  RCX_RULES=$(FLAT_PLATFORM)/rcx_patterns.rules \
	  $(FLAT_RUN) $(FLAT_SCRIPTS)/flat_views.tcl > $(FLAT_DIR)/views.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/views.log; echo "flat: views of the top failed"; rm -f $(FLAT_TOP_VIEWS); exit 1; }
	@mv $(FLAT_DIR)/grebe_auth.def.new $(FLAT_DIR)/grebe_auth.def.sha256
	@grep "^Flat views" $(FLAT_DIR)/views.log

.PHONY: flat-views
flat-views: $(FLAT_TOP_VIEWS)

# Run one session ($(1) script, $(2) level, $(3) mode, $(4) corner, $(5) output,
# $(6) settings that replace the inputs)
# A session fails on its own checks, on any error, and on any warning about
# the netlists, parasitics or constraints read, such as a net or pin that
# one file names and the other lacks. The one warning let through is the
# flat design's on the top's bound to the partitions' scan_en pins, which
# end no path there, because the whole path to the partitions' flops is
# timed instead.
define flat_session
	echo "flat: $(notdir $(1)) $(2) $(3) $(4)"; \
	start=$$(date +%s); \
	FLAT_LEVEL=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(5) \
	  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(4))" \
	  FLAT_SDC=$(CURDIR)/constraints/$(if $(filter port,$(2)),auth_port,grebe_auth).$(3).sdc \
	  TOP_NAME=grebe_auth TOP_NETLIST=$(FLAT_DIR)/grebe_auth.v TOP_SPEF=$(FLAT_DIR)/grebe_auth.spef \
	  PORT_NAME=auth_port PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(FLAT_PORT_SPEF) \
	  PORT_LEF=$(FLAT_PORT_LEF) PORT_LIB=$(FLAT_PORT_VIEW_$(4)) PORT_INSTANCES="$(FLAT_INSTANCES)" PORT_SPEF_PATHS="$(FLAT_SPEF_PATHS)" PORT_CLOCK=core_clk \
	  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) FLAT_SKEW_BUDGET="$(FLAT_SKEW_BUDGET)" \
	  FLAT_COMPARE_TOP=$(dir $(5))top_$(3)_$(4).dict FLAT_COMPARE_PORT=$(dir $(5))port_$(3)_$(4).dict \
	  FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_PORT_REPORT=$(FLAT_PORT_REPORT) \
	  FLAT_TOP_LAYOUT=$(FLAT_TOP_LAYOUT) FLAT_TOP_LAYOUT_HASH=$(FLAT_DIR)/grebe_auth.def.sha256 \
	  FLAT_PORT_LAYOUT=$(FLAT_PORT_LAYOUT) \
	  $(6) $(FLAT_RUN) $(1) > $(5).log 2>&1; \
	code=$$?; \
	if grep -E '^\[ERROR|^\[WARNING [A-Z]+-[0-9]+\] .*\.(spef|v|sdc)[:, ]' $(5).log \
	  | $(if $(filter flat,$(2)),grep -v "STA-3440.*no path can end at 'u_port[0-3]/scan_en'",cat) | head -5 | grep .; then \
	  echo "FAIL warnings on the netlists, parasitics or constraints in $(5).log"; code=1; fi; \
	grep -E '^(Flat|Compare|FAIL)' $(5).log | grep -v '^Flat load'; \
	echo "flat: $(2) $(3) $(4) took $$(( $$(date +%s) - start )) s, exit $$code"; \
	if [ $$code -ne 0 ]; then status=1; \
	  grep -q . $(5).line 2>/dev/null || echo "$(2) $(3) $(4): FAIL, no figures ($(5).log)" > $(5).line; fi;
endef

# Name the scripts' commit and a hash of each layout input of a run
flat_inputs = { echo "scripts at $$(git -C $(CURDIR) rev-parse --short HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- flow/check constraints \
  || echo ', with uncommitted edits under flow/check or constraints')"; \
  echo "input $$(cut -c1-16 $(FLAT_DIR)/grebe_auth.def.sha256) $(FLAT_TOP_LAYOUT), beside the database of the top's views"; \
  for file in $(FLAT_PORT_LAYOUT) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $(FLAT_PORT_VIEW_slow) $(FLAT_PORT_VIEW_fast); do \
  echo "input $$(sha256sum < $$file | cut -c1-16) $$file"; done; } > $(1);

# Time each mode and corner in its own session: the top alone on the
# partition's views, the partition alone, then the flat design
.PHONY: flat-timing
flat-timing: flat-views
	@mkdir -p $(FLAT_DIR)/timing
	@rm -f $(FLAT_DIR)/timing/*.line $(FLAT_DIR)/timing/*.dict $(FLAT_DIR)/timing/*.compare
	@status=0; \
	$(call flat_inputs,$(FLAT_DIR)/timing/inputs.txt) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach level,top port flat, \
	  $(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,$(level),$(mode),$(corner),$(FLAT_DIR)/timing/$(level)_$(mode)_$(corner))))) \
	$(flat_summary); \
	exit $$status

# Measure the core skew at each corner on the flat design
.PHONY: flat-skew
flat-skew: flat-views
	@mkdir -p $(FLAT_DIR)/skew
	@rm -f $(FLAT_DIR)/skew/*.line
	@status=0; \
	$(call flat_inputs,$(FLAT_DIR)/skew/inputs.txt) \
	$(foreach corner,slow fast,$(call flat_session,$(FLAT_SCRIPTS)/flat_skew.tcl,flat,func,$(corner),$(FLAT_DIR)/skew/$(corner))) \
	$(flat_summary); \
	exit $$status

# Gather the lines of the last runs
flat_summary = { echo "Flat timing"; cat $(FLAT_DIR)/timing/inputs.txt $(FLAT_DIR)/timing/flat_*.line \
  $(FLAT_DIR)/timing/top_*.line $(FLAT_DIR)/timing/port_*.line; echo; \
  echo "Flat against each level alone and its sign-off report"; cat $(FLAT_DIR)/timing/*.compare; echo; \
  echo "Flat skew"; cat $(FLAT_DIR)/skew/inputs.txt $(FLAT_DIR)/skew/*.line; } > $(FLAT_DIR)/summary.txt 2> /dev/null; \
  echo "flat: summary in $(FLAT_DIR)/summary.txt"; cat $(FLAT_DIR)/summary.txt

.PHONY: flat-summary
flat-summary:
	@$(flat_summary)

# Show that each script fails on a bad input
# The fast corner meets timing in functional mode, so the timing cases run
# there. Each case must fail with its own message. The partition's inputs
# are its SPEF read twice into u_port2 and never into u_port3, a SPEF that
# is missing, a netlist whose module has another name, a netlist with one
# leaf clock buffer taken out, and one with ten buffers put in front of
# that leaf. The top's is a database that is missing.
FLAT_BAD_CLOCK_BUFFER ?= clkbuf_leaf_9_core_clk
FLAT_BAD_DELAY_CELLS  ?= 10

# Check that a bad case failed with its message ($(1) pattern, $(2) log, $(3) case)
define flat_expect
	{ [ $$code -ne 0 ] && grep -q "$(1)" $(2); } || { echo "flat: $(3) passed unseen"; wrong=1; };
endef

.PHONY: flat-bad
flat-bad: flat-views
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	@grep -q " $(FLAT_BAD_CLOCK_BUFFER) (" $(FLAT_PORT_NETLIST) || { echo "flat: no $(FLAT_BAD_CLOCK_BUFFER) in $(FLAT_PORT_NETLIST)"; exit 1; }
	@awk -v name="$(FLAT_BAD_CLOCK_BUFFER)" '$$2 == name { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
	  $(FLAT_PORT_NETLIST) > $(FLAT_DIR)/bad/auth_port_unclocked.v
	@awk -v name="$(FLAT_BAD_CLOCK_BUFFER)" -v count=$(FLAT_BAD_DELAY_CELLS) ' \
	  $$2 == name { inside = 1 } \
	  inside && match($$0, /\.A\([^)]*\)/) { source = substr($$0, RSTART + 3, RLENGTH - 4); sub(/\.A\([^)]*\)/, ".A(flat_bad_delay_" count ")") } \
	  inside && /\);/ { inside = 0 } \
	  /^endmodule/ { previous = source; for (i = 1; i <= count; i++) { \
	    printf " wire flat_bad_delay_%d;\n BUFx2_ASAP7_75t_R flat_bad_delay_buffer_%d (.A(%s),\n    .Y(flat_bad_delay_%d));\n", i, i, previous, i; \
	    previous = "flat_bad_delay_" i } } \
	  { print }' $(FLAT_PORT_NETLIST) > $(FLAT_DIR)/bad/auth_port_delayed.v
	@sed 's/^module auth_port\b/module auth_port_renamed/' $(FLAT_PORT_NETLIST) > $(FLAT_DIR)/bad/auth_port_renamed.v
	@status=0; wrong=0; \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,port,func,fast,$(FLAT_DIR)/bad/port_func_fast) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,top,func,fast,$(FLAT_DIR)/bad/top_func_fast) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,fast,$(FLAT_DIR)/bad/spef_path,PORT_SPEF_PATHS="u_port0 u_port1 u_port2 u_port2") \
	$(call flat_expect,^FAIL parasitics,$(FLAT_DIR)/bad/spef_path.log,timing of a SPEF read into the wrong copy) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,fast,$(FLAT_DIR)/bad/spef_missing,PORT_SPEF=$(FLAT_DIR)/bad/missing.spef) \
	$(call flat_expect,^FAIL input,$(FLAT_DIR)/bad/spef_missing.log,timing without the partition SPEF) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,fast,$(FLAT_DIR)/bad/renamed,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_renamed.v) \
	$(call flat_expect,^\[ERROR,$(FLAT_DIR)/bad/renamed.log,timing with the partition module unlinked) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,fast,$(FLAT_DIR)/bad/unclocked,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_unclocked.v) \
	$(call flat_expect,^FAIL constraints,$(FLAT_DIR)/bad/unclocked.log,timing with registers left unclocked) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_skew.tcl,flat,func,slow,$(FLAT_DIR)/bad/clock_buffer,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_unclocked.v) \
	$(call flat_expect,^FAIL clock,$(FLAT_DIR)/bad/clock_buffer.log,skew without $(FLAT_BAD_CLOCK_BUFFER)) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_skew.tcl,flat,func,slow,$(FLAT_DIR)/bad/clock_delay,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_delayed.v) \
	$(call flat_expect,^FAIL skew,$(FLAT_DIR)/bad/clock_delay.log,skew with buffers in front of $(FLAT_BAD_CLOCK_BUFFER)) \
	echo "flat: views of a missing top database"; \
	TOP_ODB=$(FLAT_DIR)/bad/missing.odb TOP_NETLIST=$(FLAT_DIR)/bad/grebe_auth.v TOP_SPEF=$(FLAT_DIR)/bad/grebe_auth.spef \
	  RCX_RULES=$(FLAT_PLATFORM)/rcx_patterns.rules \
	  $(FLAT_RUN) $(FLAT_SCRIPTS)/flat_views.tcl > $(FLAT_DIR)/bad/views.log 2>&1 \
	  && { echo "flat: views passed without a database"; wrong=1; }; \
	tail -2 $(FLAT_DIR)/bad/views.log; \
	if [ $$wrong -ne 0 ]; then echo "flat: a bad input passed"; exit 1; fi; \
	echo "flat: every bad input failed as it must"
