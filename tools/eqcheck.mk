# EQUIVALENCE
# make equivalence-LEVEL proves the synthesized netlist against the RTL. Give NETLIST_LEVEL=path to
# prove another netlist of that level, such as the routed one, and EQUIVALENCE_OUT=folder to keep
# its results apart.
BUILD ?= build
THREADS ?= 4
EQCHECK_WALL ?= 3600
EQUIVALENCE_OUT ?= $(BUILD)/eq

# The synthesis hints of each level; a level that is not synthesized names another folder.
HINTS_esc_codec ?= $(BUILD)/esc_codec/stages
HINTS_chiffchaff_esc ?= $(BUILD)/chiffchaff_esc/stages
NETLIST_esc_codec ?= $(BUILD)/esc_codec/synth.v
NETLIST_chiffchaff_esc ?= $(BUILD)/chiffchaff_esc/synth.v
EQCHECK_SOURCES_esc_codec = $(sort $(wildcard rtl/esc_*.sv))
EQCHECK_SOURCES_chiffchaff_esc = rtl/chiffchaff_esc.sv $(sort $(wildcard rtl/spine_*.sv)) $(EQCHECK_SOURCES_esc_codec)
EQCHECK_BOXES_chiffchaff_esc = --blackbox esc_codec $(addprefix --lib ,$(SYNTH_EXTRA_chiffchaff_esc)) --tie-box-input scan_in

define eqcheck_rules
equivalence-$(1): $$(NETLIST_$(1))
	python3 tools/eqcheck/check.py $(1) $$(EQCHECK_SOURCES_$(1)) $$(EQCHECK_BOXES_$(1)) \
		--netlist $$(NETLIST_$(1)) --hints $$(HINTS_$(1)) \
		--out $(EQUIVALENCE_OUT)/$(1) --threads $(THREADS) --wall $(EQCHECK_WALL)

.PHONY: equivalence-$(1)
endef
$(foreach level,esc_codec chiffchaff_esc,$(eval $(call eqcheck_rules,$(level))))
