VIEWS := $(BUILD)/views
FINAL := $(BUILD)/final
VIEW_FILES := ceq_top.gds ceq_top.def ceq_top.v ceq_top.lef ceq_top_slow.lib ceq_top_fast.lib \
	ceq_top_slow.spef ceq_top_fast.spef func.sdc shift.sdc ceq_top_spares.tsv

# Each read-back runs in a session of its own. The READBACK_ variables point
# a read-back at another file, to see it fail on a bad one.
READBACK := $(VIEWS)/readback
READBACK_LEF ?= $(VIEWS)/ceq_top.lef
READBACK_SLOW_LIB ?= $(VIEWS)/ceq_top_slow.lib
READBACK_FAST_LIB ?= $(VIEWS)/ceq_top_fast.lib
READBACK_NETLIST ?= $(VIEWS)/ceq_top.v
READBACK_SPARES ?= $(VIEWS)/ceq_top_spares.tsv
READBACKS := abstract.txt model_slow.txt model_fast.txt equivalence.txt spares.txt

.PHONY: views signoff
views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(addprefix $(READBACK)/,$(READBACKS))

# the final stage writes its database with the GDS
$(FINAL)/6_final.odb: $(FINAL)/6_final.gds ;

# layout, netlist and constraints as built
$(VIEWS)/ceq_top.gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ceq_top.def: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $(FINAL)/6_final.def $@

$(VIEWS)/ceq_top.v: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $(FINAL)/6_final.v $@

# constraints of each mode with the port budgets written out, read back in a
# session of their own to the same worst slacks
$(VIEWS)/sums/sdc_func.sha256 $(VIEWS)/sums/sdc_shift.sha256: $(VIEWS)/sums/sdc_%.sha256: \
		$(FINAL)/6_final.odb $(VIEWS)/ceq_top_slow.spef constraints/%.sdc flow/views_sdc.tcl FORCE
	$(call inputs_sum,$*)

$(VIEWS)/func.sdc $(VIEWS)/shift.sdc: $(VIEWS)/%.sdc: $(VIEWS)/sums/sdc_%.sha256
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	DATABASE=$(FINAL)/6_final.odb SPEF=$(VIEWS)/ceq_top_slow.spef SDC=constraints/$*.sdc OUTPUT=$(VIEWS)/work/$*.sdc \
		$(ROUTER) -threads 4 -exit flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$*.log
	DATABASE=$(FINAL)/6_final.odb SPEF=$(VIEWS)/ceq_top_slow.spef SDC=$(VIEWS)/work/$*.sdc \
		$(ROUTER) -threads 4 -exit flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$*_readback.log
	grep '^worst slack' $(VIEWS)/logs/sdc_$*.log > $(VIEWS)/work/$*_slack.txt
	grep '^worst slack' $(VIEWS)/logs/sdc_$*_readback.log > $(VIEWS)/work/$*_slack_readback.txt
	test $$(wc -l < $(VIEWS)/work/$*_slack.txt) -eq 2
	cmp $(VIEWS)/work/$*_slack.txt $(VIEWS)/work/$*_slack_readback.txt
	! grep -n -e at_mean_arrival -e '^source' $(VIEWS)/work/$*.sdc
	cp $(VIEWS)/work/$*.sdc $@

# abstract with the supply pins
$(VIEWS)/sums/abstract.sha256: $(FINAL)/6_final.odb flow/views_abstract.tcl FORCE
	$(call inputs_sum)

$(VIEWS)/ceq_top.lef: $(VIEWS)/sums/abstract.sha256
	@mkdir -p $(VIEWS)/logs
	DATABASE=$(FINAL)/6_final.odb LEF=$@ \
		$(ROUTER) -threads 4 -exit flow/views_abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

# parasitics, nominal and at both corners
$(VIEWS)/sums/parasitics.sha256: $(FINAL)/6_final.odb flow/views_parasitics.tcl FORCE
	$(call inputs_sum)

