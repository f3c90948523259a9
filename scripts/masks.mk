# changed masks of a metal-only release, from a layer-by-layer comparison
BASE_GDS ?= $(BUILD)/final/6_final.gds
ECO_GDS ?= $(BUILD)/eco2/final/6_final.gds
MASKS_OUT ?= $(BUILD)/masks/masks.txt
MASKS_MAY_CHANGE ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASKS_THREADS ?= 4
COMPARE_MASKS = $(PYTHON_EXE) scripts/compare_masks.py --may-change "$(MASKS_MAY_CHANGE)" --threads $(MASKS_THREADS)

.PHONY: masks check-masks-bad-input

masks: $(BASE_GDS) $(ECO_GDS)
	@mkdir -p $(dir $(MASKS_OUT))
	rm -f $(MASKS_OUT)
	$(COMPARE_MASKS) $(BASE_GDS) $(ECO_GDS) --out $(MASKS_OUT)

# The comparison must pass on the base against itself and fail on each bad
# input with the fault named. The truncated file must fail as unreadable.
MASKS_BAD := $(BUILD)/masks/bad

check-masks-bad-input: $(BASE_GDS)
	rm -rf $(MASKS_BAD)
	mkdir -p $(MASKS_BAD)
	$(PYTHON_EXE) scripts/masks_bad_inputs.py $(BASE_GDS) $(MASKS_BAD)
	head -c 1000000 $(BASE_GDS) > $(MASKS_BAD)/truncated.gds

	$(COMPARE_MASKS) $(BASE_GDS) $(BASE_GDS) --out $(MASKS_BAD)/unchanged.txt > $(MASKS_BAD)/unchanged.log 2>&1
	grep -E '^(cell instances|cells|changed masks|masks):' $(MASKS_BAD)/unchanged.log
	grep -q '^changed masks: none$$' $(MASKS_BAD)/unchanged.log

	! $(COMPARE_MASKS) $(BASE_GDS) $(MASKS_BAD)/moved_instance.gds --out $(MASKS_BAD)/moved_instance.txt \
		> $(MASKS_BAD)/moved_instance.log 2>&1
	grep -F "  moved $$(cat $(MASKS_BAD)/moved_instance.name) (" $(MASKS_BAD)/moved_instance.log
	grep -E '^cell instances: .* 1 moved, 0 removed, 0 added: FAIL$$' $(MASKS_BAD)/moved_instance.log
	grep '^masks: FAIL' $(MASKS_BAD)/moved_instance.log

	! $(COMPARE_MASKS) $(BASE_GDS) $(MASKS_BAD)/metal5_rectangle.gds --out $(MASKS_BAD)/metal5_rectangle.txt \
		> $(MASKS_BAD)/metal5_rectangle.log 2>&1
	grep -E '^67/0 +Metal5\.drawing +no +changed ' $(MASKS_BAD)/metal5_rectangle.log
	grep -E '^cell instances: .*: unchanged$$' $(MASKS_BAD)/metal5_rectangle.log
	grep -E '^masks: FAIL layer Metal5\.drawing 67/0 differs$$' $(MASKS_BAD)/metal5_rectangle.log

	! $(COMPARE_MASKS) $(BASE_GDS) $(MASKS_BAD)/truncated.gds > $(MASKS_BAD)/truncated.log 2>&1
	grep -E '^masks: FAIL cannot read ' $(MASKS_BAD)/truncated.log
	@echo "check-masks-bad-input: the base passed against itself and every bad input failed as it must"
