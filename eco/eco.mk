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
