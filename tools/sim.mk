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

# SCAN SHIFT TESTS
# make scan-LEVEL traces every chain of the netlist against its chain list, then shifts a pattern
# through every chain in the simulator. scan-chiffchaff_esc runs the top with the four partition
# netlists, scan-chiffchaff_esc-stub with partitions that pass scan_in straight to scan_out.
# scan-chiffchaff_esc-placed takes the top's netlist from its placed database.
SCAN_OUT ?= $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_NETLIST_esc_codec ?= $(BUILD)/esc_codec/final/esc_codec.v
SCAN_CHAINS_esc_codec ?= $(BUILD)/esc_codec/scan_chains.txt
SCAN_NETLIST_chiffchaff_esc ?= $(BUILD)/chiffchaff_esc/final/chiffchaff_esc.v
SCAN_CHAINS_chiffchaff_esc ?= $(BUILD)/chiffchaff_esc/scan_chains.txt
SCAN_PLACED_DATABASE ?= $(BUILD)/chiffchaff_esc/7_detail_place.odb
SCAN_PLACED_NETLIST := $(SCAN_OUT)/placed/chiffchaff_esc.v

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
KIT_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,$(addsuffix .v,$(CELL_MODEL_FILES)))
SCAN_MODEL_WORDS := $(addprefix --model ,$(KIT_CELL_MODELS) $(SRAM_MODELS)) $(addprefix --liberty ,$(SCAN_LIBERTY))

# $(call scan_run,CASE,TOP,NETLISTS,CHAINS,PARTITION WORDS,EXTRA SOURCES)
# Both steps always run, so a broken trace still shows what the shift does. Each step must end
# with its own pass line.
define scan_run
	@mkdir -p $(SCAN_OUT)/$(1)
	status=0; python3 scripts/scan_bench.py --top $(2) $(addprefix --netlist ,$(3)) --chains $(4) $(5) \
		$(SCAN_MODEL_WORDS) --out $(SCAN_OUT)/$(1) > $(SCAN_OUT)/$(1)/trace.log 2>&1 || status=$$?; \
		echo "trace exit $$status" >> $(SCAN_OUT)/$(1)/trace.log
	{ echo tests/scan/scan_shift_tb.sv; cat $(SCAN_OUT)/$(1)/netlists.f; \
		printf '%s\n' $(6) $(SRAM_MODELS) $(KIT_CELL_MODELS) $(CELL_MODELS); } > $(SCAN_OUT)/$(1)/files.f
	status=0; poppy sim -f $(SCAN_OUT)/$(1)/files.f -I $(SCAN_OUT)/$(1) -nospecify --top scan_shift_tb \
		--seed $(SCAN_SEED) --threads 4 +seed=$(SCAN_SEED) > $(SCAN_OUT)/$(1)/sim.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(SCAN_OUT)/$(1)/sim.log
	@grep -hE "^(ERROR|PASS|FAIL|chain)" $(SCAN_OUT)/$(1)/trace.log $(SCAN_OUT)/$(1)/sim.log | head -n 60
	@grep -q "^trace exit 0$$" $(SCAN_OUT)/$(1)/trace.log
	@grep -q "^PASS scan $(2):" $(SCAN_OUT)/$(1)/sim.log
	@! grep -q "^ERROR" $(SCAN_OUT)/$(1)/sim.log
	@grep -q "^simulator exit 0$$" $(SCAN_OUT)/$(1)/sim.log
endef

# Inputs from the layout flow are checked here, not named as prerequisites, so that a test
# never starts a layout run.
require_files = @for file in $(1); do test -f $$file || { echo "ERROR missing input $$file"; exit 1; }; done

scan-esc_codec: $(CELL_MODELS)
	$(call require_files,$(SCAN_NETLIST_esc_codec) $(SCAN_CHAINS_esc_codec))
	$(call scan_run,esc_codec,esc_codec,$(SCAN_NETLIST_esc_codec),$(SCAN_CHAINS_esc_codec))

