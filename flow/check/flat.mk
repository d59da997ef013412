# Flat timing and skew through the hierarchy

FLAT_DIR     ?= $(abspath $(BUILD))/flat$(CHECK_SUFFIX)
FLAT_SCRIPTS := $(CURDIR)/flow/check
FLAT_CPUS    ?= 2-3
FLAT_THREADS ?= 2
FLAT_RUN      = taskset -c $(FLAT_CPUS) $(PNR_EXE) -no_init -threads $(FLAT_THREADS) -exit

# Routed layouts of both levels, as DEF, which sign-off reads
FLAT_TOP_LAYOUT   ?= $(abspath $(BUILD))/$(TOP_LEVEL)/results/6_final.def
FLAT_PORT_RESULTS ?= $(abspath $(BUILD))/$(PORT_LEVEL)/results
FLAT_PORT_LAYOUT  ?= $(FLAT_PORT_RESULTS)/6_final.def
FLAT_PORT_LEF     ?= $(FLAT_PORT_RESULTS)/auth_port.lef
FLAT_PORT_VIEW_SS ?= $(FLAT_PORT_RESULTS)/auth_port_slow.lib
FLAT_PORT_VIEW_TT ?= $(FLAT_PORT_RESULTS)/auth_port_typical.lib
FLAT_PORT_VIEW_FF ?= $(FLAT_PORT_RESULTS)/auth_port_fast.lib
FLAT_INSTANCES    ?= u_port0 u_port1 u_port2 u_port3
FLAT_SPEF_PATHS   ?= $(FLAT_INSTANCES)

# Sign-off's output of each level at the grade: its report and the
# parasitics of each corner
FLAT_SIGNOFF_DIR  ?= $(abspath $(or $(SIGNOFF_OUT),$(BUILD)/signoff))
FLAT_SIGNOFF_TOP  ?= $(FLAT_SIGNOFF_DIR)/$(TOP_LEVEL)$(GRADE_SUFFIX)
FLAT_SIGNOFF_PORT ?= $(FLAT_SIGNOFF_DIR)/$(PORT_LEVEL)$(GRADE_SUFFIX)
FLAT_TOP_REPORT   ?= $(FLAT_SIGNOFF_TOP)/report.json
FLAT_PORT_REPORT  ?= $(FLAT_SIGNOFF_PORT)/report.json
FLAT_CORNERS      ?= SS TT FF
FLAT_MODES        ?= func shift
flat_top_spef  = $(FLAT_SIGNOFF_TOP)/parasitics/$(1).spef
flat_port_spef = $(FLAT_SIGNOFF_PORT)/parasitics/$(1).spef

# The top's constraints read the partition's memory clock latency from the
# views beside the strip's partition unless told otherwise, so the
# derivative names its own.
FLAT_PORT_CLOCK ?= $(if $(PRODUCT_SUFFIX),PORT_CLOCK_SLOW=$(FLAT_PORT_RESULTS)/auth_port_slow.clock)

# Drivers without parasitics on a loaded net
FLAT_UNANNOTATED_MAX ?= 0

# Core skew limit of the requirements, and the specification's shares of
# it: memories ahead, registers inside a partition, partition pins, top
FLAT_SKEW_MAX    ?= 100
FLAT_SKEW_BUDGET ?= 30 25 20 20

# Cells of each corner, every Vt that either level uses
# The memories have a typical view only, which the constraints derate.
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

# Write each level's netlist from its DEF
# Sign-off extracts from the same DEF, so the netlist and its parasitics
# name every net alike. The DEF's hash is kept beside the netlist and must
# match the one in the sign-off report.
FLAT_TOP_NETLIST  = $(FLAT_DIR)/grebe_auth.v
FLAT_PORT_NETLIST = $(FLAT_DIR)/auth_port.v
FLAT_LAYOUT_HASHES = grebe_auth $(FLAT_DIR)/grebe_auth.def.sha256 auth_port $(FLAT_DIR)/auth_port.def.sha256

