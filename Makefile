include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LANES ?=

# The sources of the 16-lane release: the head's RTL, bench, vectors and model,
# which stay those of release 2.0, with the patches of release 2.1 (eco/eco2/)
# and of release 2.3 (axi_reset/) applied to a copy under the build folder.
SRC := $(BUILD)/src
HEAD_RTL := $(shell sed -e 's/#.*//' rtl/files.f)
SOURCE_FILES := design.json rtl/files.f $(HEAD_RTL) $(wildcard tb/*.sv) $(wildcard tests/cases/*.hex) \
	tests/gen_cases.py $(wildcard model/*.py)
SOURCE_PATCHES := $(sort $(wildcard eco/eco2/*.patch)) $(sort $(wildcard axi_reset/*.patch))

# $(call write_copy,FOLDER,PATCHES): the head's files with the patches applied,
# and the copy's file list and design description with paths below FOLDER
define write_copy
	find $(1) -mindepth 1 -not -name inputs.sha256 -delete
	cp --parents $(SOURCE_FILES) $(1)
	for patch in $(2); do \
		patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^|$(1)/|' $(1)/rtl/files.f > $(1)/rtl/files.copy.f
	python3 scripts/source_paths.py $(1) > $(1)/design.copy.json
	mv $(1)/design.copy.json $(1)/design.json
endef

$(SRC)/inputs.sha256: $(SOURCE_FILES) $(SOURCE_PATCHES) scripts/source_paths.py FORCE
	$(call inputs_sum)

$(SRC)/design.json: $(SRC)/inputs.sha256
	$(call write_copy,$(SRC),$(SOURCE_PATCHES))

.PHONY: src
src: $(SRC)/design.json

# The RTL's file list and the flow's settings: the 16-lane release's, or those
# that the derivative's make passes (lanes12/lanes12.mk).
ifeq ($(origin RTL_LIST),undefined)
RTL_LIST := $(SRC)/rtl/files.copy.f
RTL := $(addprefix $(SRC)/,$(HEAD_RTL))
$(RTL_LIST) $(RTL): $(SRC)/design.json ;
else
RTL := $(shell sed -e 's/#.*//' $(RTL_LIST))
endif
export RTL_FILE_LIST ?= $(RTL_LIST)
export RANDOM_START_DESIGN ?= $(SRC)/design.json
CONFIG_MK ?= flow/config.mk

# every stage reads all the settings, since the flow includes them all
SETTINGS := flow/config.mk flow/floorplan.mk flow/place.mk flow/cts.mk flow/route.mk flow/layer_rc.tcl \
	$(filter-out flow/config.mk,$(CONFIG_MK))
FLOORPLAN_INPUTS := $(SETTINGS) flow/tracks.tcl flow/routing_layers.tcl flow/revision_ties.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/rows.tcl flow/pin_cells.tcl flow/lanes.tcl flow/power.tcl constraints/func.sdc
PLACE_INPUTS := $(SETTINGS) flow/spares.tcl flow/scan_stitch.tcl flow/pins.tcl flow/port_buffers.tcl flow/lanes_release.tcl \
	flow/pin_places.tcl flow/pin_places.txt flow/lanes12_pin_places.txt \
	flow/report_timing.tcl
CTS_INPUTS := $(SETTINGS) flow/cts_channels.tcl flow/cts_repair.tcl flow/report_timing.tcl constraints/func.sdc tools/tools.mk
GROUTE_INPUTS := $(SETTINGS) flow/routing_layers.tcl flow/report_timing.tcl
ROUTE_INPUTS := $(SETTINGS)
ECO_INPUTS := $(SETTINGS) flow/eco.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk
FINAL_INPUTS := $(SETTINGS)

# Slack that the ECO stage keeps in hand, in ns. The stage times on sign-off's
# own extraction and reads the worst paths within 2 ps of sign-off, so the
# margins are slack kept at sign-off, not an allowance for extraction error.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.04

# The stage sizes cells down where setup has more slack than this, which keeps
# the slack that a spare gate with its wires costs (specification, "Spare cells").
ECO_RECOVER_MARGIN ?= 0.35
ECO_THREADS ?= 8

.PHONY: all synth floorplan place cts groute route eco final ci-flow check-floorplan early clean-layout FORCE
all: final

synth: $(BUILD)/synth/ceq_top.v
floorplan: $(BUILD)/floorplan/floorplan.def
place: $(BUILD)/place/placed.def $(BUILD)/place/placed.png
cts: $(BUILD)/cts/4_cts.odb
groute: $(BUILD)/groute/5_1_grt.odb
route: $(BUILD)/route/5_route.odb
eco: $(BUILD)/eco/5_eco.odb
final: $(BUILD)/final/6_final.gds $(BUILD)/final/final.png

# A stage runs again only when the content of its inputs changes: each stage keeps
# a sum of its inputs, which is rewritten only when it differs.
define inputs_sum
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the layout flow, run in the stage's own folder
define layout_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CONFIG_MK) \
		WORK_HOME=$(CURDIR)/$(BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1) LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
		REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects $(FLOW_TOOLS) $(2)