scan-chiffchaff_esc: $(CELL_MODELS)
	$(call require_files,$(SCAN_NETLIST_chiffchaff_esc) $(SCAN_CHAINS_chiffchaff_esc) $(SCAN_NETLIST_esc_codec) \
		$(SCAN_CHAINS_esc_codec))
	$(call scan_run,chiffchaff_esc,chiffchaff_esc,$(SCAN_NETLIST_chiffchaff_esc) $(SCAN_NETLIST_esc_codec),\
		$(SCAN_CHAINS_chiffchaff_esc),--block esc_codec=$(SCAN_CHAINS_esc_codec))

scan-chiffchaff_esc-stub: $(CELL_MODELS)
	$(call require_files,$(SCAN_NETLIST_chiffchaff_esc) $(SCAN_CHAINS_chiffchaff_esc))
	$(call scan_run,chiffchaff_esc_stub,chiffchaff_esc,$(SCAN_NETLIST_chiffchaff_esc),$(SCAN_CHAINS_chiffchaff_esc),\
		--tie-through esc_codec=tests/scan/esc_codec_tie_through.sv,tests/scan/esc_codec_tie_through.sv)

# The placed netlist is written afresh at every run, because it takes under a second.
scan-placed-netlist:
	$(call require_files,$(SCAN_PLACED_DATABASE))
	@mkdir -p $(dir $(SCAN_PLACED_NETLIST))
	DATABASE=$(SCAN_PLACED_DATABASE) NETLIST=$(SCAN_PLACED_NETLIST) $(call layout,scripts/write_netlist.tcl) \
		> $(dir $(SCAN_PLACED_NETLIST))write_netlist.log 2>&1

scan-chiffchaff_esc-placed: scan-placed-netlist
	$(MAKE) --no-print-directory scan-chiffchaff_esc SCAN_NETLIST_chiffchaff_esc=$(SCAN_PLACED_NETLIST) \
		SCAN_OUT=$(SCAN_OUT)/placed

scan-chiffchaff_esc-stub-placed: scan-placed-netlist
	$(MAKE) --no-print-directory scan-chiffchaff_esc-stub SCAN_NETLIST_chiffchaff_esc=$(SCAN_PLACED_NETLIST) \
		SCAN_OUT=$(SCAN_OUT)/placed

.PHONY: scan-esc_codec scan-chiffchaff_esc scan-chiffchaff_esc-stub scan-chiffchaff_esc-placed \
	scan-chiffchaff_esc-stub-placed scan-placed-netlist

# FOUR-STATE CHECKS OF THE LAYOUT NETLISTS
# make xcheck-gate-LEVEL runs the layout netlist from an unknown state through the minimum reset,
# checks the control outputs' reset levels at its end and that they stay known after it.
# Physical cells (fill, tap, decap) have no function and are left out of the copy that runs.
XGATE_OUT ?= $(BUILD)/xgate
XGATE_NETLIST_esc_codec ?= $(SCAN_NETLIST_esc_codec)
XGATE_NETLIST_chiffchaff_esc ?= $(SCAN_NETLIST_chiffchaff_esc) $(SCAN_NETLIST_esc_codec)
PHYSICAL_CELL_LINE := ^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$$

# $(call xgate_run,LEVEL,RUN NAME,NETLISTS)
define xgate_run
	$(call require_files,$(3))
	@mkdir -p $(XGATE_OUT)/$(2)
	for file in $(3); do grep -vE '$(PHYSICAL_CELL_LINE)' $$file > $(XGATE_OUT)/$(2)/$$(basename $$file); done
	{ echo tests/xcheck/$(1)_gate_xcheck_tb.sv; for file in $(3); do echo $(XGATE_OUT)/$(2)/$$(basename $$file); done; \
		printf '%s\n' $(SRAM_MODELS) $(KIT_CELL_MODELS) $(CELL_MODELS); } > $(XGATE_OUT)/$(2)/files.f
	status=0; poppy sim -f $(XGATE_OUT)/$(2)/files.f -nospecify --top $(1)_gate_xcheck_tb --seed 1 --threads 4 \
		> $(XGATE_OUT)/$(2)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(XGATE_OUT)/$(2)/sim.log
	@grep -E "^(ERROR|PASS|FAIL)" $(XGATE_OUT)/$(2)/sim.log | awk '!seen[$$0]++' | head -n 60
	@grep -q "^PASS $(1):" $(XGATE_OUT)/$(2)/sim.log
	@! grep -q "^ERROR" $(XGATE_OUT)/$(2)/sim.log
	@grep -q "^simulator exit 0$$" $(XGATE_OUT)/$(2)/sim.log