# Write one netlist ($(1) design, $(2) DEF, $(3) LEFs)
define flat_view
	@echo "flat: netlist of $(1) from $(2)"
	@rm -f $(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).def.sha256
	@sha256sum < $(2) | cut -c1-64 > $(FLAT_DIR)/$(1).def.new
	@VIEW_DESIGN=$(1) VIEW_LAYOUT=$(2) VIEW_LEFS="$(3)" VIEW_NETLIST=$(FLAT_DIR)/$(1).v \
	  $(FLAT_RUN) $(FLAT_SCRIPTS)/flat_views.tcl > $(FLAT_DIR)/views_$(1).log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/views_$(1).log; echo "flat: netlist of $(1) failed"; rm -f $(FLAT_DIR)/$(1).v; exit 1; }
	@mv $(FLAT_DIR)/$(1).def.new $(FLAT_DIR)/$(1).def.sha256
	@grep "^Flat views" $(FLAT_DIR)/views_$(1).log
endef

$(FLAT_TOP_NETLIST): $(FLAT_TOP_LAYOUT) $(FLAT_PORT_LEF) $(FLAT_SCRIPTS)/flat_views.tcl
	@mkdir -p $(FLAT_DIR)
	$(call flat_view,grebe_auth,$(FLAT_TOP_LAYOUT),$(FLAT_LEFS) $(FLAT_PORT_LEF))

$(FLAT_PORT_NETLIST): $(FLAT_PORT_LAYOUT) $(FLAT_SCRIPTS)/flat_views.tcl
	@mkdir -p $(FLAT_DIR)
	$(call flat_view,auth_port,$(FLAT_PORT_LAYOUT),$(FLAT_LEFS))

.PHONY: flat-views
flat-views: $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST)

# Run one session ($(1) script, $(2) level, $(3) mode, $(4) corner, $(5) output,
# $(6) settings that replace the inputs)
# A session fails on its own checks, on any error, and on any warning about
# the netlists, parasitics or constraints read, such as a net or pin that
# one file names and the other lacks. The one warning let through is the
# flat design's on the top's bound to the partitions' scan_en pins, which
# end no path there, because the whole path to the partitions' flops is
# timed instead. The tools give both patterns (FLAT_FAILING_WARNING and
# FLAT_EXPECTED_WARNING).
define flat_session
	echo "flat: $(notdir $(1)) $(2) $(3) $(4)"; \
	start=$$(date +%s); \
	FLAT_LEVEL=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(5) \
	  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(call flat_libs,$(4))" \
	  FLAT_SDC=$(CURDIR)/$(call grade_sdc,$(if $(filter port,$(2)),auth_port,grebe_auth),$(3),$(GRADE)) $(FLAT_PORT_CLOCK) \
	  TOP_NAME=grebe_auth TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(4)) \
	  PORT_NAME=auth_port PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(call flat_port_spef,$(4)) \
	  PORT_LEF=$(FLAT_PORT_LEF) PORT_LIB=$(FLAT_PORT_VIEW_$(4)) PORT_INSTANCES="$(FLAT_INSTANCES)" PORT_SPEF_PATHS="$(FLAT_SPEF_PATHS)" PORT_CLOCK=core_clk \
	  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) FLAT_SKEW_BUDGET="$(FLAT_SKEW_BUDGET)" \
	  FLAT_COMPARE_TOP=$(dir $(5))top_$(3)_$(4).dict FLAT_COMPARE_PORT=$(dir $(5))port_$(3)_$(4).dict \
	  FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_PORT_REPORT=$(FLAT_PORT_REPORT) \
	  FLAT_TOP_LAYOUT=$(FLAT_TOP_LAYOUT) FLAT_PORT_LAYOUT=$(FLAT_PORT_LAYOUT) FLAT_LAYOUT_HASHES="$(FLAT_LAYOUT_HASHES)" \
	  $(6) $(FLAT_RUN) $(1) > $(5).log 2>&1; \
	code=$$?; \
	if grep -E '^\[ERROR|^\[WARNING [A-Z]+-[0-9]+\] .*\.(spef|v|sdc)[:, ]|$(FLAT_FAILING_WARNING)' $(5).log \
	  | $(if $(filter flat,$(2)),grep -v "$(FLAT_EXPECTED_WARNING)",cat) | head -5 | grep .; then \
	  echo "FAIL warnings on the netlists, parasitics or constraints in $(5).log"; code=1; fi; \
	grep -E '^(Flat|Compare|FAIL)' $(5).log | grep -v '^Flat load'; \
	echo "flat: $(2) $(3) $(4) took $$(( $$(date +%s) - start )) s, exit $$code"; \
	if [ $$code -ne 0 ]; then status=1; \
	  grep -q . $(5).line 2>/dev/null || echo "$(2) $(3) $(4): FAIL, no figures ($(5).log)" > $(5).line; fi;
