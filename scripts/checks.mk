include tools/sim.mk

CHECKS := $(BUILD)/checks
PYTHON_EXE ?= python3

.PHONY: checks check-exceptions check-xprop check-random-start check-scan check-tm2 check-clock-slew check-clock-slew-bad-input
checks: check-exceptions check-xprop check-random-start check-scan check-tm2 check-clock-slew check-pin-places

# no timing exception on the gather, reduction or error broadcast, in any mode
EXCEPTION_SDC ?= $(wildcard constraints/*.sdc)

check-exceptions: $(BUILD)/synth/ceq_top.v
	@test -n "$(EXCEPTION_SDC)" || { echo "check-exceptions: FAIL no constraints"; exit 1; }
	status=0; \
	for sdc in $(EXCEPTION_SDC); do \
	  SDC=$$sdc NETLIST=$< sta -threads 1 -no_splash -exit scripts/check_exceptions.tcl || status=1; \
	done; \
	exit $$status

# four states from an unknown start, resets at their minimum lengths
XPROP_RTL ?= $(RTL)

check-xprop:
	scripts/check_xprop.sh $(CHECKS)/xprop '$(call simulate,$(CHECKS)/xprop/files.f,ceq_xprop_tb)' $(XPROP_RTL)

# every bench run from a random start of the design, at each seed
RANDOM_START_RTL ?= $(RTL)
RANDOM_START_SEEDS ?= 3 11

check-random-start:
	scripts/check_random_start.sh $(CHECKS)/random_start \
	  '$(call simulate_random_start,$(CHECKS)/random_start/files.f,ceq_tb,ceq_top,$$seed)' \
	  '$(RANDOM_START_SEEDS)' $(RANDOM_START_RTL)

# a shift through every chain of the final netlist, else of the placed one
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/6_final.v) $(CHECKS)/scan/placed.v)
SCAN_REPORT ?= $(BUILD)/place/reports/scan_chains.txt

$(CHECKS)/scan/placed.v: $(BUILD)/place/3_place.odb
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(ROUTER) -threads 1 -no_splash -exit scripts/check_scan_shift.tcl

check-scan: $(SCAN_NETLIST)
	scripts/check_scan_shift.sh $(CHECKS)/scan '$(call simulate,$(CHECKS)/scan/files.f,ceq_scan_tb)' $(SCAN_NETLIST) $(SCAN_REPORT)

# TopMetal2 spacing beside wide lines (TM2.bR)
TM2_GDS ?= $(BUILD)/final/6_final.gds

check-tm2: $(TM2_GDS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_GDS)

# Slew at every pin of the clock trees of the final layout, against the
# constraints' clock-path limit, at each corner and in each mode. The slow and
# fast parasitics are the hand-off views', and the typical ones their nominal
# extraction.
CLOCK_SLEW_DEF ?= $(BUILD)/final/6_final.def
CLOCK_SLEW_SPEF_SLOW ?= $(BUILD)/views/ceq_top_slow.spef
CLOCK_SLEW_SPEF_TYPICAL ?= $(BUILD)/views/work/ceq_top_nominal.spef
CLOCK_SLEW_SPEF_FAST ?= $(BUILD)/views/ceq_top_fast.spef
CLOCK_SLEW_RUNS := slow:$(CLOCK_SLEW_SPEF_SLOW) typical:$(CLOCK_SLEW_SPEF_TYPICAL) fast:$(CLOCK_SLEW_SPEF_FAST)

check_clock_slew = CORNER=$(1) MODE=$(2) DEF=$(3) SPEF=$(4) $(5) \
	openroad -threads 1 -no_splash -exit scripts/check_clock_slew.tcl > $(CHECKS)/clock_slew/$(6).log 2>&1

check-clock-slew: $(CLOCK_SLEW_SPEF_SLOW) $(CLOCK_SLEW_SPEF_FAST)
	@mkdir -p $(CHECKS)/clock_slew
	status=0; \
	for run in $(CLOCK_SLEW_RUNS); do \
	  corner=$${run%%:*}; \
	  for mode in func shift; do \
	    $(call check_clock_slew,$$corner,$$mode,$(CLOCK_SLEW_DEF),$${run#*:},,$${corner}_$$mode) || status=1; \
	    grep -e '^FAIL' -e ' worst ' -e ' checked ' -e '^check-clock-slew' $(CHECKS)/clock_slew/$${corner}_$$mode.log; \
	  done; \
	done; \
	exit $$status

# The check must fail on a limit below the tree's slews, and on a layout whose
# core clock tree is cut from its port.
check-clock-slew-bad-input: $(CLOCK_SLEW_SPEF_SLOW)
	@mkdir -p $(CHECKS)/clock_slew/bad
	! $(call check_clock_slew,slow,func,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF_SLOW),CLOCK_SLEW_LIMIT=0.05,bad/low_limit)
	grep -q 'pins over the clock-path limit' $(CHECKS)/clock_slew/bad/low_limit.log
	sed -E 's/^( *- clk \( PIN clk \)) .*(\+ USE CLOCK)/\1 \2/' $(CLOCK_SLEW_DEF) > $(CHECKS)/clock_slew/bad/cut.def
	! cmp -s $(CLOCK_SLEW_DEF) $(CHECKS)/clock_slew/bad/cut.def
	! $(call check_clock_slew,slow,func,$(CHECKS)/clock_slew/bad/cut.def,$(CLOCK_SLEW_SPEF_SLOW),,bad/cut_tree)
	grep -q 'not reached from a clock port' $(CHECKS)/clock_slew/bad/cut_tree.log
	@echo "check-clock-slew-bad-input: the check failed on both bad inputs"

# The floorplan check reads the flow's settings as make reads them for the
# configuration (CONFIG_MK), and holds the placed design to the configuration's
# targets (FLOORPLAN_TARGETS).
FLOORPLAN_TARGETS ?= scripts/floorplan_targets.tcl
FLOORPLAN_CHECKS = $(CHECKS)/floorplan

floorplan_settings = mkdir -p $(FLOORPLAN_CHECKS) && \
	$(MAKE) -s --no-print-directory -f scripts/print_settings.mk CONFIG_MK=$(CONFIG_MK) > $(FLOORPLAN_CHECKS)/settings.sh
check_floorplan = (. $(FLOORPLAN_CHECKS)/settings.sh && DEF=$(1) NETLIST=$(BUILD)/synth/ceq_top.v FLOORPLAN_TARGETS=$(2) \
	openroad -no_splash -exit scripts/check_floorplan.tcl)

# The check must fail on a placed layout with one spare cell taken out, on one
# with a spare cell moved onto a capture flop in a delay-line channel, on one
# with chip buffer 0 moved west over the top of the gather band, where its
# keep-out covers the mouth of the top delay-line channel, and on targets that
# ask for one lane more.
.PHONY: check-floorplan-bad-input
check-floorplan-bad-input: $(BUILD)/place/placed.def
	$(floorplan_settings)
	awk -v cell=spare_error0_nand1 '/^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } $$1 == "-" && $$2 == cell { next } \
		{ gsub("[(] " cell " [A-Za-z0-9_]+ [)] ?", "") } 1' $< > $(FLOORPLAN_CHECKS)/spare_removed.def
	! cmp -s $< $(FLOORPLAN_CHECKS)/spare_removed.def
	! $(call check_floorplan,$(FLOORPLAN_CHECKS)/spare_removed.def,$(FLOORPLAN_TARGETS)) > $(FLOORPLAN_CHECKS)/spare_removed.log 2>&1
	grep -q '^FAIL spare cluster error0 has 1 cells of kind nand, not 2' $(FLOORPLAN_CHECKS)/spare_removed.log
	place=$$(awk '$$1 == "-" && $$2 ~ /^u_delay_line/ && / FIXED / { for (i = 1; i < NF; i++) if ($$i == "(") { print $$(i + 1), $$(i + 2); exit } }' $<); \
	test -n "$$place"; \
	awk -v cell=spare_error0_nand1 -v place="$$place" 'BEGIN { split(place, at, " ") } \
		$$1 == "-" && $$2 == cell { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) = at[1]; $$(i + 2) = at[2]; break } } 1' \
		$< > $(FLOORPLAN_CHECKS)/spare_in_channel.def
	! cmp -s $< $(FLOORPLAN_CHECKS)/spare_in_channel.def
	! $(call check_floorplan,$(FLOORPLAN_CHECKS)/spare_in_channel.def,$(FLOORPLAN_TARGETS)) > $(FLOORPLAN_CHECKS)/spare_in_channel.log 2>&1
	grep -q '^FAIL spare spare_error0_nand1 lies in the macro channel' $(FLOORPLAN_CHECKS)/spare_in_channel.log
	awk 'function place(  j) { for (j = 1; j < NF; j++) if ($$j == "(") return j + 1 } \
		NR == FNR && $$1 == "-" && $$2 == "gather" && $$3 == "(" { band = $$4 } \
		NR == FNR && $$3 == "RM_IHPSG13_1P_64x64_c2_bm_bist" { i = place(); if ($$(i + 3) == "N" && $$(i + 1) > top) top = $$(i + 1) } \
		NR == FNR { next } \
		$$2 ~ /^u_chip_buf0\./ && $$3 == "RM_IHPSG13_2P_256x32_c2_bm_bist" { \
			if (band == "" || top == "") exit 1; i = place(); $$i = band; if (top < $$(i + 1)) $$(i + 1) = top } 1' \
		$< $< > $(FLOORPLAN_CHECKS)/buffer_on_band.def
	! cmp -s $< $(FLOORPLAN_CHECKS)/buffer_on_band.def
	! $(call check_floorplan,$(FLOORPLAN_CHECKS)/buffer_on_band.def,$(FLOORPLAN_TARGETS)) > $(FLOORPLAN_CHECKS)/buffer_on_band.log 2>&1
	grep -q '^FAIL the mouth .* of the channel of .* lies in the keep-out .* of u_chip_buf0\.' $(FLOORPLAN_CHECKS)/buffer_on_band.log
	grep -q '^FAIL [0-9]* of [0-9]* rows of the gather band lie in macro keep-outs, the first .* of u_chip_buf0\.' \
		$(FLOORPLAN_CHECKS)/buffer_on_band.log
	printf 'source %s\nset lanes [expr {$$lanes + 1}]\n' $(abspath $(FLOORPLAN_TARGETS)) > $(FLOORPLAN_CHECKS)/lane_more.tcl
	! $(call check_floorplan,$<,$(FLOORPLAN_CHECKS)/lane_more.tcl) > $(FLOORPLAN_CHECKS)/lane_more.log 2>&1
	grep -q '^FAIL [0-9]* lanes found by name, not [0-9]*$$' $(FLOORPLAN_CHECKS)/lane_more.log
	@echo "check-floorplan-bad-input: the check failed on all four bad inputs"

# The signal pins of a placed layout along each edge, in the order of the
# reference layout's. The derivative's make names the 16-lane release's placed
# layout as the reference.
PIN_ORDER_REFERENCE ?= $(BUILD)/place/placed.def
PIN_ORDER_DEF ?= $(BUILD)/place/placed.def

.PHONY: check-pin-order check-pin-order-bad-input
check-pin-order: $(PIN_ORDER_REFERENCE) $(PIN_ORDER_DEF)
	$(PYTHON_EXE) scripts/compare_pin_order.py $(PIN_ORDER_REFERENCE) $(PIN_ORDER_DEF)

# The comparison must fail on a copy of the layout with two west pins swapped.
check-pin-order-bad-input: $(PIN_ORDER_DEF)
	@mkdir -p $(CHECKS)/pin_order
	awk -v first='fe_data[0]' -v second='fe_data[63]' '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
		pins && $$1 == "-" { pin = $$2 } \
		pins && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { if (NR == FNR) place[pin] = $$0; \
			else if (pin == first) $$0 = place[second]; else if (pin == second) $$0 = place[first] } \
		NR == FNR { next } 1' $< $< > $(CHECKS)/pin_order/swapped.def
	! cmp -s $< $(CHECKS)/pin_order/swapped.def
	! $(PYTHON_EXE) scripts/compare_pin_order.py $< $(CHECKS)/pin_order/swapped.def > $(CHECKS)/pin_order/swapped.log 2>&1
	grep -q '^FAIL order of the west edge differs' $(CHECKS)/pin_order/swapped.log
	@echo "check-pin-order-bad-input: the comparison failed on the swapped pins"

# The signal pins of the placed layout at the places that the configuration's
# settings list, which are those of its released layout.
PIN_PLACES_CHECKS := $(CHECKS)/pin_places
pin_places_setting = mkdir -p $(PIN_PLACES_CHECKS) && \
	$(MAKE) -s --no-print-directory -f scripts/print_settings.mk CONFIG_MK=$(CONFIG_MK) SETTINGS_PRINTED=PIN_PLACES \
	> $(PIN_PLACES_CHECKS)/settings.sh

.PHONY: check-pin-places check-pin-places-bad-input
check-pin-places: $(BUILD)/place/placed.def
	$(pin_places_setting)
	. $(PIN_PLACES_CHECKS)/settings.sh && $(PYTHON_EXE) scripts/compare_pin_order.py --places "$$PIN_PLACES" $<

# The comparison must fail on a copy of the layout with two west pins swapped.
check-pin-places-bad-input: $(BUILD)/place/placed.def
	$(pin_places_setting)
	awk -v first='fe_data[0]' -v second='fe_data[63]' '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
		pins && $$1 == "-" { pin = $$2 } \
		pins && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { if (NR == FNR) place[pin] = $$0; \
			else if (pin == first) $$0 = place[second]; else if (pin == second) $$0 = place[first] } \
		NR == FNR { next } 1' $< $< > $(PIN_PLACES_CHECKS)/swapped.def
	! cmp -s $< $(PIN_PLACES_CHECKS)/swapped.def
	! (. $(PIN_PLACES_CHECKS)/settings.sh && $(PYTHON_EXE) scripts/compare_pin_order.py --places "$$PIN_PLACES" \
		$(PIN_PLACES_CHECKS)/swapped.def) > $(PIN_PLACES_CHECKS)/swapped.log 2>&1
	grep -q '^FAIL pin fe_data\[0\] is at ' $(PIN_PLACES_CHECKS)/swapped.log
	@echo "check-pin-places-bad-input: the comparison failed on the swapped pins"
