SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# SPEED GRADES
# The same RTL is hardened at two clocks on one floorplan. With no GRADE the flow builds the
# 1.05 GHz grade (0.952 ns) in build/ with the constraints in constraints/ and the sign-off
# configurations signoff/LEVEL.toml. GRADE=1200 builds the 1.2 GHz grade (0.833 ns) in
# build/g1200 with the constraints in constraints/g1200, the settings in flow/LEVEL/g1200 on top
# of the common ones, and signoff/LEVEL_1200.toml, so that neither grade's run touches the
# other's files.
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
SDC_DIR := constraints
GRADE_SUFFIX :=
DOC_IMAGES := doc/images
else ifeq ($(GRADE),1200)
BUILD := build/g1200
SDC_DIR := constraints/g1200
GRADE_SUFFIX := _1200
DOC_IMAGES := doc/images/g1200
# Boundary skew bars from the grade's rebudget (Timing constraints, 1.2 GHz grade)
PORT_CLOCK_EARLY_BAR := 130
PORT_CLOCK_LATE_BAR := 60
else
$(error GRADE is empty (1.05 GHz) or 1200)
endif
export GRADE BUILD SDC_DIR

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

THREADS ?= 4
LEVELS := esc_codec chiffchaff_esc
STAGES := 1_floorplan 2_macros 3_pins 4_power 5_scan 6_global_place 7_detail_place \
	8_cts 9_repair_setup 10_repair_hold 11_global_route 12_detail_route 13_eco 14_fill 15_final
FLOORPLAN_STAGE := 5_scan
PLACED_STAGE := 7_detail_place
FINAL_STAGE := 15_final

# SOURCES
RTL_esc_codec = $(sort $(wildcard rtl/esc_*.sv))
RTL_chiffchaff_esc = rtl/chiffchaff_esc.sv $(sort $(wildcard rtl/spine_*.sv)) $(RTL_esc_codec)
BLACKBOX_chiffchaff_esc = blackbox=esc_codec lib=$(BUILD)/esc_codec/views/esc_codec_slow.lib
SYNTH_EXTRA_chiffchaff_esc = $(BUILD)/esc_codec/views/esc_codec_slow.lib

FLOW_COMMON := flow/platform.tcl flow/common.tcl flow/edits.tcl flow/scan.tcl flow/run_stage.tcl tools/hooks.tcl
SDC = $(SDC_DIR)/$(1)_func.sdc $(SDC_DIR)/$(1)_shift.sdc

# CONTENT STAMPS
# A stamp holds the checksums of a step's inputs, and is rewritten only when they change, so a
# step runs again only when the content of its inputs differs, whatever the file dates say.
# A dry run (make -n) writes no stamps, so it lists every step.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.PHONY: all synth floorplan place images views layout final check-floorplan clean FORCE
all: place images

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth.inputs: FORCE $$(RTL_$(1)) $$(SYNTH_EXTRA_$(1))
	$$(call stamp,$$(RTL_$(1)) $$(SYNTH_EXTRA_$(1)) tools/synth.tcl flow/platform.tcl $(SDC_DIR)/$(1)_func.sdc)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs
	printf '%s\n' $$(abspath $$(RTL_$(1))) > $(BUILD)/$(1)/synth.f
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth.f,$(SDC_DIR)/$(1)_func.sdc,$(BUILD)/$(1),$$(BLACKBOX_$(1))) \
		> $(BUILD)/$(1)/logs/synth.log 2>&1
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/$(1)/logs/synth.log

synth-$(1): $(BUILD)/$(1)/synth.v
synth: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# LAYOUT STAGES
# Each stage reads the database of the one before, and writes its own .odb and .def. Every fix
# after detailed routing is made in the ECO stage, which passes the routed database on unchanged
# while it meets its targets.
VIEWS := $(BUILD)/esc_codec/views
VIEW_FILES := $(VIEWS)/esc_codec.lef $(VIEWS)/esc_codec_slow.lib $(VIEWS)/esc_codec_typical.lib $(VIEWS)/esc_codec_fast.lib \
	$(VIEWS)/esc_codec_shift_slow.lib $(VIEWS)/esc_codec_shift_fast.lib