$(VIEWS)/ceq_top_slow.spef $(VIEWS)/ceq_top_fast.spef &: $(VIEWS)/sums/parasitics.sha256
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	DATABASE=$(FINAL)/6_final.odb NOMINAL_SPEF=$(VIEWS)/work/ceq_top_nominal.spef \
		SLOW_SPEF=$(VIEWS)/ceq_top_slow.spef FAST_SPEF=$(VIEWS)/ceq_top_fast.spef \
		$(ROUTER) -threads 4 -exit flow/views_parasitics.tcl 2>&1 | tee $(VIEWS)/logs/parasitics.log

# timing models, each corner in a session of its own, from the functional
# constraints without their input driver and with scan_en timed as in the flow
$(VIEWS)/work/model_func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS)/sums/timing_slow.sha256 $(VIEWS)/sums/timing_fast.sha256: $(VIEWS)/sums/timing_%.sha256: \
		$(FINAL)/6_final.odb $(VIEWS)/ceq_top_%.spef $(VIEWS)/work/model_func.sdc flow/views_timing.tcl FORCE
	$(call inputs_sum,$*)

$(VIEWS)/ceq_top_slow.lib $(VIEWS)/ceq_top_fast.lib: $(VIEWS)/ceq_top_%.lib: $(VIEWS)/sums/timing_%.sha256
	@mkdir -p $(VIEWS)/logs
	CORNER=$* DATABASE=$(FINAL)/6_final.odb SPEF=$(VIEWS)/ceq_top_$*.spef SDC=$(VIEWS)/work/model_func.sdc \
		SCAN_EN_FREE=1 LIBERTY=$@ $(ROUTER) -threads 4 -exit flow/views_timing.tcl 2>&1 | tee $(VIEWS)/logs/timing_$*.log

# Spare cells with the tie or net of each input and the worst setup slack of the
# endpoints near each, at the slow corner in the functional mode.
$(VIEWS)/sums/spares.sha256: $(FINAL)/6_final.odb $(VIEWS)/ceq_top_slow.spef $(VIEWS)/func.sdc flow/views_spares.tcl FORCE
	$(call inputs_sum)

$(VIEWS)/ceq_top_spares.tsv: $(VIEWS)/sums/spares.sha256
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	DATABASE=$(FINAL)/6_final.odb SPEF=$(VIEWS)/ceq_top_slow.spef SDC=$(VIEWS)/func.sdc OUTPUT=$(VIEWS)/work/spares.tsv \
		$(ROUTER) -threads 4 -exit flow/views_spares.tcl 2>&1 | tee $(VIEWS)/logs/spares.log
	mv $(VIEWS)/work/spares.tsv $@

# abstract: size of the die, pins by edge and layer, supply pins, obstructions, antenna figures
$(READBACK)/sums/abstract.sha256: $(READBACK_LEF) $(VIEWS)/ceq_top.def $(VIEWS)/ceq_top.v flow/place.mk \
		flow/views_readback.tcl FORCE
	$(call inputs_sum)

$(READBACK)/abstract.txt: $(READBACK)/sums/abstract.sha256
	@mkdir -p $(READBACK)/logs
	LEF=$(READBACK_LEF) DEF=$(VIEWS)/ceq_top.def NETLIST=$(VIEWS)/ceq_top.v \
		openroad -no_splash -exit flow/views_readback.tcl 2>&1 | tee $(READBACK)/logs/abstract.log
	grep -q '^abstract read-back: passed' $(READBACK)/logs/abstract.log
	cp $(READBACK)/logs/abstract.log $@

# boundary slacks of the flat routed block under the hand-off constraints
$(READBACK)/sums/boundary_slow.sha256 $(READBACK)/sums/boundary_fast.sha256: $(READBACK)/sums/boundary_%.sha256: \
		$(FINAL)/6_final.odb $(VIEWS)/ceq_top_%.spef $(VIEWS)/func.sdc flow/views_boundary.tcl FORCE
	$(call inputs_sum,$*)

