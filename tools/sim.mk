# FOUR-STATE CHECKS
# make xcheck-LEVEL runs the RTL from an unknown state through the minimum reset and checks that
# every control output is known. make xcheck-netlist-LEVEL runs the same bench on the netlist,
# or on the files given in XCHECK_NETLIST_LEVEL.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
	asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020
CLOCK_GATE_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

XCHECK_OUT ?= $(BUILD)/xcheck
XCHECK_RTL_esc_codec ?= $(sort $(wildcard rtl/esc_*.sv))
XCHECK_RTL_chiffchaff_esc ?= rtl/chiffchaff_esc.sv $(sort $(wildcard rtl/spine_*.sv)) $(sort $(wildcard rtl/esc_*.sv))
XCHECK_NETLIST_esc_codec ?= $(BUILD)/esc_codec/synth.v
XCHECK_NETLIST_chiffchaff_esc ?= $(BUILD)/chiffchaff_esc/synth.v $(BUILD)/esc_codec/synth.v

# LVT AND SLVT CELL MODELS
# The kit has models for RVT cells only. The netlist's LVT and SLVT cells behave alike, so
# their models are renamed copies, kept in the build folder.
CELL_MODELS := $(foreach file,$(CELL_MODEL_FILES),$(foreach vt,L SL,$(BUILD)/xcheck/cells/$(file)_$(vt).v))

$(BUILD)/xcheck/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BUILD)/xcheck/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(call xcheck_run,LEVEL,RUN NAME,FILES,EXTRA OPTIONS)
# The bench ends with a PASS line only when every sample was known, so a run that stops early fails.
define xcheck_run
	@mkdir -p $(XCHECK_OUT)/$(1)
	printf '%s\n' tests/xcheck/$(1)_xcheck_tb.sv $(3) > $(XCHECK_OUT)/$(1)/$(2).f
	status=0; poppy sim -f $(XCHECK_OUT)/$(1)/$(2).f $(4) --top $(1)_xcheck_tb --seed 1 \
		> $(XCHECK_OUT)/$(1)/$(2).log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(XCHECK_OUT)/$(1)/$(2).log
	@grep -E "^(ERROR|PASS|FAIL)" $(XCHECK_OUT)/$(1)/$(2).log | awk '!seen[$$0]++' | head -n 60
	@grep -q "^PASS $(1):" $(XCHECK_OUT)/$(1)/$(2).log
	@! grep -q "^ERROR" $(XCHECK_OUT)/$(1)/$(2).log
	@grep -q "^simulator exit 0$$" $(XCHECK_OUT)/$(1)/$(2).log
endef

define xcheck_rules
xcheck-$(1):
	$$(call xcheck_run,$(1),rtl,$$(XCHECK_RTL_$(1)) $(SRAM_MODELS) $(CLOCK_GATE_MODEL))

xcheck-netlist-$(1): $$(XCHECK_NETLIST_$(1)) $(CELL_MODELS)
	$$(call xcheck_run,$(1),netlist,$$(XCHECK_NETLIST_$(1)) $(SRAM_MODELS) \
		$(addprefix $(CELL_MODEL_DIR)/,$(addsuffix .v,$(CELL_MODEL_FILES))) $(CELL_MODELS),-nospecify)

.PHONY: xcheck-$(1) xcheck-netlist-$(1)
endef
$(foreach level,esc_codec chiffchaff_esc,$(eval $(call xcheck_rules,$(level))))

# LANE UNIT TESTS
# Each lane's unit test runs on vectors from the reference model, for three bench seeds.
UNIT_OUT ?= $(BUILD)/unit

define unit_rules
unit-$(1):
	@mkdir -p $(UNIT_OUT)/$(1)
	python3 tests/unit/$(1)_vectors.py --out $(UNIT_OUT)/$(1) > $(UNIT_OUT)/$(1)/vectors.log
	for seed in 1 2 3; do \
		poppy sim rtl/esc_$(1).sv tests/unit/$(1)_tb.sv --top $(1)_tb --seed $$$$seed --threads 4 \
			+seed=$$$$seed +vectors=$(UNIT_OUT)/$(1) > $(UNIT_OUT)/$(1)/seed$$$$seed.log 2>&1 || exit 1; \
		grep -E "passed, 0 failed" $(UNIT_OUT)/$(1)/seed$$$$seed.log || exit 1; \
	done

.PHONY: unit-$(1)
unit: unit-$(1)
endef
$(foreach lane,enc_lane dec_lane,$(eval $(call unit_rules,$(lane))))
.PHONY: unit