EXTRA_esc_codec :=
EXTRA_chiffchaff_esc := $(VIEW_FILES)

# KIT FILES FOR THE STREAM
PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_chiffchaff_esc := $(VIEWS)/esc_codec.lef
GDS_BLOCK_FILES_chiffchaff_esc := $(BUILD)/esc_codec/final/esc_codec.gds
GDS_BLOCKS_chiffchaff_esc := esc_codec=$(abspath $(BUILD)/esc_codec/final/esc_codec.gds)

step_name = $(shell echo $(1) | sed 's/^[0-9]*_//')
stage_number = $(firstword $(subst _, ,$(1)))
settings_upto = $(foreach stage,$(wordlist 1,$(call stage_number,$(2)),$(STAGES)),$(wildcard flow/$(1)/settings/$(stage).tcl \
	$(if $(GRADE),flow/$(1)/g$(GRADE)/$(stage).tcl)))
# A level's configuration, and the grade's changes to it
level_config = flow/$(1)/config.tcl $(if $(GRADE),$(wildcard flow/$(1)/g$(GRADE)/config.tcl))
stage_script = $(firstword $(wildcard flow/$(1)/$(call step_name,$(2)).tcl) flow/stages/$(call step_name,$(2)).tcl)

# $(call stage_rules,LEVEL,STAGE,PREVIOUS TARGET,PREVIOUS CONTENT,INPUT VARIABLE)
define stage_rules
$(BUILD)/$(1)/$(2).inputs: FORCE $(3) $$(EXTRA_$(1))
	$$(call stamp,$(4) $$(EXTRA_$(1)) $(FLOW_COMMON) $(call level_config,$(1)) $(call settings_upto,$(1),$(2)) $(call stage_script,$(1),$(2)) $(call SDC,$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=$(2) $(5) $$(call layout,flow/run_stage.tcl) > $(BUILD)/$(1)/logs/$(2).log 2>&1
	@cat $(BUILD)/$(1)/reports/$(2).rpt

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
endef

STAGE_PAIRS := 2_macros:1_floorplan 3_pins:2_macros 4_power:3_pins 5_scan:4_power \
	6_global_place:5_scan 7_detail_place:6_global_place 8_cts:7_detail_place 9_repair_setup:8_cts \
	10_repair_hold:9_repair_setup 11_global_route:10_repair_hold 12_detail_route:11_global_route \
	13_eco:12_detail_route 14_fill:13_eco 15_final:14_fill
pair_stage = $(word 1,$(subst :, ,$(1)))
pair_previous = $(word 2,$(subst :, ,$(1)))

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),1_floorplan,$(BUILD)/$(level)/synth.v,$(BUILD)/$(level)/synth.v,NETLIST=$(BUILD)/$(level)/synth.v)))
LAYOUT_PAIRS := $(STAGE_PAIRS)
$(foreach level,$(LEVELS),$(foreach pair,$(LAYOUT_PAIRS),$(eval $(call stage_rules,$(level),$(call pair_stage,$(pair)),$(BUILD)/$(level)/$(call pair_previous,$(pair)).odb,$(BUILD)/$(level)/$(call pair_previous,$(pair)).def,INPUT=$(BUILD)/$(level)/$(call pair_previous,$(pair)).odb))))

define level_rules
floorplan-$(1): $(BUILD)/$(1)/$(FLOORPLAN_STAGE).odb
place-$(1): $(BUILD)/$(1)/$(PLACED_STAGE).odb
image-$(1): $(BUILD)/$(1)/$(1).png
route-$(1): $(BUILD)/$(1)/12_detail_route.odb
final-$(1): $(BUILD)/$(1)/final/$(1).gds
layout-$(1): $(BUILD)/$(1)/final/$(1).def
layout: layout-$(1)
final: final-$(1)
final-image-$(1): $(DOC_IMAGES)/$(1).png
floorplan: floorplan-$(1)
place: place-$(1)
images: image-$(1)

# Picture of the placed layout, drawn by OpenROAD from the DEF
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/$(PLACED_STAGE).def flow/image.tcl flow/$(1)/config.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl \
		> $(BUILD)/$(1)/logs/image.log 2>&1