endef

xcheck-gate-esc_codec: $(CELL_MODELS)
	$(call xgate_run,esc_codec,esc_codec,$(XGATE_NETLIST_esc_codec))

xcheck-gate-chiffchaff_esc: $(CELL_MODELS)
	$(call xgate_run,chiffchaff_esc,chiffchaff_esc,$(XGATE_NETLIST_chiffchaff_esc))

xcheck-gate-chiffchaff_esc-placed: scan-placed-netlist $(CELL_MODELS)
	$(call xgate_run,chiffchaff_esc,chiffchaff_esc_placed,$(SCAN_PLACED_NETLIST) $(SCAN_NETLIST_esc_codec))

.PHONY: xcheck-gate-esc_codec xcheck-gate-chiffchaff_esc xcheck-gate-chiffchaff_esc-placed

# CHECKS OF THE CHECKS
# scan-selftest runs the partition's shift test on a netlist copy with chain 3 cut and an inverter
# added to chain 6, against expectations from the intact netlist and a chain list that gives
# chain 5 one flop too many. It passes only when exactly those three chains fail, for the right
# reason, and the trace of the cut copy names the cut. xcheck-gate-selftest leaves the D input of
# the flop behind egr_valid undriven and expects the four-state check to fail on egr_valid.
SELFTEST_OUT := $(SCAN_OUT)/selftest

scan-selftest: $(CELL_MODELS)
	$(call require_files,$(SCAN_NETLIST_esc_codec) $(SCAN_CHAINS_esc_codec))
	@mkdir -p $(SELFTEST_OUT)
	python3 scripts/netlist_mutants.py scan --top esc_codec --netlist $(SCAN_NETLIST_esc_codec) \
		--chains $(SCAN_CHAINS_esc_codec) --out $(SELFTEST_OUT)/mutant
	status=0; python3 scripts/scan_bench.py --top esc_codec --netlist $(SCAN_NETLIST_esc_codec) \
		--chains $(SELFTEST_OUT)/mutant/scan_chains.txt $(SCAN_MODEL_WORDS) --out $(SELFTEST_OUT)/expect \
		> $(SELFTEST_OUT)/expect.log 2>&1 || status=$$?; echo "trace exit $$status" >> $(SELFTEST_OUT)/expect.log
	{ echo tests/scan/scan_shift_tb.sv; echo $(SELFTEST_OUT)/mutant/$(notdir $(SCAN_NETLIST_esc_codec)); \
		printf '%s\n' $(SRAM_MODELS) $(KIT_CELL_MODELS) $(CELL_MODELS); } > $(SELFTEST_OUT)/files.f
	status=0; poppy sim -f $(SELFTEST_OUT)/files.f -I $(SELFTEST_OUT)/expect -nospecify --top scan_shift_tb \
		--seed 1 --threads 4 > $(SELFTEST_OUT)/sim.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(SELFTEST_OUT)/sim.log
	status=0; python3 scripts/scan_bench.py --top esc_codec --netlist $(SELFTEST_OUT)/mutant/$(notdir $(SCAN_NETLIST_esc_codec)) \
		--chains $(SCAN_CHAINS_esc_codec) $(SCAN_MODEL_WORDS) --out $(SELFTEST_OUT)/trace \
		> $(SELFTEST_OUT)/trace.log 2>&1 || status=$$?; echo "trace exit $$status" >> $(SELFTEST_OUT)/trace.log
	@grep -hE "FAIL|^ERROR trace|exit" $(SELFTEST_OUT)/expect.log $(SELFTEST_OUT)/sim.log $(SELFTEST_OUT)/trace.log
	@grep -q "^ERROR trace: chain 5: header gives" $(SELFTEST_OUT)/expect.log
	@grep -q "^trace exit 1$$" $(SELFTEST_OUT)/expect.log
	@grep -q "FAIL chain 3: does not shift" $(SELFTEST_OUT)/sim.log
	@grep -q "FAIL chain 5: wrong length, shifts through [0-9]* flops where [0-9]* are expected" $(SELFTEST_OUT)/sim.log
	@grep -q "FAIL chain 6: wrong polarity" $(SELFTEST_OUT)/sim.log
	@test "$$(grep -c '^PASS chain [01247]:' $(SELFTEST_OUT)/sim.log)" = 5
	@grep -q "^FAIL scan esc_codec: 3 of 8 chains" $(SELFTEST_OUT)/sim.log
	@grep -q "^simulator exit 1$$" $(SELFTEST_OUT)/sim.log
	@grep -q "^ERROR trace: chain 3: SI of .*tied to 1'b0" $(SELFTEST_OUT)/trace.log
	@grep -q "^trace exit 1$$" $(SELFTEST_OUT)/trace.log
	@echo "PASS scan-selftest: the shift test and the trace fail on every planted fault"

