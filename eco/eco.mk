# Release 1.2: the functional ECO on the routed database of release 1.1. The
# RTL, bench, vectors and model of release 1.1 stay as they are, and the
# patches in eco/ are applied to a copy of them.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_BASE_FILES := design.json rtl/files.f $(RTL) $(wildcard tb/*.sv) $(wildcard tests/cases/*.hex) \
	tests/gen_cases.py $(wildcard model/*.py)

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1)/synth/ceq_top.v

$(ECO1_SRC)/inputs.sha256: $(ECO1_BASE_FILES) $(ECO1_PATCHES) eco/source_paths.py FORCE
	$(call inputs_sum)

$(ECO1_SRC)/design.json: $(ECO1_SRC)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp --parents $(ECO1_BASE_FILES) $(@D)
	for patch in $(ECO1_PATCHES); do \
		patch -d $(@D) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^|$(ECO1_SRC)/|' $(@D)/rtl/files.f > $(@D)/rtl/files.copy.f
	python3 eco/source_paths.py $(ECO1_SRC) > $(@D)/design.copy.json
	mv $(@D)/design.copy.json $@

# the patched RTL, synthesized with the settings of release 1.1
$(ECO1)/synth/ceq_top.v: $(ECO1_SRC)/design.json tools/synth.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(SYNTHESIZE) $@ $(ECO1_SRC)/rtl/files.copy.f $(LANES) 2>&1 | tee $(ECO1)/synth/synth.log

# The start layout's parasitics, extracted from its DEF with the kit's rules.
# On release 1.1 this extraction equals sign-off's own net by net.
EXTRACT = DEF=$(1) SPEF=$(2) openroad -no_splash -threads 4 -exit eco/extract.tcl > $(2).log 2>&1

$(ECO1)/start/start.spef: $(BUILD)/final/6_final.gds eco/extract.tcl
	@mkdir -p $(@D)
	$(call EXTRACT,$(BUILD)/final/6_final.def,$@)

# the functional difference as a patch for the database, proved complete
ECO_DIFFERENCE = tools/eco_difference.sh
$(ECO1)/difference/patch.tcl: $(ECO1)/synth/ceq_top.v $(BUILD)/synth/ceq_top.v $(BUILD)/final/6_final.gds \
		eco/netlist_diff.py tools/eco_difference.sh
	$(ECO_DIFFERENCE) $(BUILD)/synth/ceq_top.v $(ECO1)/synth/ceq_top.v $(BUILD)/final/6_final.def $(@D) \
		2>&1 | tee $(ECO1)/difference.log

# Slack that the ECO keeps in hand, in ns. Before routing, setup is repaired
# to a wider margin, since the estimates read the new paths faster than the
# extraction after routing does.
ECO1_PLACED_SETUP_MARGIN ?= 0.5
ECO1_SETUP_MARGIN ?= 0.05
ECO1_HOLD_MARGIN ?= 0.04
ECO1_COMMON := eco/eco1_common.tcl

# edits, placement, clocks, scan, repair and routing of the change
$(ECO1)/edit/eco1.odb: $(ECO1)/difference/patch.tcl $(ECO1)/start/start.spef eco/eco1.tcl $(ECO1_COMMON) \
		constraints/func.sdc constraints/shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	ODB=$(BUILD)/final/6_final.odb SPEF=$(ECO1)/start/start.spef PATCH=$< REPORTS_DIR=$(@D)/reports OUTPUT=$@ \
		ECO_PLACED_SETUP_MARGIN=$(ECO1_PLACED_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
		$(ROUTER) -threads 8 -exit eco/eco1.tcl 2>&1 | tee $(@D)/eco1.log

$(ECO1)/edit/eco1.spef: $(ECO1)/edit/eco1.odb eco/extract.tcl
	$(call EXTRACT,$(ECO1)/edit/eco1.def,$@)

# The last misses are repaired on the routed change's own extraction, in two
# rounds, since the cells and wires that a round adds are estimated until the
# next extraction. A round with nothing to repair passes its input on.
define repair_round
$(ECO1)/repair$(1)/eco1.odb: $(2)/eco1.spef eco/eco1_repair.tcl $(ECO1_COMMON)
	rm -rf $$(@D)
	mkdir -p $$(@D)/reports
	ODB=$(2)/eco1.odb SPEF=$$< ADDED_CELLS=$(2)/added_cells.txt REPORTS_DIR=$$(@D)/reports \
		ROUTER_DRC=$(2)/reports/eco_drc.rpt \
		OUTPUT=$$@ ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
		$(ROUTER) -threads 8 -exit eco/eco1_repair.tcl 2>&1 | tee $$(@D)/repair.log
	cat $(2)/added_cells.txt $$$$(ls $$(@D)/reports/repair_added_cells.txt 2>/dev/null) | sort -u > $$(@D)/added_cells.txt

$(ECO1)/repair$(1)/eco1.spef: $(ECO1)/repair$(1)/eco1.odb eco/extract.tcl
	$$(call EXTRACT,$(ECO1)/repair$(1)/eco1.def,$$@)
endef

$(ECO1)/edit/added_cells.txt: $(ECO1)/edit/eco1.odb
	cp $(ECO1)/edit/reports/edit_added_cells.txt $@

$(ECO1)/edit/eco1.spef: $(ECO1)/edit/added_cells.txt

$(eval $(call repair_round,1,$(ECO1)/edit))
$(eval $(call repair_round,2,$(ECO1)/repair1))
ECO1_ROUTED := $(ECO1)/repair2

# the routed change timed on that extraction: every scene, and the paths
# through the new cells
$(ECO1)/timing.txt: $(ECO1_ROUTED)/eco1.spef eco/eco1_timing.tcl $(ECO1_COMMON)
	mkdir -p $(ECO1)/timing
	ODB=$(ECO1_ROUTED)/eco1.odb SPEF=$< ADDED_CELLS=$(ECO1_ROUTED)/added_cells.txt REPORTS_DIR=$(ECO1)/timing \
		$(ROUTER) -threads 8 -exit eco/eco1_timing.tcl 2>&1 | tee $(ECO1)/timing/timing.log
	grep '^timing' $(ECO1)/timing/timing.log > $@

# The frozen table of the sign-off configuration names the cells that the
# ECO removed. It is generated here and must equal the committed one.
$(ECO1)/frozen.toml: $(ECO1)/timing.txt eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO1)/difference/summary.txt $(ECO1)/edit/reports/removed_cells.txt > $@
	cmp $@ signoff/ceq_top_eco1.frozen.toml || \
		{ echo "eco1: signoff/ceq_top_eco1.frozen.toml differs from $@"; exit 1; }

# final views of the new layout, by the flow's last stage
$(ECO1)/final/6_final.gds: $(ECO1)/timing.txt $(ECO1)/frozen.toml $(FINAL_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO1_ROUTED)/eco1.odb $(@D)/5_route.odb
	cp $(BUILD)/eco/5_eco.sdc $(@D)/5_route.sdc
	$(call layout_flow,eco1/final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

$(ECO1)/final/final.png: $(ECO1)/final/6_final.gds flow/picture.tcl
	DEF=$(ECO1)/final/6_final.def IMAGE=$@ $(PICTURE) flow/picture.tcl

.PHONY: eco1 eco1-ci
eco1: $(ECO1)/final/6_final.gds $(ECO1)/final/final.png

# The ECO starts from the routed database of release 1.1, which make rebuilds
# from the frozen RTL and scripts. Its final DEF must be the release's.
.PHONY: check-release-1.1
check-release-1.1: $(BUILD)/final/6_final.gds
	cd $(BUILD) && sha256sum -c $(CURDIR)/eco/release_1_1.sha256

# CI: the ECO on the layout that CI routed, with the checks that the base's
# routed database gets, equivalence with the patched RTL, and the lock,
# design and bench checks of the ECO's configuration
ECO1_CHECKS := $(ECO1)/checks

eco1-ci: $(ECO1)/final/6_final.gds
	mkdir -p $(ECO1_CHECKS)
	for mode in func shift; do \
		MODE=$$mode ODB=$(ECO1_ROUTED)/eco1.odb REPORTS_DIR=$(ECO1_CHECKS) $(ROUTER) -threads 8 -exit flow/check_route.tcl || exit 1; \
	done 2>&1 | tee $(ECO1_CHECKS)/check_modes.log
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO1_CHECKS)/check_modes.log
	ODB=$(ECO1_ROUTED)/eco1.odb SDC=$(BUILD)/eco/5_eco.sdc ROUTER_DRC=$(ECO1_ROUTED)/reports/eco_drc.rpt \
		NETLIST=$(ECO1_CHECKS)/routed.v REPORTS_DIR=$(ECO1_CHECKS) \
		$(ROUTER) -threads 8 -exit flow/check_route.tcl 2>&1 | tee $(ECO1_CHECKS)/check_route.log
	$(EQUIVALENCE) $(ECO1_CHECKS)/routed.v $(ECO1)/equivalence $(ECO1_SRC)/rtl/files.copy.f
	signoff run signoff/ceq_top_eco1.toml -D build=$(BUILD) -j 8 --only lock,design,bench --out $(ECO1)/signoff_test

# hand-off views of the new layout and their read-backs, as for release 1.1
ECO1_VIEWS := $(ECO1)/views

eco1-views: $(ECO1)/final/6_final.gds
	RTL_FILE_LIST=$(ECO1_SRC)/rtl/files.copy.f $(MAKE) --no-print-directory views FINAL=$(ECO1)/final VIEWS=$(ECO1_VIEWS)

# clock insertion of the flat block at each corner, and the timing models'
# clock-tree paths against it
eco1-model-insertion: eco1-views
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(ECO1)/final/6_final.odb REPORTS_DIR=$(ECO1)/reports/insertion/$$corner \
			REPORT=$(ECO1)/reports/insertion/insertion_$$corner.rpt \
			$(ROUTER) -threads 4 -exit scripts/report_insertion.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-model-insertion MODEL_INSERTION_VIEWS=$(ECO1_VIEWS) \
		MODEL_INSERTION_REPORTS=$(ECO1)/reports MODEL_INSERTION_OUT=$(ECO1)/model_insertion

# the project's own checks on the new layout: a shift through every chain, the
# four-state run of the patched RTL, clock-tree slew and the floorplan
eco1-checks: eco1-views
	$(MAKE) --no-print-directory -k check-scan check-xprop check-clock-slew check-tm2 CHECKS=$(ECO1)/own_checks \
		SCAN_NETLIST=$(ECO1)/final/6_final.v SCAN_REPORT=$(ECO1)/edit/reports/scan_chains.txt \
		XPROP_RTL="$$(tr "\n" " " < $(ECO1_SRC)/rtl/files.copy.f)" CLOCK_SLEW_DEF=$(ECO1)/final/6_final.def \
		CLOCK_SLEW_SPEF_SLOW=$(ECO1_VIEWS)/ceq_top_slow.spef CLOCK_SLEW_SPEF_TYPICAL=$(ECO1_VIEWS)/work/ceq_top_nominal.spef \
		CLOCK_SLEW_SPEF_FAST=$(ECO1_VIEWS)/ceq_top_fast.spef TM2_GDS=$(ECO1)/final/6_final.gds
	DEF=$(ECO1)/final/6_final.def NETLIST=$(ECO1)/synth/ceq_top.v openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: eco1-views eco1-model-insertion eco1-checks

# where the ECO's cells went, for its run record
$(ECO1)/change.png: $(ECO1)/final/6_final.gds eco/change_picture.py
	$(PYTHON_EXE) eco/change_picture.py $(BUILD)/final/6_final.def $(ECO1)/final/6_final.def \
		$(ECO1_ROUTED)/added_cells.txt $(ECO1)/edit/reports/removed_cells.txt $@

.PHONY: eco1-picture
eco1-picture: $(ECO1)/change.png