endef

define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl
endef

# synthesis
$(BUILD)/synth/inputs.sha256: $(RTL_LIST) $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(call inputs_sum,LANES=$(LANES))

$(BUILD)/synth/ceq_top.v: $(BUILD)/synth/inputs.sha256
	$(SYNTHESIZE) $@ $(RTL_LIST) $(LANES) 2>&1 | tee $(BUILD)/synth/synth.log

# floorplan: scan flops, macros and keep-outs, rows, power grid
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/ceq_top.v $(FLOORPLAN_INPUTS) FORCE
	$(call inputs_sum)

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp $(BUILD)/synth/ceq_top.v $(@D)/1_2_yosys.v
	cp constraints/func.sdc $(@D)/1_2_yosys.sdc
	$(call layout_flow,floorplan,do-1_synth do-floorplan)

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/2_floorplan.odb
	$(call write_def,$<,$@)

# placement: chains, pins, global placement, repair, detailed placement, timing repair
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/2_floorplan.odb $(PLACE_INPUTS) FORCE
	$(call inputs_sum)

$(BUILD)/place/3_place.odb: $(BUILD)/place/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp $(BUILD)/floorplan/2_floorplan.odb $(BUILD)/floorplan/2_floorplan.sdc $(@D)
	$(call layout_flow,place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing)
	cp $(@D)/3_6_place_repair_timing.odb $@

$(BUILD)/place/placed.def: $(BUILD)/place/3_place.odb
	$(call write_def,$<,$@)

$(BUILD)/place/placed.png: $(BUILD)/place/placed.def flow/picture.tcl
	DEF=$< IMAGE=$@ $(PICTURE) flow/picture.tcl

# clock trees, then timing repaired on the constraints read again
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/3_place.odb $(CTS_INPUTS) FORCE
	$(call inputs_sum)

$(BUILD)/cts/4_cts.odb: $(BUILD)/cts/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp $(BUILD)/place/3_place.odb $(BUILD)/place/3_place.sdc $(@D)
	$(call layout_flow,cts,do-4_1_cts do-4_cts)

# global route with repair and antenna diodes
$(BUILD)/groute/inputs.sha256: $(BUILD)/cts/4_cts.odb $(GROUTE_INPUTS) FORCE
	$(call inputs_sum)

$(BUILD)/groute/5_1_grt.odb: $(BUILD)/groute/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp $(BUILD)/cts/4_cts.odb $(BUILD)/cts/4_cts.sdc $(@D)
	$(call layout_flow,groute,do-5_1_grt)

# detailed route, antenna repair and filler cells
$(BUILD)/route/inputs.sha256: $(BUILD)/groute/5_1_grt.odb $(ROUTE_INPUTS) FORCE
	$(call inputs_sum)

$(BUILD)/route/5_route.odb: $(BUILD)/route/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp $(BUILD)/groute/5_1_grt.odb $(BUILD)/groute/5_1_grt.sdc $(@D)
	$(call layout_flow,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# post-route repair on sign-off's extraction in both modes, which passes the
# routed database through unchanged where nothing is violated
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/5_route.odb $(ECO_INPUTS) FORCE
	$(call inputs_sum,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_OPTIONS=$(ECO_HOLD_OPTIONS) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN))