# The final stage writes these. The recipe makes make read their dates again afterwards.
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef: \
		$(BUILD)/$(1)/$(FINAL_STAGE).odb
	@test -f $$@

# Stream of the routed DEF with the kit's cells, the SRAMs as empty cells since the kit has no
# layout of them, and at the top the partitions' own streams
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/gds.py $$(GDS_BLOCK_FILES_$(1))
	klayout -zz -r flow/gds.py -rd in_def=$$< -rd top=$(1) -rd out=$$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(abspath $(KIT_LEFS) $$(LEFS_$(1)))" -rd gds="$(KIT_GDS)" -rd allow_empty='fakeram.*' \
		-rd blocks="$$(GDS_BLOCKS_$(1))" > $(BUILD)/$(1)/logs/gds.log 2>&1

# Picture of the routed layout for the documents, drawn at full scale and shrunk to 600 pixels
$(DOC_IMAGES)/$(1).png: $(BUILD)/$(1)/final/$(1).def flow/image.tcl flow/$(1)/config.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$$< IMAGE=$(BUILD)/$(1)/final/$(1).png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl \
		> $(BUILD)/$(1)/logs/final_image.log 2>&1
	convert $(BUILD)/$(1)/final/$(1).png -resize 600x -colors 32 $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) image-$(1) route-$(1) final-$(1) final-image-$(1) layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# The top places the partition from its LEF and from one timing view a corner, each written
# in a session of its own.
# The views come from the routed partition; VIEWS_FROM=placed takes the placed database for an
# early top.
VIEWS_FROM ?= routed
VIEW_SOURCE := $(if $(filter placed,$(VIEWS_FROM)),$(BUILD)/esc_codec/$(PLACED_STAGE).odb,$(BUILD)/esc_codec/final/esc_codec.odb)
VIEW_SCRIPTS := flow/abstract.tcl flow/view_session.tcl flow/common.tcl flow/platform.tcl flow/scan.tcl tools/hooks.tcl

$(BUILD)/esc_codec/views.inputs: FORCE $(VIEW_SOURCE)
	$(call stamp,$(VIEW_SOURCE) $(VIEW_SCRIPTS) $(call level_config,esc_codec) $(call SDC,esc_codec))

