# views, insertion reports and output of the model insertion check
MODEL_INSERTION_VIEWS ?= $(BUILD)/views
MODEL_INSERTION_REPORTS ?= $(BUILD)/reports
MODEL_INSERTION_OUT ?= $(BUILD)/model_insertion
MODEL_INSERTION_BAD := $(MODEL_INSERTION_OUT)/bad

.PHONY: check-model-insertion check-model-insertion-bad-input

# each corner in a session of its own, the second even where the first fails
check-model-insertion:
	@mkdir -p $(MODEL_INSERTION_OUT)/logs
	status=0; for corner in slow fast; do \
		CORNER=$$corner VIEWS=$(MODEL_INSERTION_VIEWS) \
			REPORT=$(MODEL_INSERTION_REPORTS)/insertion/insertion_$$corner.rpt \
			WORK=$(MODEL_INSERTION_OUT)/work OUTPUT=$(MODEL_INSERTION_OUT)/model_insertion_$$corner.txt \
			$(ROUTER) -threads 4 -exit scripts/check_model_insertion.tcl 2>&1 | tee $(MODEL_INSERTION_OUT)/logs/$$corner.log; \
		grep -q "^model insertion check at $$corner: passed" $(MODEL_INSERTION_OUT)/logs/$$corner.log || status=1; \
	done; \
	exit $$status

# A bad input must end the check at the slow corner with the failure given.
# Arguments: name, failure, variables of the run.
define model_insertion_bad
	! CORNER=slow VIEWS=$(MODEL_INSERTION_VIEWS) REPORT=$(MODEL_INSERTION_REPORTS)/insertion/insertion_slow.rpt \
		WORK=$(MODEL_INSERTION_BAD)/work OUTPUT=$(MODEL_INSERTION_BAD)/$(1).txt $(3) \
		$(ROUTER) -threads 4 -exit scripts/check_model_insertion.tcl > $(MODEL_INSERTION_BAD)/$(1).log 2>&1
	grep -F '$(2)' $(MODEL_INSERTION_BAD)/$(1).log
endef

# the slow model with the rising max_clock_tree_path of clk 50 ps later
MODEL_LATER_ARC := '/^ *pin\(/ { clock = /pin\("clk"\)/ } \
	/timing_type/ { arc = clock && /max_clock_tree_path/ } \
	/cell_(rise|fall)/ { rise = arc && /cell_rise/ } \
	rise && /values\(/ { \
		text = substr($$0, index($$0, "\"") + 1); count = split(substr(text, 1, index(text, "\"") - 1), value, ","); \
		line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", value[i] + 0.050); \
		$$0 = " values(\"" line "\");"; rise = 0 } \
	{ print }'

# the same model without the min_clock_tree_path arc of axi_clk
MODEL_NO_ARC := '/^ *pin\(/ { clock = /pin\("axi_clk"\)/ } \
	clock && /timing_type : min_clock_tree_path/ { sub(/min_clock_tree_path/, "combinational") } \
	{ print }'

check-model-insertion-bad-input:
	rm -rf $(MODEL_INSERTION_BAD)
	mkdir -p $(MODEL_INSERTION_BAD)
	awk $(MODEL_LATER_ARC) $(MODEL_INSERTION_VIEWS)/ceq_top_slow.lib > $(MODEL_INSERTION_BAD)/later_arc.lib
	test $$(diff $(MODEL_INSERTION_VIEWS)/ceq_top_slow.lib $(MODEL_INSERTION_BAD)/later_arc.lib | grep -c '^>') -eq 1
	$(call model_insertion_bad,later_arc,FAIL clk max rise at slew,MODEL=$(MODEL_INSERTION_BAD)/later_arc.lib)
	grep -F 'FAIL clk max rise: model' $(MODEL_INSERTION_BAD)/later_arc.log
	awk $(MODEL_NO_ARC) $(MODEL_INSERTION_VIEWS)/ceq_top_slow.lib > $(MODEL_INSERTION_BAD)/no_arc.lib
	$(call model_insertion_bad,no_arc,FAIL axi_clk has no min_clock_tree_path rise,MODEL=$(MODEL_INSERTION_BAD)/no_arc.lib)
	sed -e 's/pin("axi_clk")/pin("axi_clock")/' $(MODEL_INSERTION_VIEWS)/ceq_top_slow.lib > $(MODEL_INSERTION_BAD)/no_pin.lib
	$(call model_insertion_bad,no_pin,FAIL the model has no pin axi_clk,MODEL=$(MODEL_INSERTION_BAD)/no_pin.lib)
	grep -v 'clk memory clock pins' $(MODEL_INSERTION_REPORTS)/insertion/insertion_slow.rpt > $(MODEL_INSERTION_BAD)/no_line.rpt
	$(call model_insertion_bad,no_line,has no line for the clk memory clock pins,REPORT=$(MODEL_INSERTION_BAD)/no_line.rpt)
	@echo "check-model-insertion-bad-input: every bad input failed as it must"