endef

# Name the scripts' commit and a hash of each input of a run
flat_inputs = { echo "scripts at $$(git -C $(CURDIR) rev-parse --short HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- flow/check constraints \
  || echo ', with uncommitted edits under flow/check or constraints')"; \
  echo "input $$(cut -c1-16 $(FLAT_DIR)/grebe_auth.def.sha256) $(FLAT_TOP_LAYOUT), written out as $(FLAT_TOP_NETLIST)"; \
  echo "input $$(cut -c1-16 $(FLAT_DIR)/auth_port.def.sha256) $(FLAT_PORT_LAYOUT), written out as $(FLAT_PORT_NETLIST)"; \
  for file in $(foreach corner,$(2),$(call flat_top_spef,$(corner)) $(call flat_port_spef,$(corner)) $(FLAT_PORT_VIEW_$(corner))); do \
  if [ -r $$file ]; then echo "input $$(sha256sum < $$file | cut -c1-16) $$file"; else echo "input missing $$file"; fi; done; } > $(1);

# The flat session counts the port budgets from the top session's
# reference register of each clock ($(1) level, $(2) mode, $(3) corner)
flat_reference = $(if $(filter flat,$(1)),FLAT_REFERENCE=$(FLAT_DIR)/timing/top_$(2)_$(3).reference)

