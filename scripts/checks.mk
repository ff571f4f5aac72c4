# OWN CHECKS
# Targets of the project that the sign-off command does not measure. Each check prints one line
# an item and a verdict, and fails on a missing input. The flow's variables (BUILD, LEVELS, the
# stage names and the resolved SDC's) come from the Makefile, which includes this file after
# setting them.
BUILD ?= build
SDC_DIR ?= constraints
LEVELS ?= esc_codec chiffchaff_esc
FLOORPLAN_STAGE ?= 5_scan
PLACED_STAGE ?= 7_detail_place
FINAL_STAGE ?= 15_final
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: flat-timing flat-timing-placed budget-table check-utilization check-slvt check-ir-split \
	check-port-clocks check-views check-resolved-sdc check-resolved-sdc-selftest own-checks test-checks

# A level's final DEF where it exists, else its placed one
layout_def = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).def) $(BUILD)/$(1)/$(PLACED_STAGE).def)

# FLAT TIMING
# Both levels' final netlists and SPEF files, timed flat at SS and FF in both modes.
FLAT_OUT ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/chiffchaff_esc/final/chiffchaff_esc.v
FLAT_TOP_SPEF ?= $(BUILD)/chiffchaff_esc/final/chiffchaff_esc.spef
FLAT_PART_NETLIST ?= $(BUILD)/esc_codec/final/esc_codec.v
FLAT_PART_SPEF ?= $(BUILD)/esc_codec/final/esc_codec.spef

# $(call flat_timing,TOP NETLIST,TOP SPEF,OUTPUT FOLDER,WHERE THE TOP NETLIST COMES FROM)
define flat_timing
	@mkdir -p $(3)
	TOP_NETLIST=$(1) TOP_SPEF=$(2) TOP_SOURCE="$(4)" PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) \
		OUT=$(3) $(call layout,flow/flat_timing.tcl) > $(3)/flat_timing.log 2>&1 \
		|| { tail -n 5 $(3)/flat_timing.log; exit 1; }
	@sed -n '1,/^Setup and hold counts/p' $(3)/flat_timing.rpt
endef

flat-timing:
	$(call flat_timing,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_OUT),final netlist)

# An early look with the placed top, which has neither a clock tree nor parasitics yet. Its
# report says so, and the port clock check refuses it.
FLAT_PLACED_OUT ?= $(BUILD)/flat/placed
flat-timing-placed: $(BUILD)/chiffchaff_esc/$(PLACED_STAGE).odb
	@mkdir -p $(FLAT_PLACED_OUT)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $(FLAT_PLACED_OUT))/chiffchaff_esc.v \
		> $(FLAT_PLACED_OUT)/write_netlist.tcl
	$(call layout,$(FLAT_PLACED_OUT)/write_netlist.tcl) > $(FLAT_PLACED_OUT)/write_netlist.log 2>&1
	$(call flat_timing,$(FLAT_PLACED_OUT)/chiffchaff_esc.v,$(FLAT_PLACED_OUT)/none.spef,$(FLAT_PLACED_OUT),written from $<)

# The routed partition alone with its own SDC, read at the same receiving pins as the flat run
ALONE_OUT ?= $(BUILD)/flat/alone
.PHONY: port-slack-alone
port-slack-alone:
	@mkdir -p $(ALONE_OUT)
	PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) OUT=$(ALONE_OUT) \
		$(call layout,flow/port_slack_alone.tcl) > $(ALONE_OUT)/port_slack_alone.log 2>&1 \
		|| { tail -n 5 $(ALONE_OUT)/port_slack_alone.log; exit 1; }
	@cat $(ALONE_OUT)/port_slack_alone.rpt

# The before section of the budget history, from the flat report in FLAT_OUT
budget-table:
	python3 scripts/budget_table.py --report $(FLAT_OUT) --doc doc/budget_history.rst --section before