$(READBACK)/boundary_slow.txt $(READBACK)/boundary_fast.txt: $(READBACK)/boundary_%.txt: $(READBACK)/sums/boundary_%.sha256
	@mkdir -p $(READBACK)/logs $(READBACK)/work
	CORNER=$* DATABASE=$(FINAL)/6_final.odb SPEF=$(VIEWS)/ceq_top_$*.spef SDC=$(VIEWS)/func.sdc \
		WORK=$(READBACK)/work OUTPUT=$@ $(ROUTER) -threads 4 -exit flow/views_boundary.tcl 2>&1 \
		| tee $(READBACK)/logs/boundary_$*.log

# The same slacks from the timing model of each corner, instantiated as a
# macro in a wrapper. The fast model is also held below the slow one.
define model_readback
	@mkdir -p $(READBACK)/logs $(READBACK)/work
	CORNER=$(1) LEF=$(READBACK_LEF) LIBERTY=$(2) NETLIST=$(VIEWS)/ceq_top.v SDC=$(VIEWS)/func.sdc \
		FLAT=$(READBACK)/boundary_$(1).txt WORK=$(READBACK)/work OUTPUT=$@ $(3) \
		openroad -no_splash -exit flow/views_model.tcl 2>&1 | tee $(READBACK)/logs/model_$(1).log
	grep -q '^model read-back at $(1): passed' $(READBACK)/logs/model_$(1).log
endef

$(READBACK)/sums/model_slow.sha256: $(READBACK_LEF) $(READBACK_SLOW_LIB) $(VIEWS)/ceq_top.v $(VIEWS)/func.sdc \
		$(READBACK)/boundary_slow.txt flow/views_model.tcl FORCE
	$(call inputs_sum,slow)

$(READBACK)/model_slow.txt: $(READBACK)/sums/model_slow.sha256
	$(call model_readback,slow,$(READBACK_SLOW_LIB))

$(READBACK)/sums/model_fast.sha256: $(READBACK_LEF) $(READBACK_FAST_LIB) $(VIEWS)/ceq_top.v $(VIEWS)/func.sdc \
		$(READBACK)/boundary_fast.txt $(READBACK)/model_slow.txt flow/views_model.tcl FORCE
	$(call inputs_sum,fast)

$(READBACK)/model_fast.txt: $(READBACK)/sums/model_fast.sha256
	$(call model_readback,fast,$(READBACK_FAST_LIB),SLOWER=$(READBACK)/model_slow.txt)

# the hand-off netlist proven equal to the RTL, as in CI
$(READBACK)/sums/equivalence.sha256: $(READBACK_NETLIST) rtl/files.f $(RTL) $(EQUIVALENCE) FORCE
	$(call inputs_sum)

$(READBACK)/equivalence.txt: $(READBACK)/sums/equivalence.sha256
	@mkdir -p $(READBACK)/logs
	$(EQUIVALENCE) $(READBACK_NETLIST) $(READBACK)/equivalence 2>&1 | tee $(READBACK)/logs/equivalence.log
	sha256sum $(READBACK_NETLIST) > $@

# the spare map against the hand-off DEF: names, cells, places, ties and counts
$(READBACK)/sums/spares.sha256: $(READBACK_SPARES) $(VIEWS)/ceq_top.def flow/views_spares_readback.tcl FORCE
	$(call inputs_sum)

$(READBACK)/spares.txt: $(READBACK)/sums/spares.sha256
	@mkdir -p $(READBACK)/logs
	MAP=$(READBACK_SPARES) DEF=$(VIEWS)/ceq_top.def \
		openroad -no_splash -exit flow/views_spares_readback.tcl 2>&1 | tee $(READBACK)/logs/spares.log
	grep -q '^spare map read-back: passed' $(READBACK)/logs/spares.log
	cp $(READBACK)/logs/spares.log $@

# a spare map with one cell moved by a site, one with an input tied the other
# way, and one with a free cell marked as used
spare_map_readback = MAP=$(1) DEF=$(VIEWS)/ceq_top.def openroad -no_splash -exit flow/views_spares_readback.tcl > $(2) 2>&1

.PHONY: views-bad-spare-map
views-bad-spare-map: $(VIEWS)/ceq_top_spares.tsv $(VIEWS)/ceq_top.def
	@mkdir -p $(READBACK)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "spare_error0_nand0" { $$4 = sprintf("%.3f", $$4 + 0.48) } 1' $< > $(READBACK)/bad/spare_moved.tsv
	sed -E '/^spare_error0_nand0\t/ s/A=low/A=high/' $< > $(READBACK)/bad/spare_tie.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "spare_error0_nand0" { $$9 = "used" } 1' $< > $(READBACK)/bad/spare_use.tsv
	! cmp -s $< $(READBACK)/bad/spare_moved.tsv
	! cmp -s $< $(READBACK)/bad/spare_tie.tsv
	! cmp -s $< $(READBACK)/bad/spare_use.tsv
	! $(call spare_map_readback,$(READBACK)/bad/spare_moved.tsv,$(READBACK)/bad/spare_moved.log)
	grep -q '^FAIL spare_error0_nand0 .*wrong place' $(READBACK)/bad/spare_moved.log
	! $(call spare_map_readback,$(READBACK)/bad/spare_tie.tsv,$(READBACK)/bad/spare_tie.log)
	grep -q '^FAIL spare_error0_nand0 has the inputs' $(READBACK)/bad/spare_tie.log
	! $(call spare_map_readback,$(READBACK)/bad/spare_use.tsv,$(READBACK)/bad/spare_use.log)
	grep -q '^FAIL spare_error0_nand0 is used in the map, free in the layout' $(READBACK)/bad/spare_use.log
	@echo "views-bad-spare-map: the read-back failed on all three bad maps"

# bad inputs, on each of which one read-back must fail
.PHONY: views-bad-inputs
views-bad-inputs: views-bad-spare-map $(VIEWS)/ceq_top.lef $(VIEWS)/ceq_top.v $(VIEWS)/ceq_top_slow.spef $(VIEWS)/ceq_top_fast.spef \
		$(VIEWS)/work/model_func.sdc
	python3 scripts/views_bad_inputs.py $(VIEWS) $(READBACK)/bad
	DATABASE=$(FINAL)/6_final.odb SLOW_SPEF=$(VIEWS)/ceq_top_slow.spef FAST_SPEF=$(VIEWS)/ceq_top_fast.spef \
		SDC=$(VIEWS)/work/model_func.sdc SCAN_EN_FREE=1 LIBERTY=$(READBACK)/bad/two_corners_fast.lib \
		$(ROUTER) -threads 4 -exit scripts/views_bad_model.tcl

# Sign-off of the 16-lane release and of the derivative: both layouts, then on
# each the views, the sign-off command and the project's own checks, each even
# where an earlier one failed. make -n runs every line that calls make, so the
# sign-off command stands on a line of its own.
SIGNOFF_FAILURES := $(BUILD)/signoff_target/failures

signoff: layouts
	@mkdir -p $(dir $(SIGNOFF_FAILURES))
	rm -f $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory views || echo views >> $(SIGNOFF_FAILURES)
	signoff run signoff/ceq_top.toml -j 8 || echo "signoff run ceq_top" >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory -k checks || echo checks >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory report-insertion check-model-insertion || echo "model insertion" >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory lanes12-views || echo "derivative views" >> $(SIGNOFF_FAILURES)
	signoff run signoff/ceq_top_lanes12.toml -j 8 || echo "signoff run ceq_top_lanes12" >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory -k lanes12-checks || echo "derivative checks" >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory lanes12-model-insertion || echo "derivative model insertion" >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "make signoff: failed: $$(paste -sd, $(SIGNOFF_FAILURES))"; exit 1; fi
	@echo "make signoff: passed"
