# The bench's checks of the AXI4-Lite readies and valids at the resets must
# fail on the 16-lane sources without the mend, a copy with every patch but
# axi_reset/rtl.patch. The sign-off command's bench check then fails, with the
# run resetedge among the failing runs, and that run shows both rules missed.
UNMENDED := $(BUILD)/unmended
UNMENDED_PATCHES := $(filter-out axi_reset/rtl.patch,$(SOURCE_PATCHES))

$(UNMENDED)/src/inputs.sha256: $(SOURCE_FILES) $(UNMENDED_PATCHES) scripts/source_paths.py FORCE
	$(call inputs_sum)

$(UNMENDED)/src/design.json: $(UNMENDED)/src/inputs.sha256
	$(call write_copy,$(UNMENDED)/src,$(UNMENDED_PATCHES))
	! grep -q -E '^ *input +logic +rst_n,' $(UNMENDED)/src/rtl/ceq_axi_regs.sv

.PHONY: check-reset-unmended
check-reset-unmended: $(UNMENDED)/src/design.json
	! signoff run signoff/ceq_top.toml -D build=$(UNMENDED) -j 4 --only bench --out $(UNMENDED)/signoff_bench \
		> $(UNMENDED)/bench.log 2>&1
	grep -q '^ *fail run/test=resetedge: BENCH FAIL' $(UNMENDED)/bench.log
	grep -q 'held across a register reset: bvalid 0 and rvalid 1 after edge' $(UNMENDED)/signoff_bench/bench/run.test=resetedge.log
	grep -q 'held across a register reset: bvalid 1 and rvalid 0 after edge' $(UNMENDED)/signoff_bench/bench/run.test=resetedge.log
	grep -q 'on an axi_clk edge, .* transferred at edge [0-9]* (E0 + 2)' $(UNMENDED)/signoff_bench/bench/run.test=resetedge.log
	@echo "check-reset-unmended: the bench failed on the sources without the mend"
