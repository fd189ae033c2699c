DESIGN := fmtrig

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init
KLAYOUT ?= klayout
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# MEMORY CONFIGURATION
# VARIANT=compact builds the compact derivative: six 1024x32 banks, its own
# design file, outline and build folders. Without it the released
# configuration is built, with twelve 512x32 banks.
VARIANT ?=
ifeq ($(VARIANT),)
NAME := $(DESIGN)
DESIGN_JSON := design.json
export SRAM_CELL := RM_IHPSG13_1P_512x32_c2_bm_bist
else ifeq ($(VARIANT),compact)
NAME := $(DESIGN)_compact
DESIGN_JSON := design_compact.json
export SRAM_CELL := RM_IHPSG13_1P_1024x32_c2_bm_bist
export SRAM_READ_CYCLES := 2
export COMPACT_ROWS := 309
else
$(error VARIANT must be empty or compact, not $(VARIANT))
endif
export FMTRIG_VARIANT := $(VARIANT)

# OUT is exported, so a make that switches VARIANT must set OUT as well.
OUT ?= build/$(NAME)
ifeq ($(OUT),build/$(if $(VARIANT),$(DESIGN),$(DESIGN)_compact))
$(error OUT=$(OUT) is the build folder of the other memory configuration)
endif
RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export SYNTH_DEFINES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines') or []))")

export OUT
export RTL_FILES = $(RTL)
# The layout of each revision closes at the 125 MHz bin's sample period and is
# signed off at both bins' periods from the same database. The SDC of both
# modes reads the period from SAMPLE_PERIOD_NS, which each sign-off
# configuration's modes set for themselves.
export SAMPLE_PERIOD_NS := 8.0
export FLOW_SDC := constraints/flow.sdc
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export LOOP_REGISTERS ?= *track_loop.estimate_q* *track_loop.drift_q*
export STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib

MODE_SDC := constraints/func.sdc constraints/shift.sdc
PLATFORM := flow/platform.tcl $(FLOW_SDC) constraints/func.sdc

.PHONY: all synth floorplan place cts global-route route final gds check-layout check-layout-bad \
	ci-flow check-floorplan check-floorplan-bad signoff-early image image-final image-clock image-spares clean FORCE
all: place

# A stage reruns when its inputs' content changes, not their dates. Each stage
# has a hash file in $(OUT)/hash that is rewritten only when the hash of its
# inputs and settings differs, so touching a file rebuilds nothing.
update_hash = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo '$(1) period $(SAMPLE_PERIOD_NS)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one tool step with its own log, and show the log's tail if it fails
run = mkdir -p $(OUT)/logs $(OUT)/reports && $(1) > $(OUT)/logs/$(2).log 2>&1 || \
	{ tail -30 $(OUT)/logs/$(2).log; exit 1; }

# SYNTHESIS
$(OUT)/hash/synth: $(RTL) flow/synth.tcl FORCE
	@$(call update_hash,$(RTL)$(if $(SYNTH_DEFINES), defines $(SYNTH_DEFINES)))

$(OUT)/synth.v: $(OUT)/hash/synth
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)
	@grep -E "cells|Chip area" $(OUT)/reports/synth_logic.rpt

synth: $(OUT)/synth.v

# SCAN SWAP, FLOORPLAN AND POWER GRID
$(OUT)/hash/scan_swap: $(OUT)/synth.v flow/scan_swap.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/2_1_scan_swap.odb: $(OUT)/hash/scan_swap
	$(call run,$(OPENROAD) flow/scan_swap.tcl,2_1_scan_swap)

$(OUT)/hash/floorplan: $(OUT)/2_1_scan_swap.odb flow/floorplan.tcl $(PLATFORM) FORCE
	@$(call update_hash,$(if $(COMPACT_ROWS),rows $(COMPACT_ROWS)))

$(OUT)/2_2_floorplan.odb: $(OUT)/hash/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_2_floorplan)
	@grep "^floorplan:" $(OUT)/logs/2_2_floorplan.log

