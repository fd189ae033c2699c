# Directed simulation of the reset synchronizer

ROOT := ../..
BUILD ?= $(ROOT)/build/reset_sync
IVERILOG ?= iverilog
VVP ?= vvp
SEEDS ?= 1 2 3

TB := reset_sync_tb.sv

.PHONY: check check-mutants

check: $(BUILD)/good/reset_sync_tb.vvp
	@for seed in $(SEEDS); do \
		$(VVP) -n $< +seed=$$seed > $(BUILD)/good/seed_$$seed.log 2>&1; \
		grep "^BENCH" $(BUILD)/good/seed_$$seed.log | tail -n 1; \
		grep -q "^BENCH PASS" $(BUILD)/good/seed_$$seed.log || exit 1; \
		! grep -q "BENCH FAIL" $(BUILD)/good/seed_$$seed.log || exit 1; \
	done

$(BUILD)/good/reset_sync_tb.vvp: $(TB) $(ROOT)/rtl/reset_sync.sv
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -s reset_sync_tb -o $@ $(ROOT)/rtl/reset_sync.sv $(TB)

# Sign-off's survivor in u_ring_rst_to_clk: the first stage is never reset.
# The bench must fail on this copy.
check-mutants: $(BUILD)/mutant_meta_reset/reset_sync_tb.vvp
	@$(VVP) -n $< +seed=1 > $(BUILD)/mutant_meta_reset/seed_1.log 2>&1 || true
	@grep "BENCH FAIL" $(BUILD)/mutant_meta_reset/seed_1.log | head -n 2
	@if grep -q "BENCH FAIL" $(BUILD)/mutant_meta_reset/seed_1.log; then echo "mutant meta_reset caught"; \
	else echo "mutant meta_reset not caught"; exit 1; fi

$(BUILD)/mutant_meta_reset/reset_sync.sv: $(ROOT)/rtl/reset_sync.sv
	@mkdir -p $(@D)
	sed "s/rst_meta_q <= 1'b0;/rst_meta_q <= rst_meta_q;/" $< > $@
	@if cmp -s $< $@; then echo "the mutant copy is unchanged"; exit 1; fi

$(BUILD)/mutant_meta_reset/reset_sync_tb.vvp: $(TB) $(BUILD)/mutant_meta_reset/reset_sync.sv
	$(IVERILOG) -g2012 -s reset_sync_tb -o $@ $(BUILD)/mutant_meta_reset/reset_sync.sv $(TB)