# LAYOUT TARGETS
check-utilization: $(BUILD)/esc_codec/$(FLOORPLAN_STAGE).def
	python3 scripts/check_utilization.py --floorplan $< --final $(call layout_def,esc_codec) \
		--settings flow/esc_codec/settings/1_floorplan.tcl

check-slvt:
	python3 scripts/check_slvt.py $(foreach level,$(LEVELS),$(level)=$(call layout_def,$(level)))

check-ir-split:
	python3 scripts/check_ir_split.py --partition $(BUILD)/signoff/esc_codec/report.json \
		--top $(BUILD)/signoff/chiffchaff_esc/report.json $(if $(GRADE_SUFFIX),--suffix $(GRADE_SUFFIX))

check-port-clocks:
	python3 scripts/check_port_clocks.py --report $(FLAT_OUT)/port_clocks.tsv \
		$(if $(PORT_CLOCK_EARLY_BAR),--early-bar $(PORT_CLOCK_EARLY_BAR)) $(if $(PORT_CLOCK_LATE_BAR),--late-bar $(PORT_CLOCK_LATE_BAR))

# HAND-OFF VIEWS
# Both levels' view sets, each against its routed DEF, the partition's Liberty against flat
# timing's port rows, and the partition's views against those the top was built with.
check-views:
	python3 scripts/check_views.py --build $(BUILD) --constraints $(SDC_DIR) --flat $(FLAT_OUT)/port_arcs.tsv --top-stamp $(BUILD)/chiffchaff_esc/$(FINAL_STAGE).inputs \
		--rc-rules $(PLATFORM_DIR)/rcx_patterns.rules

# Each level's frozen and resolved SDC, timed on the final layout one mode and corner a session
# as sign-off times them, must give every endpoint the same setup and hold slack and every port
# the same delays.
RESOLVED_CHECK_OUT ?= $(BUILD)/check_resolved
RESOLVED_LEVELS ?= $(LEVELS)
RESOLVED_CASES := $(foreach level,$(RESOLVED_LEVELS),$(foreach view,$(RESOLVED_VIEWS),$(level):$(view)))

# $(call endpoint_slack,LEVEL,MODE,CORNER,SDC,OUTPUT)
define endpoint_slack
	LEVEL=$(1) STAGE=check MODE=$(2) CORNER=$(3) INPUT=$(BUILD)/$(1)/final/$(1).odb SDC=$(4) OUT=$(5) \
		$(call layout,flow/endpoint_slack.tcl) > $(5).log 2>&1 || { tail -n 5 $(5).log; exit 1; }
endef