$(OUT)/hash/pdn: $(OUT)/2_2_floorplan.odb flow/pdn.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/2_3_pdn.odb: $(OUT)/hash/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

floorplan: $(OUT)/2_3_pdn.odb

# PLACEMENT
$(OUT)/hash/global_place: $(OUT)/2_3_pdn.odb flow/global_place.tcl $(PLATFORM) FORCE
	@$(call update_hash,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(OUT)/3_1_global_place.odb: $(OUT)/hash/global_place
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

# Spare cells go in before the chains are stitched, so that their flops join
# the chains.
$(OUT)/hash/spares: $(OUT)/3_1_global_place.odb flow/spares.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/3_2_spares.odb: $(OUT)/hash/spares
	$(call run,$(OPENROAD) flow/spares.tcl,3_2_spares)
	@grep "^spares:" $(OUT)/logs/3_2_spares.log

$(OUT)/hash/scan_stitch: $(OUT)/3_2_spares.odb flow/scan_stitch.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/3_2_scan_stitch.odb: $(OUT)/hash/scan_stitch
	$(call run,$(OPENROAD) flow/scan_stitch.tcl,3_2_scan_stitch)

$(OUT)/hash/detail_place: $(OUT)/3_2_scan_stitch.odb flow/detail_place.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/3_3_detail_place.odb: $(OUT)/hash/detail_place
	$(call run,$(OPENROAD) flow/detail_place.tcl,3_3_detail_place)

$(OUT)/reports/place_summary.rpt: $(OUT)/3_3_detail_place.odb flow/report_place.tcl
	$(call run,$(OPENROAD) flow/report_place.tcl,3_4_report_place)
	@cat $@
	@grep -A12 "Final congestion report" $(OUT)/logs/3_4_report_place.log | grep "^Total"

place: $(OUT)/reports/place_summary.rpt

# CLOCK TREE
$(OUT)/hash/cts: $(OUT)/3_3_detail_place.odb flow/cts.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/4_1_cts.odb: $(OUT)/hash/cts
	$(call run,$(OPENROAD) flow/cts.tcl,4_1_cts)
	@grep -E "^cts:|^worst|^tns" $(OUT)/logs/4_1_cts.log

cts: $(OUT)/4_1_cts.odb

# ROUTING
# Global route is its own target, so that congestion and timing can be judged
# before the detailed route starts.
$(OUT)/hash/global_route: $(OUT)/4_1_cts.odb flow/global_route.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/5_1_global_route.odb: $(OUT)/hash/global_route
	$(call run,$(OPENROAD) flow/global_route.tcl,5_1_global_route)
	@grep -E "^global route:|^worst|^tns|GRT-0096|GRT-0119|overflow" $(OUT)/logs/5_1_global_route.log | tail -20

global-route: $(OUT)/5_1_global_route.odb

$(OUT)/hash/detail_route: $(OUT)/5_1_global_route.odb flow/detail_route.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/5_2_detail_route.odb: $(OUT)/hash/detail_route
	$(call run,$(OPENROAD) flow/detail_route.tcl,5_2_detail_route)
	@grep -E "DRT-0199|ANT-0002|violations" $(OUT)/logs/5_2_detail_route.log | tail -5

# Extraction and its guards
PARASITICS := flow/parasitics.tcl scripts/spef_split_nets.py scripts/wire_order_repair.py

# POST-ROUTE REPAIR
# Slew, capacitance, hold and setup on the routed layout with the kit's
# extraction, only new and resized cells moving, and their nets routed again.
$(OUT)/hash/post_route: $(OUT)/5_2_detail_route.odb flow/extract.tcl $(PARASITICS) flow/post_route.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/5_3_post_route.odb: $(OUT)/hash/post_route
	$(call run,EXTRACT_ODB=$(OUT)/5_2_detail_route.odb EXTRACT_SPEF=$(OUT)/5_2_detail_route \
		$(OPENROAD) flow/extract.tcl,5_3_extract)
	$(call run,$(OPENROAD) flow/post_route.tcl,5_3_post_route)
	@grep -E "^post route:|^worst|^tns" $(OUT)/logs/5_3_post_route.log

# CLOCK BALANCE
# Branches of the tree that arrive early against the clock's latest sink get
# buffers at their input, timed on the kit's extraction of the repaired
# layout, and their nets are routed.
$(OUT)/hash/clock_balance: $(OUT)/5_3_post_route.odb flow/extract.tcl $(PARASITICS) flow/clock_balance.tcl \
		$(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/5_4_clock_balance.odb: $(OUT)/hash/clock_balance
	$(call run,EXTRACT_ODB=$(OUT)/5_3_post_route.odb EXTRACT_SPEF=$(OUT)/5_3_post_route \
		$(OPENROAD) flow/extract.tcl,5_4_extract)
	$(call run,$(OPENROAD) flow/clock_balance.tcl,5_4_clock_balance)
	@grep -E "^clock balance:" $(OUT)/logs/5_4_clock_balance.log

# HOLD FIX
# Endpoints left near the hold margin after the post-route repair get a delay
# cell each, timed on the kit's extraction of the balanced layout.
$(OUT)/hash/hold_fix: $(OUT)/5_4_clock_balance.odb flow/extract.tcl $(PARASITICS) flow/hold_fix.tcl $(PLATFORM) FORCE
	@$(call update_hash)

$(OUT)/5_4_hold_fix.odb: $(OUT)/hash/hold_fix
	$(call run,EXTRACT_ODB=$(OUT)/5_4_clock_balance.odb EXTRACT_SPEF=$(OUT)/5_4_clock_balance \
		$(OPENROAD) flow/extract.tcl,5_4_extract_balanced)
	$(call run,$(OPENROAD) flow/hold_fix.tcl,5_4_hold_fix)
	@grep -E "^hold fix:" $(OUT)/logs/5_4_hold_fix.log

route: $(OUT)/5_4_hold_fix.odb

# FINAL DATABASE, VIEWS AND REPORTS
# The final database, DEF, netlist, SDC and extracted SPEF come from one
# session, and the reports read them back at the slow, typical and fast corners.
FINAL_VIEWS := $(addprefix $(OUT)/final.,odb def v sdc spef) $(addprefix $(OUT)/final_,slow.spef typ.spef fast.spef)

$(OUT)/hash/finish: $(OUT)/5_4_hold_fix.odb flow/finish.tcl $(PARASITICS) $(PLATFORM) FORCE
	@$(call update_hash)

$(FINAL_VIEWS) &: $(OUT)/hash/finish
	$(call run,$(OPENROAD) flow/finish.tcl,6_1_finish)

$(OUT)/reports/final_summary_%.rpt: $(OUT)/final.odb $(OUT)/final_slow.spef constraints/%.sdc flow/report_final.tcl $(PLATFORM)
	$(call run,REPORT_MODE=$* REPORT_SDC=constraints/$*.sdc $(OPENROAD) flow/report_final.tcl,6_2_report_$*)
	@cat $@

final: $(patsubst constraints/%.sdc,$(OUT)/reports/final_summary_%.rpt,$(MODE_SDC))

# GDS
# Streamed from the final DEF with the kit's layer map, LEFs and cell GDS read
# in place.
$(OUT)/final.gds: $(OUT)/final.def flow/gds.py
	$(call run,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(OUT)/final.def -rd gds_file=$@,6_3_gds)
	@grep "^gds:" $(OUT)/logs/6_3_gds.log

gds: $(OUT)/final.gds

# LAYOUT CHECKS
# Clock insertion delay, skew and clock slew at every corner and mode on the
# extracted final layout, and TopMetal2 left free for the chip.
CLOCK_CHECK = $(PYTHON) scripts/check_clock_tree.py --odb $(OUT)/final.odb --spef '$(OUT)/final_{corner}.spef' \
	--mode func=constraints/func.sdc --mode shift=constraints/shift.sdc

# Both checks run even when the first fails.
check-layout: $(OUT)/final.odb $(OUT)/final.spef $(OUT)/final.gds
	@status=0; \
	$(CLOCK_CHECK) --report $(OUT)/reports/clock_tree.rpt || status=1; \
	$(PYTHON_EXE) scripts/check_top_metal.py $(OUT)/final.gds || status=1; \
	exit $$status

# Both checks must reject a known bad input: the clock tree held to a 50 ps
# skew limit, and a small GDS with two TopMetal2 lines too close together.
check-layout-bad: $(OUT)/final.odb $(OUT)/final.spef
	@if $(CLOCK_CHECK) --corner typ --max-skew 0.05 --report /tmp/$(DESIGN)_clock_tree_bad.rpt; then \
		echo "check_clock_tree.py accepted a 50 ps skew limit"; exit 1; \
	else echo "check_clock_tree.py rejected a 50 ps skew limit as expected"; fi
	@if $(PYTHON_EXE) scripts/check_top_metal.py --self-test /tmp/$(DESIGN)_top_metal_bad.gds; then \
		echo "check_top_metal.py accepted /tmp/$(DESIGN)_top_metal_bad.gds"; exit 1; \
	else echo "check_top_metal.py rejected /tmp/$(DESIGN)_top_metal_bad.gds as expected"; fi

# LAYOUT PICTURE
$(OUT)/3_3_detail_place.png: $(OUT)/3_3_detail_place.odb flow/layout_image.py
	$(call run,echo 'read_db $<; write_def $(OUT)/3_3_detail_place.def' | $(OPENROAD),3_5_def)
	$(call run,$(KLAYOUT) -zz -r flow/layout_image.py -rd def_file=$(OUT)/3_3_detail_place.def -rd png_file=$@ -rd width=1600,3_5_image)

image: $(OUT)/3_3_detail_place.png

$(OUT)/final.png: $(OUT)/final.def flow/layout_image.py
	$(call run,$(KLAYOUT) -zz -r flow/layout_image.py -rd def_file=$< -rd png_file=$@ -rd width=1600,6_4_image)

image-final: $(OUT)/final.png

# Clock tree over the SRAM field, each level of the tree in its own colour
$(OUT)/clock_tree.png: $(OUT)/final.odb flow/clock_tree_dump.tcl flow/clock_tree_image.py
	$(call run,TREE_ODB=$(OUT)/final.odb TREE_TSV=$(OUT)/reports/clock_tree_edges.tsv $(OPENROAD) flow/clock_tree_dump.tcl,6_5_clock_tree)
	$(call run,$(KLAYOUT) -zz -r flow/clock_tree_image.py -rd tsv_file=$(OUT)/reports/clock_tree_edges.tsv -rd png_file=$@ -rd width=1400,6_5_clock_tree_image)

image-clock: $(OUT)/clock_tree.png

# Spare cells over the die: the hop hold's groups, the reserve grid, and any
# spare that an ECO has put to use
$(OUT)/spares.png: $(OUT)/final.odb flow/spares_dump.tcl flow/spares_image.py
	$(call run,SPARES_ODB=$(OUT)/final.odb SPARES_TSV=$(OUT)/reports/spares.tsv $(OPENROAD) flow/spares_dump.tcl,6_6_spares)
	$(call run,$(KLAYOUT) -zz -r flow/spares_image.py -rd tsv_file=$(OUT)/reports/spares.tsv -rd png_file=$@ -rd width=1600,6_6_spares_image)

image-spares: $(OUT)/spares.png

# CI CHECKS
# The stitched placement is held to every mode's constraints (no unconstrained
# endpoint, no name that matches nothing), legal macros and connected supplies,
# and then to the floorplan and scan targets.
$(OUT)/reports/check_%.ok: $(OUT)/3_2_scan_stitch.odb constraints/%.sdc flow/check_design.tcl
	$(call run,CHECK_FLOORPLANNING=1 CHECK_ODB=$< CHECK_SDC=constraints/$*.sdc $(OPENROAD) flow/check_design.tcl,check_$*)
	@if grep -E "^\[(WARNING|ERROR) STA-" $(OUT)/logs/check_$*.log; then \
		echo "constraints/$*.sdc: warnings while reading the SDC"; exit 1; fi
	@grep "^checks on" $(OUT)/logs/check_$*.log
	@touch $@

$(OUT)/reports/floorplan.json: $(OUT)/3_2_scan_stitch.odb flow/report_floorplan.tcl
	$(call run,$(OPENROAD) flow/report_floorplan.tcl,report_floorplan)

check-floorplan: $(OUT)/reports/floorplan.json
	$(PYTHON) scripts/check_floorplan.py $< --variant $(or $(VARIANT),released)

ci-flow: $(patsubst constraints/%.sdc,$(OUT)/reports/check_%.ok,$(MODE_SDC)) check-floorplan

# The checker must reject a hand-made report with known faults.
# It must also reject the release 1.3 layout's report for its starting
# utilization alone (54.1%, over the 53.0% limit): tests/cases/floorplan_1_3
# holds flow/report_floorplan.tcl's report of the 3_2_scan_stitch.odb of the
# release 1.3 run, gzipped.
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad/floorplan.json; then \
		echo "check_floorplan.py accepted tests/cases/floorplan_bad"; exit 1; \
	else echo "check_floorplan.py rejected tests/cases/floorplan_bad as expected"; fi
	@mkdir -p $(OUT) && $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_1_3/floorplan.json.gz > $(OUT)/check_floorplan_1_3.log; \
	status=$$?; cat $(OUT)/check_floorplan_1_3.log; \
	if [ $$status = 0 ] || [ "$$(grep -c '^FAIL' $(OUT)/check_floorplan_1_3.log)" != 1 ] || \
		! grep -q '^FAIL starting utilization 0.5410' $(OUT)/check_floorplan_1_3.log; then \
		echo "check_floorplan.py did not reject tests/cases/floorplan_1_3 for its utilization alone"; exit 1; \
	else echo "check_floorplan.py rejected tests/cases/floorplan_1_3 for its utilization as expected"; fi
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_1_3/floorplan.json.gz --variant compact \
		> $(OUT)/check_floorplan_compact.log; then \
		echo "check_floorplan.py accepted the released layout as the compact derivative"; exit 1; \
	elif ! grep -q '^FAIL die 2494.80 x 1247.40 um, the fixed outline is 2381.40 x 1190.70 um' $(OUT)/check_floorplan_compact.log || \
		! grep -q '^FAIL 12 macros, expected 6' $(OUT)/check_floorplan_compact.log; then \
		cat $(OUT)/check_floorplan_compact.log; \
		echo "check_floorplan.py did not reject the released layout for its outline and macro count"; exit 1; \
	else echo "check_floorplan.py rejected the released layout as the compact derivative, as expected"; fi

signoff-early: $(OUT)/3_2_scan_stitch.odb
	$(SIGNOFF) run signoff/$(NAME).toml --early $<

# AREA BY UNIT
# A synthesis of the same RTL with the hierarchy kept through mapping, and the
# placed database's setup slack at 8.0 ns by cell, give the area and cell
# count of each RTL unit with flops at their scan flop's area, and how much of
# each unit's logic is within 1 ns of the worst slack (runs/area_1_4.rst).
$(OUT)/hier/reports/synth_units.json: $(RTL) flow/synth.tcl
	mkdir -p $(OUT)/hier/reports $(OUT)/logs
	SYNTH_KEEP_HIERARCHY=1 OUT=$(OUT)/hier $(YOSYS) -c flow/synth.tcl > $(OUT)/logs/8_1_synth_units.log 2>&1 || \
		{ tail -30 $(OUT)/logs/8_1_synth_units.log; exit 1; }

$(OUT)/reports/unit_slack.txt: $(OUT)/3_3_detail_place.odb scripts/unit_slack.tcl
	$(call run,UNIT_SLACK_DB=$< UNIT_SLACK_OUT=$@ $(OPENROAD) scripts/unit_slack.tcl,8_2_unit_slack)

$(OUT)/reports/area_by_unit.rst: $(OUT)/hier/reports/synth_units.json $(OUT)/synth.v $(OUT)/reports/unit_slack.txt \
		scripts/unit_area.py
	$(PYTHON) scripts/unit_area.py --synth $(OUT)/hier/reports/synth_units.json \
		--flat $(OUT)/reports/synth_stat.rpt --slack $(OUT)/reports/unit_slack.txt > $@

.PHONY: area-by-unit
area-by-unit: $(OUT)/reports/area_by_unit.rst
	@cat $<

# SIGN-OFF
# Both memory configurations are built side by side, each with its base and
# ECO revision, and each layout is signed off in both speed grades, 117.5 MHz
# (NAME.toml) and 125 MHz (NAME_125.toml), the two runs side by side. The
# compact derivative's sign-offs follow the released configuration's, since
# four sign-offs at once ran the machine out of memory in their DRC (the
# first attempt at release 1.5). The project's own
# checks of what signoff does not measure run once per layout meanwhile:
# chains, unknowns after reset, latency, clock tree, top metal and the IR
# feed points. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same runs.
SIGNOFF_FLAGS ?=
BASE_CONFIGS := $(NAME) $(NAME)_125
ECO_CONFIGS := $(NAME)_eco $(NAME)_125_eco

# Starts one signoff run in the background after $(2) seconds. Its verdict
# line and exit status land in build/signoff/NAME.log and NAME.status. The
# 125 MHz run starts five minutes after the other, so that two runs with
# --record never rewrite runs/signoff.csv at the same moment.
SIGNOFF_DELAY ?= 0
SIGNOFF_DELAY_125 ?= 300
signoff_start = mkdir -p build/signoff && rm -f build/signoff/$(1).status && \
	{ sleep $(2); $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1; \
	echo $$? > build/signoff/$(1).status; } &

# Waits for the runs, then checks each run's latency and splits its power.
# POWER_OUT is the folder for the breakdowns.
signoff_finish = wait; \
	for config in $(1); do \
		tail -1 build/signoff/$$config.log; \
		[ "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 ] || failed="$$failed signoff-$$config"; \
		$(PYTHON) scripts/check_latency.py build/signoff/$$config/report.json || failed="$$failed latency-$$config"; \
		$(PYTHON) scripts/power_breakdown.py build/signoff/$$config --out $(2)/reports/power_breakdown_$$config.rst || \
			failed="$$failed power-breakdown-$$config"; \
	done

.PHONY: signoff signoff-one signoff-base signoff-eco power-sources
power-sources: $(OUT)/final.odb scripts/power_sources.tcl
	$(call run,POWER_ODB=$(OUT)/final.odb POWER_TOML=$(OUT)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl,power_sources)
	@cmp signoff/$(NAME)_power.toml $(OUT)/power_sources.toml || \
		{ echo "signoff/$(NAME)_power.toml differs from the routed database's straps"; exit 1; }

signoff:
	@mkdir -p build && status=0; \
	{ $(MAKE) --no-print-directory VARIANT=compact OUT=build/$(DESIGN)_compact gds final eco-layout \
		> build/signoff_$(DESIGN)_compact_layouts.log 2>&1; echo $$? > build/signoff_$(DESIGN)_compact_layouts.status; } & \
	$(MAKE) --no-print-directory signoff-one || { echo "make signoff: $(DESIGN) failed"; status=1; }; \
	wait; \
	[ "$$(cat build/signoff_$(DESIGN)_compact_layouts.status)" = 0 ] || \
		{ tail -30 build/signoff_$(DESIGN)_compact_layouts.log; echo "make signoff: $(DESIGN)_compact layouts failed"; status=1; }; \
	$(MAKE) --no-print-directory VARIANT=compact OUT=build/$(DESIGN)_compact signoff-one || \
		{ echo "make signoff: $(DESIGN)_compact failed"; status=1; }; \
	exit $$status

signoff-one:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: gds final
	@failed=""; \
	$(MAKE) --no-print-directory power-sources || failed="$$failed power-sources"; \
	$(call signoff_start,$(NAME),$(SIGNOFF_DELAY)) $(call signoff_start,$(NAME)_125,$(SIGNOFF_DELAY_125)) \
	$(MAKE) --no-print-directory check-layout || failed="$$failed check-layout"; \
	$(MAKE) --no-print-directory check-layout-bad || failed="$$failed check-layout-bad"; \
	$(PYTHON) scripts/scan_shift_sim.py $(OUT)/final.odb --work build/checks/scan$(if $(VARIANT),_$(VARIANT)) || \
		failed="$$failed scan"; \
	$(PYTHON) scripts/reset_xcheck.py --design $(DESIGN_JSON) --work build/checks/xcheck$(if $(VARIANT),_$(VARIANT)) || \
		failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory eco-base-unchanged || failed="$$failed base-unchanged"; \
	$(call signoff_finish,$(BASE_CONFIGS),$(OUT)); \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi; \
	echo "make signoff-base: every step passed"

# The ECO revision's own checks call the scripts on its folder directly,
# since the stage targets with OUT set there would rebuild the base flow.
ECO_DIR = $(ECO_LAYOUT_OUT)

signoff-eco: eco-layout
	@failed=""; \
	POWER_ODB=$(ECO_DIR)/final.odb POWER_TOML=$(ECO_DIR)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl \
		> $(ECO_DIR)/logs/power_sources.log 2>&1 && cmp signoff/$(NAME)_power.toml $(ECO_DIR)/power_sources.toml || \
		failed="$$failed power-sources"; \
	$(call signoff_start,$(NAME)_eco,$(SIGNOFF_DELAY)) $(call signoff_start,$(NAME)_125_eco,$(SIGNOFF_DELAY_125)) \
	$(PYTHON) scripts/check_clock_tree.py --odb $(ECO_DIR)/final.odb --spef '$(ECO_DIR)/final_{corner}.spef' \
		--mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
		--report $(ECO_DIR)/reports/clock_tree.rpt || failed="$$failed clock-tree"; \
	$(PYTHON_EXE) scripts/check_top_metal.py $(ECO_DIR)/final.gds || failed="$$failed top-metal"; \
	$(PYTHON) scripts/changed_layers.py --base $(OUT)/final.def --changed $(ECO_DIR)/final.def \
		--report $(ECO_DIR)/reports/changed_layers.rpt || failed="$$failed changed-layers"; \
	$(PYTHON) scripts/scan_shift_sim.py $(ECO_DIR)/final.odb --work build/checks/scan_eco$(if $(VARIANT),_$(VARIANT)) || \
		failed="$$failed scan"; \
	$(PYTHON) scripts/reset_xcheck.py --design $(ECO_DESIGN_JSON) --work build/checks/xcheck_eco$(if $(VARIANT),_$(VARIANT)) || \
		failed="$$failed xcheck"; \
	$(call signoff_finish,$(ECO_CONFIGS),$(ECO_DIR)); \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

# CONTINUOUS INTEGRATION
# The model's own tests and the generated cases, the bench and its mutants
# under signoff, and the flow through global placement with its checks, for
# both memory configurations.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-signoff ci-compact
ci: ci-model ci-signoff ci-flow check-floorplan-bad signoff-early ci-compact

ci-compact:
	$(MAKE) --no-print-directory VARIANT=compact OUT=build/$(DESIGN)_compact ci-signoff ci-flow signoff-early

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_power_breakdown.py tests/test_changed_layers.py tests/test_eco_spares.py
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) --no-print-directory -C tests/cordic check check-bad
	$(MAKE) --no-print-directory -C tests/event_reporter check check-bad check-mutants
	$(MAKE) --no-print-directory -C tests/bank_rule check check-bad
	$(MAKE) --no-print-directory -C tests/capture_path check check-mutants
	$(MAKE) --no-print-directory -C tests/reset_sync check check-mutants
	$(MAKE) --no-print-directory -C tests/reset_terms check check-bad

ci-signoff:
	$(SIGNOFF) run signoff/$(NAME).toml --only $(SIGNOFF_CHECKS) --out build/signoff/ci$(if $(VARIANT),_$(VARIANT))

clean:
	rm -rf $(OUT)

FORCE:

# ECO REVISION AND HAND-OFF VIEWS
include eco/eco.mk
include eco/eco_layout.mk
include flow/views.mk