$(VIEW_FILES) &: $(BUILD)/esc_codec/views.inputs
	@mkdir -p $(VIEWS)
	for view in func:SS func:TT func:FF shift:SS shift:FF; do \
		LEVEL=esc_codec STAGE=views MODE=$${view%:*} CORNER=$${view#*:} INPUT=$(VIEW_SOURCE) $(call layout,flow/abstract.tcl) \
			> $(BUILD)/esc_codec/logs/views_$${view/:/_}.log 2>&1; \
	done

# TOP VIEWS
# The top's own hand-off views for chip integration, from the routed top with the partitions'
# views, one mode and corner a session, at the partition's corners.
TOP_VIEWS := $(BUILD)/chiffchaff_esc/views
TOP_VIEW_FILES := $(TOP_VIEWS)/chiffchaff_esc.lef $(TOP_VIEWS)/chiffchaff_esc_slow.lib $(TOP_VIEWS)/chiffchaff_esc_typical.lib \
	$(TOP_VIEWS)/chiffchaff_esc_fast.lib $(TOP_VIEWS)/chiffchaff_esc_shift_slow.lib $(TOP_VIEWS)/chiffchaff_esc_shift_fast.lib
TOP_VIEW_SOURCE := $(BUILD)/chiffchaff_esc/final/chiffchaff_esc.odb

$(BUILD)/chiffchaff_esc/views.inputs: FORCE $(TOP_VIEW_SOURCE) $(VIEW_FILES)
	$(call stamp,$(TOP_VIEW_SOURCE) $(VIEW_FILES) $(VIEW_SCRIPTS) $(call level_config,chiffchaff_esc) $(call SDC,chiffchaff_esc))

$(TOP_VIEW_FILES) &: $(BUILD)/chiffchaff_esc/views.inputs
	@mkdir -p $(TOP_VIEWS)
	for view in func:SS func:TT func:FF shift:SS shift:FF; do \
		LEVEL=chiffchaff_esc STAGE=views MODE=$${view%:*} CORNER=$${view#*:} INPUT=$(TOP_VIEW_SOURCE) $(call layout,flow/abstract.tcl) \
			> $(BUILD)/chiffchaff_esc/logs/views_$${view/:/_}.log 2>&1; \
	done

# RESOLVED SDC
# The frozen SDC find their reference pin in the layout that is loaded, so each level's views also
# hold its constraints written out, from the final layout and its SPEF, one mode and corner a
# session at the corners of the Liberty views. The register nearest the mean clock arrival is
# another one at each corner.
RESOLVED_VIEWS := func:SS func:TT func:FF shift:SS shift:FF
RESOLVE_SCRIPTS := flow/resolve_sdc.tcl $(filter-out flow/abstract.tcl,$(VIEW_SCRIPTS))
RESOLVED_EXTRA_chiffchaff_esc := $(VIEW_FILES)
corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
# $(call resolved_sdc,LEVEL,MODE:CORNER)
resolved_sdc = $(BUILD)/$(1)/views/$(1)_$(word 1,$(subst :, ,$(2)))_$(call corner_view,$(word 2,$(subst :, ,$(2))))_resolved.sdc
resolved_files = $(foreach view,$(RESOLVED_VIEWS),$(call resolved_sdc,$(1),$(view)))

define resolved_rules
$(BUILD)/$(1)/resolved.inputs: FORCE $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef $$(RESOLVED_EXTRA_$(1))
	$$(call stamp,$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef $$(RESOLVED_EXTRA_$(1)) $(RESOLVE_SCRIPTS) \
		$(call level_config,$(1)) $(call SDC,$(1)))

$(call resolved_files,$(1)) &: $(BUILD)/$(1)/resolved.inputs
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	for view in $(RESOLVED_VIEWS); do \
		LEVEL=$(1) STAGE=resolve MODE=$$$${view%:*} CORNER=$$$${view#*:} INPUT=$(BUILD)/$(1)/final/$(1).odb \
			$(call layout,flow/resolve_sdc.tcl) > $(BUILD)/$(1)/logs/resolve_$$$${view/:/_}.log 2>&1; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call resolved_rules,$(level))))

# HAND-OFF SET
# Each level's views folder also holds the GDS, netlist and SPEF of its final stage, linked
# from final/, a copy of the frozen SDC of each mode and the resolved SDC. The kit's extraction
# rules have one corner, so the one SPEF serves every timing corner.
HANDOFF_esc_codec := $(VIEW_FILES)
HANDOFF_chiffchaff_esc := $(TOP_VIEW_FILES)

define handoff_rules
HANDOFF_$(1) += $(addprefix $(BUILD)/$(1)/views/$(1),.gds .v .spef _func.sdc _shift.sdc) $(call resolved_files,$(1))

$(BUILD)/$(1)/views/$(1).gds $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/views/%: $(BUILD)/$(1)/final/%
	@mkdir -p $$(@D)
	ln -sfn ../final/$$(@F) $$@

$(BUILD)/$(1)/views/$(1)_func.sdc $(BUILD)/$(1)/views/$(1)_shift.sdc: $(BUILD)/$(1)/views/%: $(SDC_DIR)/%
	@mkdir -p $$(@D)
	cp $$< $$@

views-$(1): $$(HANDOFF_$(1))
.PHONY: views-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# make views takes every final database as it stands (-o), so that it never starts a layout
# stage; views-LEVEL builds what its views need. The final files and the view stamps must not
# be intermediate, or make looks through them to the layout stages all the same.
FINAL_FILES := $(sort $(VIEW_SOURCE) $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/final/$(level),.odb .def .gds .v .spef)))
.NOTINTERMEDIATE: $(BUILD)/esc_codec/views.inputs $(BUILD)/chiffchaff_esc/views.inputs \
	$(foreach level,$(LEVELS),$(BUILD)/$(level)/resolved.inputs) $(FINAL_FILES)
