# The twelve-lane derivative. Its sources are those of the 16-lane release
# (the head's files with the patches in eco/eco2/ and axi_reset/) with the
# patches in lanes12/ applied after them, in a copy under the build folder: the
# lane count of the top, the bench and the model, and the stimulus of the
# saturation case, whose own limits on clipped chips fail at 12 lanes with the
# stimulus of 16. The copy's model generates every case's vectors at 12 lanes.
# The layout is made by the same rules and scripts as the 16-lane release's, in
# a build folder of its own, with the settings of flow/lanes12.mk.
LANES12 := $(BUILD)/lanes12
LANES12_SRC := $(LANES12)/src
LANES12_PATCHES := $(sort $(wildcard lanes12/*.patch))

# the derivative's make: every rule of this Makefile, on its own folder,
# settings and sources
LANES12_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES12) CONFIG_MK=flow/lanes12.mk ECO_THREADS=7 \
	RTL_LIST=$(LANES12_SRC)/rtl/files.copy.f RTL_FILE_LIST=$(LANES12_SRC)/rtl/files.copy.f \
	RANDOM_START_DESIGN=$(LANES12_SRC)/design.json FLOORPLAN_TARGETS=lanes12/floorplan_targets.tcl \
	SIGNOFF_CONFIG=signoff/ceq_top_lanes12.toml

.PHONY: lanes12-src
lanes12-src: $(LANES12_SRC)/design.json

$(LANES12_SRC)/inputs.sha256: $(SOURCE_FILES) $(SOURCE_PATCHES) $(LANES12_PATCHES) scripts/source_paths.py lanes12/lanes12.mk FORCE
	$(call inputs_sum)

# The 16-lane release's patches first, then the derivative's; the copy's model
# then writes every case's vectors at 12 lanes.
$(LANES12_SRC)/design.json: $(LANES12_SRC)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	cp --parents $(SOURCE_FILES) $(@D)
	for patch in $(SOURCE_PATCHES) $(LANES12_PATCHES); do \
		patch -d $(@D) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	grep -q '^  parameter int LANES = 12$$' $(@D)/rtl/ceq_top.sv
	cd $(@D) && python3 tests/gen_cases.py > gen_cases.log
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^|$(LANES12_SRC)/|' $(@D)/rtl/files.f > $(@D)/rtl/files.copy.f
	python3 scripts/source_paths.py $(LANES12_SRC) | sed 's|"flow/config.mk"|"flow/lanes12.mk"|' > $(@D)/design.copy.json
	grep -q '"flow/lanes12.mk"' $(@D)/design.copy.json
	mv $(@D)/design.copy.json $@

# the derivative's synthesis and layout stages, run by the same rules
LANES12_STAGES := synth floorplan place cts groute route eco final
.PHONY: $(addprefix lanes12-,$(LANES12_STAGES))
$(addprefix lanes12-,$(LANES12_STAGES)): lanes12-%: $(LANES12_SRC)/design.json
	$(LANES12_MAKE) $*

# CI: the derivative through the post-route stage, failing on it as on the
# 16-lane release (unconstrained endpoints, unmatched constraints, unrouted
# nets, the router's rule check, slack, equivalence with its own RTL at 12
# lanes), the floorplan check with its bad inputs, the pin places of release
# 2.2, the pin order of the 16-lane release with its bad input, the early
# sign-off, and the lock, design and bench checks of its configuration
.PHONY: lanes12-ci lanes12-layout lanes12-bad-rtl
lanes12-layout: $(LANES12_SRC)/design.json
	$(LANES12_MAKE) eco

lanes12-ci: lanes12-layout
	$(LANES12_MAKE) ci-flow check-floorplan check-floorplan-bad-input check-pin-places early SIGNOFF_VARS="-D build=$(BUILD)"
	$(MAKE) --no-print-directory check-pin-order check-pin-order-bad-input \
		PIN_ORDER_REFERENCE=$(BUILD)/place/placed.def PIN_ORDER_DEF=$(LANES12)/place/placed.def
	signoff run signoff/ceq_top_lanes12.toml -D build=$(BUILD) -j 8 --only lock,design,bench --out $(LANES12)/signoff_test

# A derivative built from 16-lane RTL must fail CI's checks of the derivative.
# The 16-lane release's layout is such a build: the derivative's floorplan
# check and its equivalence with the twelve-lane RTL must fail on it.
LANES12_BAD := $(LANES12)/bad_rtl

lanes12-bad-rtl: $(LANES12_SRC)/design.json $(BUILD)/place/placed.def $(BUILD)/final/6_final.gds
	rm -rf $(LANES12_BAD)
	mkdir -p $(LANES12_BAD)
	! $(MAKE) --no-print-directory check-floorplan CONFIG_MK=flow/lanes12.mk FLOORPLAN_TARGETS=lanes12/floorplan_targets.tcl \
		> $(LANES12_BAD)/floorplan.log 2>&1
	grep -q '^FAIL .*lanes' $(LANES12_BAD)/floorplan.log
	! $(EQUIVALENCE) $(BUILD)/final/6_final.v $(LANES12_BAD)/equivalence $(LANES12_SRC)/rtl/files.copy.f \
		> $(LANES12_BAD)/equivalence.log 2>&1
	grep -q '^equivalence: the netlist differs from the RTL' $(LANES12_BAD)/equivalence.log
	@echo "lanes12-bad-rtl: the derivative's checks failed on a layout of the 16-lane RTL"

# The project's own checks on the derivative's layout and sources: the
# constraints' exceptions, the four-state and random-start runs of its RTL, a
# shift through every chain, TopMetal2 spacing, clock-tree slew, the floorplan
# check, the pin places and the pin order against the 16-lane release. The formal proofs of
# the accumulator and the saturation counts take their units from the head's
# RTL, not from either release's copy, and run with the 16-lane release's
# checks alone.
.PHONY: lanes12-checks
lanes12-checks: $(LANES12_SRC)/design.json
	$(LANES12_MAKE) -k check-exceptions check-xprop check-random-start check-scan check-tm2 check-clock-slew check-floorplan \
		check-pin-places
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_REFERENCE=$(BUILD)/place/placed.def PIN_ORDER_DEF=$(LANES12)/place/placed.def

# hand-off views of the derivative in a folder of their own, read back as
# the 16-lane release's, and the timing models' clock-tree paths against the flat block
.PHONY: lanes12-views lanes12-model-insertion
lanes12-views: $(LANES12_SRC)/design.json
	$(LANES12_MAKE) views views-bad-spare-map

lanes12-model-insertion: $(LANES12_SRC)/design.json
	$(LANES12_MAKE) report-insertion check-model-insertion