$(BUILD)/eco/5_eco.odb: $(BUILD)/eco/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	mkdir -p $(@D)/reports
	ODB=$(BUILD)/route/5_route.odb ROUTER_DRC=$(BUILD)/route/reports/5_route_drc.rpt OUTPUT=$@ REPORTS_DIR=$(@D)/reports \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) \
		$(ROUTER) -threads $(ECO_THREADS) -exit flow/eco.tcl 2>&1 | tee $(@D)/eco.log
	cp $(BUILD)/route/5_route.sdc $(@D)/5_eco.sdc

# final views: database, DEF, netlist, parasitics and the merged GDS
$(BUILD)/final/inputs.sha256: $(BUILD)/eco/5_eco.odb $(FINAL_INPUTS) FORCE
	$(call inputs_sum)

$(BUILD)/final/6_final.gds: $(BUILD)/final/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp $(BUILD)/eco/5_eco.odb $(@D)/5_route.odb
	cp $(BUILD)/eco/5_eco.sdc $(@D)/5_route.sdc
	$(call layout_flow,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

$(BUILD)/final/final.png: $(BUILD)/final/6_final.gds flow/picture.tcl
	DEF=$(BUILD)/final/6_final.def IMAGE=$@ $(PICTURE) flow/picture.tcl

# checks of the placed design
check-floorplan: $(BUILD)/place/placed.def
	$(floorplan_settings)
	$(call check_floorplan,$<,$(FLOORPLAN_TARGETS))

# CI: the flow at full size through detailed routing and the ECO stage, the
# checks of the routed design, and equivalence of its netlist with the RTL
ci-flow: $(BUILD)/eco/5_eco.odb
	for mode in func shift; do \
		MODE=$$mode ODB=$< REPORTS_DIR=$(BUILD)/eco/reports $(ROUTER) -threads 8 -exit flow/check_route.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/eco/check_modes.log
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BUILD)/eco/check_modes.log
	ODB=$< SDC=$(BUILD)/eco/5_eco.sdc ROUTER_DRC=$(BUILD)/eco/reports/eco_drc.rpt \
		NETLIST=$(BUILD)/eco/routed.v REPORTS_DIR=$(BUILD)/eco/reports \
		$(ROUTER) -threads 8 -exit flow/check_route.tcl 2>&1 | tee $(BUILD)/eco/check_route.log
	$(EQUIVALENCE) $(BUILD)/eco/routed.v $(BUILD)/equivalence

SIGNOFF_CONFIG ?= signoff/ceq_top.toml

early: $(BUILD)/place/placed.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 8 --early $< --out $(BUILD)/signoff_early

clean-layout:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/final

# the bench and design checks of sign-off, the README's test command
.PHONY: test ci
test: $(SRC)/design.json
	signoff run signoff/ceq_top.toml -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

# CI builds the 16-lane release and the derivative side by side, then checks
# both.
ci: ci-layouts
	$(MAKE) --no-print-directory test ci-flow check-floorplan check-floorplan-bad-input check-pin-places \
		check-pin-places-bad-input check-reset-unmended early lanes12-ci lanes12-bad-rtl

# Each flow runs its stages one after the other, so the two are started as
# separate makes rather than under one parallel make, whose job slots the
# flow's own make would share out among a stage's steps.
define both_flows
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory $(1) > $(BUILD)/flow_lanes16.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory $(2) > $(BUILD)/flow_lanes12.log 2>&1; derivative=$$?; \
	wait $$release; release=$$?; \
	tail -n 20 $(BUILD)/flow_lanes16.log $(BUILD)/flow_lanes12.log; \
	echo "$@: 16-lane flow exit $$release, derivative flow exit $$derivative"; \
	test $$release -eq 0 -a $$derivative -eq 0
endef

.PHONY: ci-layouts layouts
ci-layouts:
	$(call both_flows,eco,lanes12-layout)

layouts:
	$(call both_flows,final,lanes12-final)

include scripts/checks.mk
include formal/formal.mk
include flow/views.mk
include scripts/reports.mk
include scripts/model_insertion.mk
include axi_reset/axi_reset.mk
include lanes12/lanes12.mk
