ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SBY ?= sby
RTL := $(ROOT)/rtl

# bank_rule.sby names the broken copies under build/bank_rule, so BUILD is
# fixed here.
BUILD := $(ROOT)/build/bank_rule

# Each broken copy must fail at exactly this assertion
RULE_LINE = $(shell grep -n "assert .*read_q & bank_enable" $(RTL)/bank_rule.sv | cut -d: -f1)
LOAD_LINE = $(shell grep -n "assert .bank_load == read_qq" $(RTL)/bank_rule.sv | cut -d: -f1)
STREAM_LINE = $(shell grep -n "assert .rd_valid.;" $(HERE)bank_rule_harness.sv | cut -d: -f1)
EXPECT_broken_map := bank_rule.sv:$(RULE_LINE).
EXPECT_early_load := bank_rule.sv:$(LOAD_LINE).
EXPECT_lost_credits := bank_rule_harness.sv:$(STREAM_LINE).

BROKEN := broken_map early_load lost_credits

.PHONY: check check-bad FORCE
.DELETE_ON_ERROR:

# A time-out, an unknown or an error leaves sby with a non-zero code
check:
	@mkdir -p $(BUILD)
	@$(SBY) -f -d $(BUILD)/rule $(HERE)bank_rule.sby rule > $(BUILD)/rule.log 2>&1 || \
		{ grep -E "summary|DONE" $(BUILD)/rule.log | tail -n 12; echo "the bank rule is not proved"; exit 1; }
	@grep -q "successful proof by k-induction" $(BUILD)/rule.log || \
		{ tail -n 12 $(BUILD)/rule.log; echo "the bank rule proof did not end in an induction proof"; exit 1; }
	@grep -E "DONE" $(BUILD)/rule.log
	@echo "bank rule and readout stream proved for every input sequence"

# Each copy must give an induction or base case counterexample at its own
# assertion. A copy that passes, errors or times out fails the target.
check-bad: $(foreach task,$(BROKEN),$(BUILD)/$(task).done)
	@echo "every broken copy was rejected at the expected assertion"

$(BUILD)/%.done: $(BUILD)/copies/%/copy FORCE
	@rm -f $@
	@if $(SBY) -f -d $(BUILD)/$* $(HERE)bank_rule.sby $* > $(BUILD)/$*.log 2>&1; then \
		echo "the proof accepted the broken copy $*"; exit 1; fi
	@grep -qE "DONE \((UNKNOWN|FAIL), rc=(2|4)\)" $(BUILD)/$*.log || \
		{ tail -n 12 $(BUILD)/$*.log; echo "the proof of $* did not run to a counterexample"; exit 1; }
	@grep -qE "returned FAIL for (induction|basecase)" $(BUILD)/$*.log || \
		{ tail -n 12 $(BUILD)/$*.log; echo "the proof of $* gave no counterexample"; exit 1; }
	@grep -q "failed assertion .* at $(EXPECT_$*)" $(BUILD)/$*.log || \
		{ grep "failed assertion" $(BUILD)/$*.log; echo "$* failed somewhere other than $(EXPECT_$*)"; exit 1; }
	@grep "failed assertion" $(BUILD)/$*.log | sed 's/.*summary: */$*: /'
	@touch $@

# BROKEN COPIES
# Bank map: consecutive indices share a bank
$(BUILD)/copies/broken_map/copy: $(RTL)/fmtrig_pkg.sv FORCE
	@mkdir -p $(@D)
	sed 's/return {index\[12:11\], index\[0\]};/return {index[12:11], index[1]};/' $< > $(@D)/fmtrig_pkg.sv
	@if cmp -s $< $(@D)/fmtrig_pkg.sv; then echo "the sed left $< unchanged"; exit 1; fi
	@touch $@

# Output register loads one cycle after the read instead of two
$(BUILD)/copies/early_load/copy: $(RTL)/readout.sv FORCE
	@mkdir -p $(@D)
	sed -e 's/bank_wait_q\[b\] <= access_valid_q/bank_load_q[b] <= access_valid_q/' \
		-e '/bank_load_q  <= bank_wait_q;/d' $< > $(@D)/readout.sv
	@if cmp -s $< $(@D)/readout.sv; then echo "the sed left $< unchanged"; exit 1; fi
	@touch $@

# Reads wait for three credits, which two of the nine never reach
$(BUILD)/copies/lost_credits/copy: $(RTL)/readout.sv FORCE
	@mkdir -p $(@D)
	sed "s/(credit_q != '0)/(credit_q > 4'd2)/" $< > $(@D)/readout.sv
	@if cmp -s $< $(@D)/readout.sv; then echo "the sed left $< unchanged"; exit 1; fi
	@touch $@