# Time each mode and corner in its own session: the top alone on the
# partition's views, the partition alone, then the flat design
.PHONY: flat-timing
flat-timing: flat-views
	@mkdir -p $(FLAT_DIR)/timing
	@rm -f $(FLAT_DIR)/timing/*.line $(FLAT_DIR)/timing/*.dict $(FLAT_DIR)/timing/*.compare $(FLAT_DIR)/timing/*.reference
	@status=0; \
	$(call flat_inputs,$(FLAT_DIR)/timing/inputs.txt,$(FLAT_CORNERS)) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach level,top port flat, \
	  $(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,$(level),$(mode),$(corner),$(FLAT_DIR)/timing/$(level)_$(mode)_$(corner),$(call flat_reference,$(level),$(mode),$(corner)))))) \
	$(flat_summary); \
	exit $$status

# Measure the core skew at each corner on the flat design
.PHONY: flat-skew
flat-skew: flat-views
	@mkdir -p $(FLAT_DIR)/skew
	@rm -f $(FLAT_DIR)/skew/*.line
	@status=0; \
	$(call flat_inputs,$(FLAT_DIR)/skew/inputs.txt,$(FLAT_CORNERS)) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_SCRIPTS)/flat_skew.tcl,flat,func,$(corner),$(FLAT_DIR)/skew/$(corner))) \
	$(flat_summary); \
	exit $$status

# Gather the lines of the last runs, flat sessions by mode and corner
flat_lines = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/timing/$(1)_$(mode)_$(corner).line))
flat_summary = { echo "Flat timing on sign-off's parasitics"; cat $(FLAT_DIR)/timing/inputs.txt $(call flat_lines,flat) \
  $(call flat_lines,top) $(call flat_lines,port); echo; \
  echo "Flat against each level alone and its sign-off report"; cat $(patsubst %.line,%.compare,$(call flat_lines,flat)); echo; \
  echo "Flat skew on sign-off's parasitics"; cat $(FLAT_DIR)/skew/inputs.txt $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/skew/$(corner).line); } \
  > $(FLAT_DIR)/summary.txt 2> /dev/null; \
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
# that leaf. Sign-off's parasitics are taken from a copy of each level's
# output: a report that names another top DEF, a partition SPEF written
# after its report, and the partition's SPEF given as the top's. The top's
# DEF is also swapped for a copy with one wire moved after its netlist was
# written, and the views are asked for a DEF that is missing.
FLAT_BAD_CLOCK_BUFFER ?= clkbuf_leaf_9_core_clk
FLAT_BAD_DELAY_CELLS  ?= 10
FLAT_BAD_SIGNOFF       = $(FLAT_DIR)/bad/signoff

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

# Copy the sign-off reports and link their parasitics
	@mkdir -p $(FLAT_BAD_SIGNOFF)/grebe_auth/parasitics $(FLAT_BAD_SIGNOFF)/auth_port/parasitics
	@for corner in $(FLAT_CORNERS); do \
	  ln -s $(call flat_top_spef,$$corner) $(FLAT_BAD_SIGNOFF)/grebe_auth/parasitics/$$corner.spef; \
	  ln -s $(call flat_port_spef,$$corner) $(FLAT_BAD_SIGNOFF)/auth_port/parasitics/$$corner.spef; done
	@hash=$$(cat $(FLAT_DIR)/grebe_auth.def.sha256); \
	sed "s/$$hash/$$(echo $$hash | rev)/" $(FLAT_TOP_REPORT) > $(FLAT_BAD_SIGNOFF)/grebe_auth/report.json; \
	touch -r $(FLAT_TOP_REPORT) $(FLAT_BAD_SIGNOFF)/grebe_auth/report.json
	@awk '!done && /^ *\+ ROUTED M2 \( [0-9]+ [0-9]+ \)/ { $$5 = $$5 + 36; done = 1 } { print }' $(FLAT_TOP_LAYOUT) > $(FLAT_DIR)/bad/grebe_auth_moved.def
	@cp -p $(FLAT_PORT_REPORT) $(FLAT_BAD_SIGNOFF)/auth_port/report.json; \
	touch -d "@$$(( $$(stat -L -c %Y $(call flat_port_spef,FF)) - 60 ))" $(FLAT_BAD_SIGNOFF)/auth_port/report.json

	@status=0; wrong=0; \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,port,func,FF,$(FLAT_DIR)/bad/port_func_FF) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,top,func,FF,$(FLAT_DIR)/bad/top_func_FF) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/spef_path,PORT_SPEF_PATHS="u_port0 u_port1 u_port2 u_port2") \
	$(call flat_expect,^FAIL parasitics,$(FLAT_DIR)/bad/spef_path.log,timing of a SPEF read into the wrong copy) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/spef_missing,PORT_SPEF=$(FLAT_BAD_SIGNOFF)/auth_port/parasitics/missing.spef) \
	$(call flat_expect,^FAIL input,$(FLAT_DIR)/bad/spef_missing.log,timing without the partition SPEF) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/report_stale,TOP_SPEF=$(FLAT_BAD_SIGNOFF)/grebe_auth/parasitics/FF.spef FLAT_TOP_REPORT=$(FLAT_BAD_SIGNOFF)/grebe_auth/report.json) \
	$(call flat_expect,^FAIL parasitics: stale .*6_final.def is,$(FLAT_DIR)/bad/report_stale.log,timing on a report of another top layout) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/spef_late,PORT_SPEF=$(FLAT_BAD_SIGNOFF)/auth_port/parasitics/FF.spef FLAT_PORT_REPORT=$(FLAT_BAD_SIGNOFF)/auth_port/report.json) \
	$(call flat_expect,^FAIL parasitics: stale .*written after the report,$(FLAT_DIR)/bad/spef_late.log,timing on a partition SPEF newer than its report) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/spef_level,TOP_SPEF=$(call flat_port_spef,FF)) \
	$(call flat_expect,^FAIL parasitics: stale .*not of grebe_auth,$(FLAT_DIR)/bad/spef_level.log,timing on the partition's SPEF as the top's) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/layout_moved,FLAT_TOP_LAYOUT=$(FLAT_DIR)/bad/grebe_auth_moved.def) \
	$(call flat_expect,^FAIL input: .* is not the DEF,$(FLAT_DIR)/bad/layout_moved.log,timing after the top's DEF changed) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/renamed,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_renamed.v) \
	$(call flat_expect,^\[ERROR,$(FLAT_DIR)/bad/renamed.log,timing with the partition module unlinked) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/unclocked,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_unclocked.v) \
	$(call flat_expect,^FAIL constraints,$(FLAT_DIR)/bad/unclocked.log,timing with registers left unclocked) \
	echo 'core_clk {flat_bad_register/CLK} fabric_clk {flat_bad_register/CLK}' > $(FLAT_DIR)/bad/reference.reference; \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/reference,FLAT_REFERENCE=$(FLAT_DIR)/bad/reference.reference) \
	$(call flat_expect,^FAIL constraints: reference register flat_bad_register,$(FLAT_DIR)/bad/reference.log,timing from a reference register that the flat design lacks) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/reference_missing,FLAT_REFERENCE=$(FLAT_DIR)/bad/missing.reference) \
	$(call flat_expect,^FAIL constraints: no reference registers,$(FLAT_DIR)/bad/reference_missing.log,timing without the top session's reference registers) \
	echo 'core_clk {spare_00_SDFHx1_0/CLK} fabric_clk {spare_00_SDFHx1_0/CLK}' > $(FLAT_DIR)/bad/reference_unclocked.reference; \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_timing.tcl,flat,func,FF,$(FLAT_DIR)/bad/reference_unclocked,FLAT_REFERENCE=$(FLAT_DIR)/bad/reference_unclocked.reference) \
	$(call flat_expect,^FAIL constraints: no clock arrival at the reference register spare_00,$(FLAT_DIR)/bad/reference_unclocked.log,port budgets counted from a spare flop that no clock reaches) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_skew.tcl,flat,func,SS,$(FLAT_DIR)/bad/clock_buffer,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_unclocked.v) \
	$(call flat_expect,^FAIL clock,$(FLAT_DIR)/bad/clock_buffer.log,skew without $(FLAT_BAD_CLOCK_BUFFER)) \
	$(call flat_session,$(FLAT_SCRIPTS)/flat_skew.tcl,flat,func,SS,$(FLAT_DIR)/bad/clock_delay,PORT_NETLIST=$(FLAT_DIR)/bad/auth_port_delayed.v) \
	$(call flat_expect,^FAIL skew,$(FLAT_DIR)/bad/clock_delay.log,skew with buffers in front of $(FLAT_BAD_CLOCK_BUFFER)) \
	echo "flat: netlist of a missing top DEF"; \
	VIEW_DESIGN=grebe_auth VIEW_LAYOUT=$(FLAT_DIR)/bad/missing.def VIEW_LEFS="$(FLAT_LEFS) $(FLAT_PORT_LEF)" VIEW_NETLIST=$(FLAT_DIR)/bad/grebe_auth.v \
	  $(FLAT_RUN) $(FLAT_SCRIPTS)/flat_views.tcl > $(FLAT_DIR)/bad/views.log 2>&1 \
	  && { echo "flat: views passed without a DEF"; wrong=1; }; \
	tail -2 $(FLAT_DIR)/bad/views.log; \
	if [ $$wrong -ne 0 ]; then echo "flat: a bad input passed"; exit 1; fi; \
	echo "flat: every bad input failed as it must"