# $(call resolved_sessions,LEVEL MODE CORNER)
resolved_sessions = $(call resolved_pair,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
define resolved_pair
$(call endpoint_slack,$(1),$(2),$(3),$(SDC_DIR)/$(1)_$(2).sdc,$(RESOLVED_CHECK_OUT)/$(1)_$(2)_$(3).frozen)
$(call endpoint_slack,$(1),$(2),$(3),$(call resolved_sdc,$(1),$(2):$(3)),$(RESOLVED_CHECK_OUT)/$(1)_$(2)_$(3).resolved)

endef

check-resolved-sdc:
	@rm -rf $(RESOLVED_CHECK_OUT)
	@mkdir -p $(RESOLVED_CHECK_OUT)
	$(foreach case,$(RESOLVED_CASES),$(call resolved_sessions,$(subst :, ,$(case))))
	python3 scripts/check_resolved_sdc.py --dir $(RESOLVED_CHECK_OUT) $(RESOLVED_CASES)

# The comparison must refuse a resolved SDC with one budget changed: a copy of the partition's
# slow functional file gets a spine input setup budget 1 ps larger, and the check must name
# both the port delays and the endpoint slacks that moved.
SELFTEST_OUT := $(BUILD)/check_resolved_selftest
SELFTEST_SDC := $(SELFTEST_OUT)/esc_codec_func_slow_edited.sdc
SELFTEST_BUDGET := $(shell sed -n 's/^set_input_delay .*-max \([0-9]*\) \$$spine_inputs$$/\1/p' $(SDC_DIR)/esc_codec_func.sdc)
SELFTEST_EDITED := $(shell echo $$(( $(or $(SELFTEST_BUDGET),0) + 1 )))
check-resolved-sdc-selftest:
	@rm -rf $(SELFTEST_OUT)
	@mkdir -p $(SELFTEST_OUT)
	@test -n "$(SELFTEST_BUDGET)" || { echo "no spine input budget in $(SDC_DIR)/esc_codec_func.sdc"; exit 1; }
	sed 's/-max $(SELFTEST_BUDGET) \[get_ports {rst_n /-max $(SELFTEST_EDITED) [get_ports {rst_n /' $(call resolved_sdc,esc_codec,func:SS) > $(SELFTEST_SDC)
	if cmp -s $(call resolved_sdc,esc_codec,func:SS) $(SELFTEST_SDC); then echo "the edit changed nothing"; exit 1; fi
	$(call endpoint_slack,esc_codec,func,SS,$(SDC_DIR)/esc_codec_func.sdc,$(SELFTEST_OUT)/esc_codec_func_SS.frozen)
	$(call endpoint_slack,esc_codec,func,SS,$(SELFTEST_SDC),$(SELFTEST_OUT)/esc_codec_func_SS.resolved)
	if python3 scripts/check_resolved_sdc.py --dir $(SELFTEST_OUT) esc_codec:func:SS > $(SELFTEST_OUT)/check.log; then \
		cat $(SELFTEST_OUT)/check.log; echo "the check passed a resolved SDC with a changed budget"; exit 1; fi
	cat $(SELFTEST_OUT)/check.log
	grep -q "^FAIL esc_codec/func/SS: .* port delays differ, first set_input_delay -max of .* is $(SELFTEST_EDITED).0000 ps resolved and $(SELFTEST_BUDGET).0000 ps frozen" \
		$(SELFTEST_OUT)/check.log
	grep -q "^FAIL esc_codec/func/SS: setup slack of .* endpoints differs by more than" $(SELFTEST_OUT)/check.log

# Every check runs, and the target fails if any of them did.
own-checks:
	@status=0; \
	for check in check-utilization check-slvt check-ir-split check-port-clocks; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

test-checks:
	python3 -m pytest -q tests/checks

# SRAM CLOCK-GATE ENABLES
# A report, not a check: the worst setup and hold slack into each SRAM clock gate's enable on
# the partition's placed database (ideal clocks), after the tree and on the final layout, in the
# functional mode at SS and FF, one corner a session.
SRAM_ENABLE_OUT ?= $(BUILD)/esc_codec/reports/sram_enables
SRAM_ENABLE_CASES := $(PLACED_STAGE):SS $(PLACED_STAGE):FF 8_cts:SS 8_cts:FF final/esc_codec:SS final/esc_codec:FF
sram-enables:
	@mkdir -p $(SRAM_ENABLE_OUT)
	@rm -f $(SRAM_ENABLE_OUT)/*.tsv
	$(foreach case,$(SRAM_ENABLE_CASES),LEVEL=esc_codec STAGE=check MODE=func CORNER=$(lastword $(subst :, ,$(case))) \
		INPUT=$(BUILD)/esc_codec/$(firstword $(subst :, ,$(case))).odb \
		OUT=$(SRAM_ENABLE_OUT)/$(subst /,_,$(firstword $(subst :, ,$(case))))_$(lastword $(subst :, ,$(case))).tsv \
		$(call layout,flow/sram_enable_slack.tcl) > $(SRAM_ENABLE_OUT)/$(subst /,_,$(firstword $(subst :, ,$(case))))_$(lastword $(subst :, ,$(case))).log 2>&1 \
		|| { tail -n 5 $(SRAM_ENABLE_OUT)/$(subst /,_,$(firstword $(subst :, ,$(case))))_$(lastword $(subst :, ,$(case))).log; exit 1; }; \
		grep "^sram enables" $(SRAM_ENABLE_OUT)/$(subst /,_,$(firstword $(subst :, ,$(case))))_$(lastword $(subst :, ,$(case))).log;)
.PHONY: sram-enables

# PATH CLASSES
# A report, not a check: the worst setup path of each class (the lane loop's two stages, the
# SRAM paths, the partition's ports; the top's host ports, the spine's paths to and from the
# partitions, the spine alone and the channel ports), with its logic levels, wire and cell
# delay and SLVT cells, on each level's placed and final database, functional mode at SS.
PATH_CLASS_OUT ?= $(BUILD)/path_classes
PATH_CLASS_STAGES ?= $(PLACED_STAGE) final
path_class_input = $(BUILD)/$(1)/$(if $(filter final,$(2)),final/$(1),$(2)).odb
path-classes:
	@mkdir -p $(PATH_CLASS_OUT)
	@rm -f $(PATH_CLASS_OUT)/*.tsv
	$(foreach level,$(LEVELS),$(foreach stage,$(PATH_CLASS_STAGES),LEVEL=$(level) STAGE=check MODE=func CORNER=SS \
		INPUT=$(call path_class_input,$(level),$(stage)) OUT=$(PATH_CLASS_OUT)/$(level)_$(stage)_SS \
		$(call layout,flow/path_classes.tcl) > $(PATH_CLASS_OUT)/$(level)_$(stage)_SS.log 2>&1 \
		|| { tail -n 5 $(PATH_CLASS_OUT)/$(level)_$(stage)_SS.log; exit 1; }; \
		echo "$(level) $(stage):"; grep "^path class" $(PATH_CLASS_OUT)/$(level)_$(stage)_SS.log;))
.PHONY: path-classes

# REFERENCE REGISTER
# The 1.2 GHz grade's SDC counts port delays from one named register a level, and sign-off
# from the mean clock arrival. Each level's final layout, functional mode at SS, TT and FF, one
# corner a session, must keep that register within 5 ps of the mean, the guard band that both
# levels' budgets carry. The check must refuse a table with an offset beyond it.
REFERENCE_OUT ?= $(BUILD)/check_reference
REFERENCE_CORNERS := SS TT FF
check-reference-offset:
	@rm -rf $(REFERENCE_OUT)
	@mkdir -p $(REFERENCE_OUT)
	$(foreach level,$(LEVELS),$(foreach corner,$(REFERENCE_CORNERS),LEVEL=$(level) STAGE=check MODE=func CORNER=$(corner) \
		INPUT=$(BUILD)/$(level)/final/$(level).odb OUT=$(REFERENCE_OUT)/$(level)_$(corner) \
		$(call layout,flow/reference_offset.tcl) > $(REFERENCE_OUT)/$(level)_$(corner).log 2>&1 \
		|| { tail -n 5 $(REFERENCE_OUT)/$(level)_$(corner).log; exit 1; };))
	python3 scripts/check_reference_offset.py $(foreach level,$(LEVELS),$(foreach corner,$(REFERENCE_CORNERS),$(REFERENCE_OUT)/$(level)_$(corner).tsv))

check-reference-offset-selftest: check-reference-offset
	sed '$$s/\t[-0-9.]*$$/\t-5.10/' $(REFERENCE_OUT)/esc_codec_SS.tsv > $(REFERENCE_OUT)/edited.tsv
	if python3 scripts/check_reference_offset.py $(REFERENCE_OUT)/edited.tsv > $(REFERENCE_OUT)/selftest.log; then \
		cat $(REFERENCE_OUT)/selftest.log; echo "the check passed an offset of -5.1 ps"; exit 1; fi
	cat $(REFERENCE_OUT)/selftest.log
	grep -q "^FAIL edited: .* is -5.1 ps from the mean" $(REFERENCE_OUT)/selftest.log
.PHONY: check-reference-offset check-reference-offset-selftest
