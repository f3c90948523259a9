include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LANES ?=
RTL := $(shell sed -e 's/#.*//' rtl/files.f 2>/dev/null)

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/tracks.tcl flow/routing_layers.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/power.tcl constraints/func.sdc
PLACE_INPUTS := flow/config.mk flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/report_placed.tcl

.PHONY: all synth floorplan place check-floorplan early clean-layout FORCE
all: place

synth: $(BUILD)/synth/ceq_top.v
floorplan: $(BUILD)/floorplan/floorplan.def
place: $(BUILD)/place/placed.def $(BUILD)/place/placed.png

# A stage runs again only when the content of its inputs changes: each stage keeps
# a sum of its inputs, which is rewritten only when it differs.
define inputs_sum
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the layout flow, run in the stage's own folder
define layout_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1) LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
		REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects $(FLOW_TOOLS) $(2)
endef

define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl
endef

# synthesis
$(BUILD)/synth/inputs.sha256: rtl/files.f $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(call inputs_sum,LANES=$(LANES))

$(BUILD)/synth/ceq_top.v: $(BUILD)/synth/inputs.sha256
	$(SYNTHESIZE) $@ rtl/files.f $(LANES) 2>&1 | tee $(BUILD)/synth/synth.log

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

# checks of the placed design
check-floorplan: $(BUILD)/place/placed.def
	DEF=$< NETLIST=$(BUILD)/synth/ceq_top.v openroad -no_splash -exit scripts/check_floorplan.tcl

early: $(BUILD)/place/placed.def
	signoff run signoff/ceq_top.toml -j 8 --early $<

clean-layout:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place