views:
	$(MAKE) --no-print-directory $(addprefix -o ,$(FINAL_FILES)) $(addprefix views-,$(LEVELS))

# CHECKS
# The floorplan check runs on both placed levels, and once on a partition whose banks all stand
# R0, which it must refuse.
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FLOORPLAN_STAGE).def $(BUILD)/$(level)/$(PLACED_STAGE).def)
	python3 scripts/check_floorplan.py esc_codec --build $(BUILD)
	python3 scripts/check_floorplan.py chiffchaff_esc --build $(BUILD)
	sed '/fakeram_256x64 + FIXED/s/) FN ;/) N ;/' $(BUILD)/esc_codec/$(PLACED_STAGE).def > $(BUILD)/esc_codec/turned_banks.def
	if python3 scripts/check_floorplan.py esc_codec --build $(BUILD) --placed $(BUILD)/esc_codec/turned_banks.def \
		> $(BUILD)/esc_codec/turned_banks.log; then \
		echo "the floorplan check passed banks that face away from their pin channels"; exit 1; fi
	grep "FAIL" $(BUILD)/esc_codec/turned_banks.log

include scripts/checks.mk

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# SIGN-OFF
# make signoff rebuilds every level to GDS with its views, the partition first, judges each
# level by a whole run of the sign-off command, one at a time, and then runs flat timing and
# the project's own checks. It ends with each level's verdict and one line for the own checks,
# and fails unless every level is PASS or OPEN and every own check passed. RECORD=1 writes the
# runs' figures to runs/signoff.csv.
# The runs stay in build/signoff/LEVEL, because the top's levels check reads the partition's
# run there, and check-ir-split reads both.
SIGNOFF_LOGS := $(BUILD)/signoff/release
SIGNOFF_CHECKS := flat-timing own-checks check-views check-resolved-sdc check-floorplan scan-esc_codec scan-chiffchaff_esc
# The 1.2 GHz grade's SDC name their reference registers, which must stay within the guard band
ifneq ($(GRADE),)
SIGNOFF_CHECKS += check-reference-offset
endif

signoff:
	$(MAKE) --no-print-directory THREADS=$(THREADS) final-esc_codec views-esc_codec final-chiffchaff_esc views-chiffchaff_esc
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	for level in $(LEVELS); do \
		signoff run signoff/$${level}$(GRADE_SUFFIX).toml --out $(BUILD)/signoff/$$level -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) \
			2>&1 | tee $(SIGNOFF_LOGS)/$$level.txt || true; \
	done
	mkdir -p $(SIGNOFF_LOGS); \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
			echo "PASS $$check" | tee -a $(SIGNOFF_LOGS)/checks.txt; \
		else \
			tail -n 20 $(SIGNOFF_LOGS)/$$check.log; \
			echo "FAIL $$check ($(SIGNOFF_LOGS)/$$check.log)" | tee -a $(SIGNOFF_LOGS)/checks.txt; \
		fi; \
	done
	@echo
	@status=0; \
	for level in $(LEVELS); do \
		line=$$(tail -n 1 $(SIGNOFF_LOGS)/$$level.txt 2>/dev/null || true); \
		echo "$$level: $${line:-no verdict}"; \
		case "$$line" in "SIGNOFF PASS "*|"SIGNOFF OPEN "*) ;; *) status=1 ;; esac; \
	done; \
	passed=$$(grep -c "^PASS " $(SIGNOFF_LOGS)/checks.txt 2>/dev/null || true); \
	if [ "$$passed" = "$(words $(SIGNOFF_CHECKS))" ]; then \
		echo "own checks: PASS, $$passed of $(words $(SIGNOFF_CHECKS)) ($(SIGNOFF_CHECKS))"; \
	else \
		echo "own checks: FAIL, $${passed:-0} of $(words $(SIGNOFF_CHECKS)) passed:$$(sed -n 's/^FAIL \([^ ]*\).*/ \1/p' $(SIGNOFF_LOGS)/checks.txt 2>/dev/null | tr -d '\n')"; \
		status=1; \
	fi; \
	exit $$status

.PHONY: signoff

# LANDING CHECKS
.PHONY: check
check:
	bash scripts/check.sh