xcheck-gate-selftest: $(CELL_MODELS)
	$(call require_files,$(XGATE_NETLIST_esc_codec))
	@mkdir -p $(XGATE_OUT)/selftest
	python3 scripts/netlist_mutants.py open-input --top esc_codec --port egr_valid \
		--netlist $(XGATE_NETLIST_esc_codec) $(SCAN_MODEL_WORDS) --out $(XGATE_OUT)/selftest/mutant
	status=0; $(MAKE) --no-print-directory xcheck-gate-esc_codec XGATE_OUT=$(XGATE_OUT)/selftest \
		XGATE_NETLIST_esc_codec=$(XGATE_OUT)/selftest/mutant/$(notdir $(XGATE_NETLIST_esc_codec)) \
		> $(XGATE_OUT)/selftest/make.log 2>&1 || status=$$?; echo "make exit $$status" >> $(XGATE_OUT)/selftest/make.log
	@grep -E "^(ERROR|FAIL|make exit)" $(XGATE_OUT)/selftest/make.log
	@grep -q "^ERROR.*cycle 8: egr_valid is x in reset" $(XGATE_OUT)/selftest/make.log
	@grep -q "^FAIL esc_codec:" $(XGATE_OUT)/selftest/make.log
	@! grep -q "^make exit 0$$" $(XGATE_OUT)/selftest/make.log
	@echo "PASS xcheck-gate-selftest: the four-state check fails on the planted fault"

.PHONY: scan-selftest xcheck-gate-selftest

# LANE COUNT
# make lanes-refused elaborates esc_codec with each lane count of LANES_CASES. A count marked refused
# must stop elaboration at the guard module of esc_codec, and one marked accepted must elaborate.
LANES_CASES ?= tests/params/lanes.txt
LANES_OUT ?= $(BUILD)/tbtop/params
LANES_GUARD := esc_codec_lanes_must_be_4_or_8

lanes-refused:
	@mkdir -p $(LANES_OUT)
	@test -s $(LANES_CASES) || { echo "FAIL: no lane counts in $(LANES_CASES)"; exit 1; }
	@failed=0; \
	while read -r lanes expect rest; do \
		log=$(LANES_OUT)/lanes_$$lanes.log; \
		if ! [[ "$$lanes" =~ ^[0-9]+$$ && "$$expect" =~ ^(refused|accepted)$$ && -z "$$rest" ]]; then \
			result="FAIL: unreadable line '$$lanes $$expect $$rest'"; \
		else \
			status=0; poppy elab $(XCHECK_RTL_esc_codec) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) --top esc_codec \
				-G LANES=$$lanes --threads 4 > $$log 2>&1 || status=$$?; \
			if [ $$expect = refused ] && [ $$status -ne 0 ] && grep -q "$(LANES_GUARD)" $$log; then \
				result="PASS: LANES=$$lanes refused at the guard"; \
			elif [ $$expect = accepted ] && [ $$status -eq 0 ] && ! grep -q "$(LANES_GUARD)" $$log; then \
				result="PASS: LANES=$$lanes elaborated"; \
			else \
				result="FAIL: LANES=$$lanes expected $$expect, exit $$status (see $$log)"; \
			fi; \
		fi; \
		echo "$$result"; \
		[[ "$$result" == PASS* ]] || failed=1; \
	done < $(LANES_CASES); \
	exit $$failed

.PHONY: lanes-refused
