# Directed simulation of capture and readout in both memory configurations

ROOT := ../..
BUILD ?= $(ROOT)/build/capture_path
IVERILOG ?= iverilog
VVP ?= vvp
SEEDS ?= 1 2
PDK_ROOT ?= /opt/pdk
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

TB := capture_path_tb.sv
COMMON := $(ROOT)/rtl/fmtrig_pkg.sv $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/tests/xcheck/sg13g2_slgcp_1.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ROOT)/rtl/capture_ctrl.sv $(ROOT)/rtl/bank_rule.sv
RELEASED := $(ROOT)/rtl/sram_512x32.sv $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
COMPACT := $(ROOT)/rtl/sram_1024x32.sv $(SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
FLAGS := -g2012 -DFUNCTIONAL -s capture_path_tb

.PHONY: check check-mutants

# A run passes on BENCH PASS with no assertion error from bank_rule
check: $(BUILD)/released/capture_path_tb.vvp $(BUILD)/compact/capture_path_tb.vvp
	@for config in released compact; do \
		for seed in $(SEEDS); do \
			log=$(BUILD)/$$config/seed_$$seed.log; \
			$(VVP) -n $(BUILD)/$$config/capture_path_tb.vvp +seed=$$seed > $$log 2>&1; \
			grep -E "^(FIGURE|BENCH)" $$log | sed "s/^/$$config seed $$seed: /"; \
			grep -q "^BENCH PASS" $$log || exit 1; \
			! grep -qE "BENCH FAIL|ERROR" $$log || exit 1; \
		done; \
	done

$(BUILD)/released/capture_path_tb.vvp: $(TB) $(COMMON) $(RELEASED) $(ROOT)/rtl/readout.sv
	@mkdir -p $(@D)
	$(IVERILOG) $(FLAGS) -o $@ $(COMMON) $(RELEASED) $(ROOT)/rtl/readout.sv $(TB) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

$(BUILD)/compact/capture_path_tb.vvp: $(TB) $(COMMON) $(COMPACT) $(ROOT)/rtl/readout.sv
	@mkdir -p $(@D)
	$(IVERILOG) $(FLAGS) -DFMTRIG_COMPACT -o $@ $(COMMON) $(COMPACT) $(ROOT)/rtl/readout.sv $(TB) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# Sign-off's survivor in the compact readout: bank 5's output register is
# never reset. The bench must fail on this copy.
check-mutants: $(BUILD)/mutant_bank5_reset/capture_path_tb.vvp
	@$(VVP) -n $< +seed=1 > $(BUILD)/mutant_bank5_reset/seed_1.log 2>&1 || true
	@grep "BENCH FAIL" $(BUILD)/mutant_bank5_reset/seed_1.log | head -n 2
	@if grep -q "BENCH FAIL" $(BUILD)/mutant_bank5_reset/seed_1.log; then echo "mutant bank5_reset caught"; \
	else echo "mutant bank5_reset not caught"; exit 1; fi

$(BUILD)/mutant_bank5_reset/readout.sv: $(ROOT)/rtl/readout.sv
	@mkdir -p $(@D)
	sed "s/^        data_q <= '0;/        data_q <= (b == 5) ? data_q : '0;/" $< > $@
	@if cmp -s $< $@; then echo "the mutant copy is unchanged"; exit 1; fi

$(BUILD)/mutant_bank5_reset/capture_path_tb.vvp: $(TB) $(COMMON) $(COMPACT) $(BUILD)/mutant_bank5_reset/readout.sv
	$(IVERILOG) $(FLAGS) -DFMTRIG_COMPACT -o $@ $(COMMON) $(COMPACT) $(BUILD)/mutant_bank5_reset/readout.sv $(TB) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }
