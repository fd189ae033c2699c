ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/cordic
YOSYS ?= yosys
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
DESIGN := $(ROOT)/rtl/cordic_vec.sv

# The reference is the CORDIC before the both-directions stage, taken from git
# at that commit and renamed so that both modules can be read together.
REFERENCE_COMMIT := eecd205
REFERENCE := $(BUILD)/cordic_vec_reference.sv

# The broken copy swaps the pick of the second rotation in every stage.
BROKEN := $(BUILD)/cordic_vec_broken.sv

.PHONY: check check-bad FORCE
.DELETE_ON_ERROR:

check: $(REFERENCE)
	REFERENCE=$(REFERENCE) DESIGN=$(DESIGN) $(YOSYS) -c $(HERE)equiv.tcl > $(BUILD)/equiv.log 2>&1 || \
		{ tail -n 20 $(BUILD)/equiv.log; echo "cordic_vec is not equivalent to $(REFERENCE_COMMIT)"; exit 1; }
	@grep -E "^ +Of those cells" $(BUILD)/equiv.log
	@echo "cordic_vec is equivalent to $(REFERENCE_COMMIT)"

check-bad: $(REFERENCE) $(BROKEN)
	@if REFERENCE=$(REFERENCE) DESIGN=$(BROKEN) $(YOSYS) -c $(HERE)equiv.tcl > $(BUILD)/equiv_bad.log 2>&1; then \
		echo "the proof accepted the broken copy $(BROKEN)"; exit 1; fi
	@grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(BUILD)/equiv_bad.log || \
		{ tail -n 20 $(BUILD)/equiv_bad.log; echo "the proof of the broken copy did not run to the end"; exit 1; }
	@grep -E "^ +Of those cells" $(BUILD)/equiv_bad.log
	@echo "the proof rejected the broken copy as expected"

$(REFERENCE): FORCE
	@mkdir -p $(@D)
	git -C $(ROOT) show $(REFERENCE_COMMIT):rtl/cordic_vec.sv | \
		sed 's/^module cordic_vec (/module cordic_vec_reference (/' > $@
	@grep -q "^module cordic_vec_reference (" $@

$(BROKEN): $(DESIGN) FORCE
	@mkdir -p $(@D)
	sed -e 's/(second_y_positive & ~{/(second_y_positive \& {/' \
		-e 's/(second_y_negative & {/(second_y_negative \& ~{/' $< > $@
	@if cmp -s $< $@; then echo "the sed left $< unchanged"; exit 1; fi
