# Directed simulation of the transfer load terms under resets, in both memory configurations

ROOT := ../..
BUILD ?= $(ROOT)/build/reset_terms
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
SEEDS ?= 1 2 3
PDK_ROOT ?= /opt/pdk
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

TB := $(ROOT)/tb/fmtrig_tb_pkg.sv reset_terms_tb.sv
MODELS := $(ROOT)/tests/xcheck/sg13g2_slgcp_1.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FLAGS := -g2012 -DFUNCTIONAL -s reset_terms_tb

# RTL files and defines of each configuration, as its design file lists them
design_files = $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
design_defines = $(addprefix -D,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)')).get('defines', [])))"))

RELEASED := $(call design_files,$(ROOT)/design.json) $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
COMPACT := $(call design_files,$(ROOT)/design_compact.json) $(SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
COMPACT_DEFINES := $(call design_defines,$(ROOT)/design_compact.json)

.PHONY: check check-bad

# Every run is reported before the check fails
check: $(BUILD)/released/reset_terms_tb.vvp $(BUILD)/compact/reset_terms_tb.vvp
	@failed=0; \
	for config in released compact; do \
		for seed in $(SEEDS); do \
			log=$(BUILD)/$$config/seed_$$seed.log; \
			start=$$(date +%s); \
			$(VVP) -n $(BUILD)/$$config/reset_terms_tb.vvp +seed=$$seed > $$log 2>&1; \
			seconds=$$(( $$(date +%s) - start )); \
			result=$$(grep "^BENCH" $$log | tail -n 1); \
			figures=$$(grep "^FIGURE" $$log | sed "s/^FIGURE //" | paste -sd, - | sed "s/,/, /g"); \
			echo "$$config seed $$seed: $${result:-no BENCH line} ($$figures, $$seconds s)"; \
			grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || failed=1; \
		done; \
	done; \
	exit $$failed

$(BUILD)/released/reset_terms_tb.vvp: $(TB) $(MODELS) $(RELEASED)
	@mkdir -p $(@D)
	$(IVERILOG) $(FLAGS) -o $@ $(MODELS) $(RELEASED) $(TB) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

$(BUILD)/compact/reset_terms_tb.vvp: $(TB) $(MODELS) $(COMPACT)
	@mkdir -p $(@D)
	$(IVERILOG) $(FLAGS) $(COMPACT_DEFINES) -o $@ $(MODELS) $(COMPACT) $(TB) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# The load control reads the raw reset levels again, as before the copies
# were added. The bench must fail on this copy.
BAD := $(BUILD)/bad_load_control

check-bad: $(BAD)/reset_terms_tb.vvp
	@$(VVP) -n $< +seed=1 > $(BAD)/seed_1.log 2>&1 || true
	@grep "BENCH FAIL" $(BAD)/seed_1.log | head -n 4
	@if grep -q "BENCH FAIL" $(BAD)/seed_1.log; then echo "raw reset levels in the load control caught"; \
	else echo "raw reset levels in the load control not caught"; exit 1; fi

$(BAD)/config_shadow.sv: $(ROOT)/rtl/config_shadow.sv
	@mkdir -p $(@D)
	sed "/assign \(load_allowed\|follow_toggles\|load_defaults\|commit_gate_open\) /s/rst_seen_n/rst_n/g" $< > $@
	@if cmp -s $< $@; then echo "the broken copy is unchanged"; exit 1; fi

$(BAD)/reset_terms_tb.vvp: $(TB) $(MODELS) $(RELEASED) $(BAD)/config_shadow.sv
	$(IVERILOG) $(FLAGS) -o $@ $(MODELS) $(filter-out %/config_shadow.sv,$(RELEASED)) $(BAD)/config_shadow.sv $(TB) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }
