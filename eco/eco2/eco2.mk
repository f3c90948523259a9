# Release 2.1: the first metal-only ECO, on the routed database of release 2.0.
# The RTL, bench, vectors and model of release 2.0 stay as they are; the
# patches in eco/eco2/ are applied to a copy of them under the build folder.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_BASE_FILES := design.json rtl/files.f $(RTL) $(wildcard tb/*.sv) $(wildcard tests/cases/*.hex) \
	tests/gen_cases.py $(wildcard model/*.py)

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2)/synth/ceq_top.v

$(ECO2_SRC)/inputs.sha256: $(ECO2_BASE_FILES) $(ECO2_PATCHES) eco/eco2/source_paths.py FORCE
	$(call inputs_sum)

$(ECO2_SRC)/design.json: $(ECO2_SRC)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp --parents $(ECO2_BASE_FILES) $(@D)
	for patch in $(ECO2_PATCHES); do \
		patch -d $(@D) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^|$(ECO2_SRC)/|' $(@D)/rtl/files.f > $(@D)/rtl/files.copy.f
	python3 eco/eco2/source_paths.py $(ECO2_SRC) > $(@D)/design.copy.json
	mv $(@D)/design.copy.json $@

# The sum of the patched RTL's own files, so that a change of the bench alone
# leaves the synthesis and the proofs that use it as they are.
define rtl_sum
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE $(ECO2_SRC)/design.json,$^) $$(cat $(ECO2_SRC)/rtl/files.copy.f); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the patched RTL, synthesized with the settings of release 2.0
$(ECO2)/synth/inputs.sha256: $(ECO2_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	$(call rtl_sum,LANES=$(LANES))

$(ECO2)/synth/ceq_top.v: $(ECO2)/synth/inputs.sha256
	$(SYNTHESIZE) $@ $(ECO2_SRC)/rtl/files.copy.f $(LANES) 2>&1 | tee $(ECO2)/synth/synth.log

# The ECO starts from the routed database of release 2.0, which make rebuilds
# from the locked RTL and constraints and the unchanged scripts. Its final DEF
# must be the release's.
$(ECO2)/base/inputs.sha256: $(BUILD)/final/6_final.gds eco/eco2/release_2_0.sha256 FORCE
	$(call inputs_sum)

$(ECO2)/base/release_2_0.txt: $(ECO2)/base/inputs.sha256
	cd $(BUILD) && sha256sum -c $(CURDIR)/eco/eco2/release_2_0.sha256 | tee $(CURDIR)/$@.new
	mv $@.new $@

.PHONY: check-release-2.0
check-release-2.0: $(ECO2)/base/release_2_0.txt

# spare pins that the held wiring of release 2.0 shuts in
$(ECO2)/probe/inputs.sha256: $(ECO2)/base/release_2_0.txt eco/eco2/probe.tcl tools/tools.mk FORCE
	$(call inputs_sum)

$(ECO2)/probe/shut_in.txt: $(ECO2)/probe/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	DATABASE=$(BUILD)/final/6_final.odb REPORT=$@.new $(ROUTER) -threads 8 -exit eco/eco2/probe.tcl 2>&1 | tee $(@D)/probe.log
	mv $@.new $@

# the fix on the netlist of release 2.0, proved equal to the patched RTL
# before any layout work
ECO2_FIX := $(ECO2)/fix

$(ECO2_FIX)/inputs.sha256: $(ECO2)/probe/shut_in.txt eco/eco2/fix.tcl tools/tools.mk FORCE
	$(call inputs_sum)

$(ECO2_FIX)/fix.odb: $(ECO2_FIX)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -not -name 'equivalence*' -delete
	DATABASE=$(BUILD)/final/6_final.odb SHUT_IN=$(ECO2)/probe/shut_in.txt REPORT=$(@D)/fix.txt CHANGES=$(@D)/changes.tsv \
		NETLIST=$(@D)/fix.v PATCHED_DEF=$(@D)/fix.def OUTPUT=$@ \
		$(ROUTER) -threads 8 -exit eco/eco2/fix.tcl 2>&1 | tee $(@D)/fix.log

$(ECO2_FIX)/equivalence.sha256: $(ECO2_FIX)/fix.odb $(ECO2_SRC)/design.json tools/equivalence.sh FORCE
	$(call rtl_sum)

$(ECO2_FIX)/equivalence.txt: $(ECO2_FIX)/equivalence.sha256
	$(EQUIVALENCE) $(ECO2_FIX)/fix.v $(ECO2)/equivalence_fix $(ECO2_SRC)/rtl/files.copy.f 2>&1 | tail -5 > $@.new
	mv $@.new $@

# the metal-only route: the changed nets routed around every other wire, held
$(ECO2)/route/inputs.sha256: $(ECO2_FIX)/fix.odb $(ECO2_FIX)/equivalence.txt eco/eco2/route.tcl tools/tools.mk FORCE
	$(call inputs_sum)

$(ECO2)/route/scratch.def: $(ECO2)/route/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	DATABASE=$(ECO2_FIX)/fix.odb CHANGES=$(ECO2_FIX)/changes.tsv REPORTS_DIR=$(@D) OUTPUT=$@ \
		$(ROUTER) -threads 8 -exit eco/eco2/route.tcl 2>&1 | tee $(@D)/route.log

# the final layout: the patched DEF with the routed changed nets spliced in
ECO2_FINAL := $(ECO2)/final

$(ECO2_FINAL)/inputs.sha256: $(ECO2)/route/scratch.def eco/eco2/splice.py eco/eco2/final.tcl $(FINAL_INPUTS) FORCE
	$(call inputs_sum)

$(ECO2_FINAL)/6_final.gds: $(ECO2_FINAL)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	mkdir -p $(@D)/reports $(@D)/logs
	python3 eco/eco2/splice.py $(ECO2_FIX)/fix.def $(ECO2)/route/scratch.def $(ECO2_FIX)/changes.tsv $(@D)/6_final.def
	DEF=$(@D)/6_final.def OUTPUT=$(@D)/6_final.odb NETLIST=$(@D)/6_final.v REPORTS_DIR=$(@D)/reports \
		$(ROUTER) -threads 8 -exit eco/eco2/final.tcl 2>&1 | tee $(@D)/final.log
	cp $(BUILD)/final/6_final.sdc $(@D)/6_final.sdc
	$(call layout_flow,eco2/final,do-gds)

$(ECO2_FINAL)/6_final.def $(ECO2_FINAL)/6_final.v: $(ECO2_FINAL)/6_final.gds ;

$(ECO2_FINAL)/final.png: $(ECO2_FINAL)/6_final.gds flow/picture.tcl
	DEF=$(ECO2_FINAL)/6_final.def IMAGE=$@ $(PICTURE) flow/picture.tcl

# timing on sign-off's extraction, both corners and both modes, with every
# path through a changed net
$(ECO2)/timing/figures.txt: $(ECO2_FINAL)/6_final.gds eco/eco2/timing.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	ODB=$(ECO2_FINAL)/6_final.odb DEF=$(ECO2_FINAL)/6_final.def CHANGES=$(ECO2_FIX)/changes.tsv REPORTS_DIR=$(@D) \
		$(ROUTER) -threads 8 -exit eco/eco2/timing.tcl 2>&1 | tee $(ECO2)/timing.log

.PHONY: eco2 eco2-timing
eco2: $(ECO2)/synth/ceq_top.v $(ECO2_FINAL)/6_final.gds $(ECO2_FINAL)/final.png $(ECO2)/timing/figures.txt
eco2-timing: $(ECO2)/timing/figures.txt

# CI: the ECO on the layout that CI built, failing on it as on the base: the
# constraints of both modes, unrouted nets, the router's rule check, slack,
# equivalence with the patched RTL, the count of changed nets against the
# configuration's goal, the changed masks, and the lock, design and bench
# checks of the ECO's configuration
ECO2_CHECKS := $(ECO2)/checks

.PHONY: eco2-ci
eco2-ci: $(ECO2_FINAL)/6_final.gds $(ECO2)/timing/figures.txt
	mkdir -p $(ECO2_CHECKS)
	for mode in func shift; do \
		MODE=$$mode ODB=$(ECO2_FINAL)/6_final.odb REPORTS_DIR=$(ECO2_CHECKS) $(ROUTER) -threads 8 -exit flow/check_route.tcl || exit 1; \
	done 2>&1 | tee $(ECO2_CHECKS)/check_modes.log
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO2_CHECKS)/check_modes.log
	ODB=$(ECO2_FINAL)/6_final.odb SDC=$(ECO2_FINAL)/6_final.sdc ROUTER_DRC=$(ECO2_FINAL)/reports/eco_drc.rpt \
		NETLIST=$(ECO2_CHECKS)/routed.v REPORTS_DIR=$(ECO2_CHECKS) \
		$(ROUTER) -threads 8 -exit flow/check_route.tcl 2>&1 | tee $(ECO2_CHECKS)/check_route.log
	$(EQUIVALENCE) $(ECO2_CHECKS)/routed.v $(ECO2)/equivalence $(ECO2_SRC)/rtl/files.copy.f
	python3 eco/eco2/netlist_changes.py $(BUILD)/final/6_final.v $(ECO2_FINAL)/6_final.v signoff/ceq_top_eco2.toml \
		| tee $(ECO2_CHECKS)/netlist_changes.txt
	$(MAKE) --no-print-directory masks BASE_GDS=$(BUILD)/final/6_final.gds ECO_GDS=$(ECO2_FINAL)/6_final.gds \
		MASKS_OUT=$(ECO2)/masks.txt
	signoff run signoff/ceq_top_eco2.toml -D build=$(BUILD) -j 8 --only lock,design,bench --out $(ECO2)/signoff_test

# hand-off views of release 2.1 and their read-backs, as for release 2.0
ECO2_VIEWS := $(ECO2)/views

.PHONY: eco2-views eco2-model-insertion eco2-checks
eco2-views: $(ECO2_FINAL)/6_final.gds $(ECO2_VIEWS)/ceq_top_masks.txt
	RTL_FILE_LIST=$(ECO2_SRC)/rtl/files.copy.f $(MAKE) --no-print-directory views views-bad-spare-map \
		FINAL=$(ECO2_FINAL) VIEWS=$(ECO2_VIEWS)

# the list of changed masks, made again when either layout is
$(ECO2_VIEWS)/ceq_top_masks.txt: $(BUILD)/final/6_final.gds $(ECO2_FINAL)/6_final.gds scripts/compare_masks.py
	$(MAKE) --no-print-directory masks BASE_GDS=$(BUILD)/final/6_final.gds ECO_GDS=$(ECO2_FINAL)/6_final.gds \
		MASKS_OUT=$@

# clock insertion of the flat block at each corner, and the timing models'
# clock-tree paths against it
eco2-model-insertion: eco2-views
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(ECO2_FINAL)/6_final.odb REPORTS_DIR=$(ECO2)/reports/insertion/$$corner \
			REPORT=$(ECO2)/reports/insertion/insertion_$$corner.rpt \
			$(ROUTER) -threads 4 -exit scripts/report_insertion.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-model-insertion MODEL_INSERTION_VIEWS=$(ECO2_VIEWS) \
		MODEL_INSERTION_REPORTS=$(ECO2)/reports MODEL_INSERTION_OUT=$(ECO2)/model_insertion

# the project's own checks on the new layout: a shift through every chain, the
# four-state and random-start runs of the patched RTL, clock-tree slew and
# TopMetal2 spacing
eco2-checks: eco2-views
	$(MAKE) --no-print-directory -k check-scan check-xprop check-random-start check-clock-slew check-tm2 \
		CHECKS=$(ECO2)/own_checks SCAN_NETLIST=$(ECO2_FINAL)/6_final.v \
		XPROP_RTL="$$(tr "\n" " " < $(ECO2_SRC)/rtl/files.copy.f)" \
		RANDOM_START_RTL="$$(tr "\n" " " < $(ECO2_SRC)/rtl/files.copy.f)" RANDOM_START_DESIGN=$(ECO2_SRC)/design.json \
		CLOCK_SLEW_DEF=$(ECO2_FINAL)/6_final.def \
		CLOCK_SLEW_SPEF_SLOW=$(ECO2_VIEWS)/ceq_top_slow.spef CLOCK_SLEW_SPEF_TYPICAL=$(ECO2_VIEWS)/work/ceq_top_nominal.spef \
		CLOCK_SLEW_SPEF_FAST=$(ECO2_VIEWS)/ceq_top_fast.spef TM2_GDS=$(ECO2_FINAL)/6_final.gds

# where the fix went: the used spares and the wires of the changed nets
.PHONY: eco2-picture
eco2-picture: eco2-views
	$(PYTHON_EXE) eco/eco2/picture.py $(ECO2_FINAL)/6_final.def $(ECO2_FIX)/changes.tsv $(ECO2_VIEWS)/ceq_top_spares.tsv \
		$(ECO2)/fix.png

# The stage's own checks must fail on bad inputs: a nets_rerouted goal one
# below the count, a scratch route that lost a changed net, a changed net with
# wire on Metal5, and a final layout with one wire of a changed net moved onto
# another net's track.
ECO2_BAD := $(ECO2)/bad

.PHONY: eco2-bad-inputs
eco2-bad-inputs: $(ECO2_FINAL)/6_final.gds
	rm -rf $(ECO2_BAD)
	mkdir -p $(ECO2_BAD)
	sed -E '/figure = "nets_rerouted"/ { n; s/max = ([0-9]+)/echo "max = $$((\1 - 1))"/e }' signoff/ceq_top_eco2.toml > $(ECO2_BAD)/goal.toml
	! cmp -s signoff/ceq_top_eco2.toml $(ECO2_BAD)/goal.toml
	! python3 eco/eco2/netlist_changes.py $(BUILD)/final/6_final.v $(ECO2_FINAL)/6_final.v $(ECO2_BAD)/goal.toml > $(ECO2_BAD)/goal.log 2>&1
	grep -q 'the goal allows .* rerouted nets, the netlists differ in' $(ECO2_BAD)/goal.log
	awk '/^NETS / { inside = 1 } inside && /^    - eco2_clip0_event / { skip = 1; next } skip && /^    - / { skip = 0 } !skip' \
		$(ECO2)/route/scratch.def > $(ECO2_BAD)/scratch.def
	! python3 eco/eco2/splice.py $(ECO2_FIX)/fix.def $(ECO2_BAD)/scratch.def $(ECO2_FIX)/changes.tsv $(ECO2_BAD)/final.def \
		> $(ECO2_BAD)/splice.log 2>&1
	grep -q 'eco2_clip0_event is not in the scratch route' $(ECO2_BAD)/splice.log
	{ cat $(ECO2_FIX)/changes.tsv; printf 'u_core_regs.request_data\\[3\\]\ttapped\t\t\n'; } > $(ECO2_BAD)/changes.tsv
	! DATABASE=$(ECO2_FIX)/fix.odb CHANGES=$(ECO2_BAD)/changes.tsv REPORTS_DIR=$(ECO2_BAD) OUTPUT=$(ECO2_BAD)/route.def \
		$(ROUTER) -threads 8 -exit eco/eco2/route.tcl > $(ECO2_BAD)/route.log 2>&1
	grep -q 'runs above Metal4 and would lose that wire' $(ECO2_BAD)/route.log
	python3 eco/eco2/bad_wire.py $(ECO2_FINAL)/6_final.def eco2_clip0_event $(ECO2_BAD)/short.def
	mkdir -p $(ECO2_BAD)/short
	! DEF=$(ECO2_BAD)/short.def OUTPUT=$(ECO2_BAD)/short/short.odb NETLIST=$(ECO2_BAD)/short/short.v REPORTS_DIR=$(ECO2_BAD)/short \
		$(ROUTER) -threads 8 -exit eco/eco2/final.tcl > $(ECO2_BAD)/short/final.log 2>&1
	grep -q 'final: [0-9]* rule violations' $(ECO2_BAD)/short/final.log
	@echo "eco2-bad-inputs: the checks failed on all four bad inputs"
