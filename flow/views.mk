# HAND-OFF VIEWS
# GDS, abstract LEF, netlists, and SPEF, Liberty and SDC for each corner or
# mode, written to $(OUT)/views for the revision in $(OUT). They are build
# products and are never committed, so sign-off needs no [[rebuilt]] entry
# for them. To write the views of a database that is already there without
# remaking it, add -o $(OUT)/final.odb -o $(OUT)/final.gds to the command.
VIEW_DIR := $(OUT)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_GRADES := 117p5 125
VIEW_PERIOD_117p5 := 8.51
VIEW_PERIOD_125 := 8.0
VIEW_THREADS ?= 3

VIEW_GDS := $(VIEW_DIR)/$(DESIGN).gds
VIEW_LEF := $(VIEW_DIR)/$(DESIGN).lef
VIEW_NETLISTS := $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).pg.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(grade).sdc))
VIEW_TIMING_SDC := $(VIEW_DIR)/timing_model_func.sdc

VIEW_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_DESIGN=$(DESIGN) VIEW_THREADS=$(VIEW_THREADS)

.PHONY: views views-gds views-lef views-netlist views-spef views-liberty views-sdc
views: views-gds views-lef views-netlist views-spef views-liberty views-sdc

# GDS
$(OUT)/hash/views_gds: $(OUT)/final.gds FORCE
	@$(call update_hash)

$(VIEW_GDS): $(OUT)/hash/views_gds
	mkdir -p $(@D) && cp $(OUT)/final.gds $@

views-gds: $(VIEW_GDS)

# ABSTRACT
# Each signal pin carries the gate area of the cell inputs that its net
# reaches inside the block, or the diffusion area of the cell that drives it,
# so the top can check the nets that it routes to the pins.
$(OUT)/hash/views_lef: $(OUT)/final.odb flow/views_lef.tcl FORCE
	@$(call update_hash)

$(VIEW_LEF): $(OUT)/hash/views_lef
	$(call run,$(VIEW_ENV) $(OPENROAD) flow/views_lef.tcl,7_1_views_lef)
	@grep "^views:" $(OUT)/logs/7_1_views_lef.log

views-lef: $(VIEW_LEF)

# NETLISTS
$(OUT)/hash/views_netlist: $(OUT)/final.odb flow/views_netlist.tcl FORCE
	@$(call update_hash)

$(VIEW_NETLISTS) &: $(OUT)/hash/views_netlist
	$(call run,$(VIEW_ENV) $(OPENROAD) flow/views_netlist.tcl,7_2_views_netlist)
	@grep "^views:" $(OUT)/logs/7_2_views_netlist.log

views-netlist: $(VIEW_NETLISTS)

# PARASITICS
# The final stage's extraction, made as at sign-off, one file a corner.
VIEW_SPEF_SOURCE = $(OUT)/final_$(firstword $(subst _, ,$(1))).spef

$(VIEW_SPEFS): $(VIEW_DIR)/$(DESIGN)_%.spef: $(OUT)/final.spef
	mkdir -p $(@D) && cp $(call VIEW_SPEF_SOURCE,$*) $@

views-spef: $(VIEW_SPEFS)

# LIBERTY
# A timing model counts the driving cells and port loads of the SDC into its
# arcs, and the top times its own drivers and loads again, so the models read
# a copy of the functional SDC without them. write_timing_model sets the port
# loads aside, but the net delays that it reuses were reduced with them, so
# they must go from the file. It sets the derates aside as well, so the arcs
# carry no OCV derate. The copy also depends on this file, which holds the
# filter.
VIEW_MODEL_LEFT_OUT := set_driving_cell set_load

$(VIEW_TIMING_SDC): constraints/func.sdc flow/views.mk
	@mkdir -p $(@D)
	grep -v $(foreach command,$(VIEW_MODEL_LEFT_OUT),-e '^$(command) ') $< > $@
	@for command in $(VIEW_MODEL_LEFT_OUT); do if ! grep -q "^$$command " $<; then \
		echo "$<: no $$command line left out, so the model SDC was not checked"; rm -f $@; exit 1; fi; done

# Each corner is written in a session with only its own Liberty loaded. With
# several corners in one session the fast model takes the slow corner's
# clock-to-output delay, which hides hold misses at the top.
VIEW_LIB_HASHES := $(foreach corner,$(VIEW_CORNERS),$(OUT)/hash/views_liberty_$(corner))

$(VIEW_LIB_HASHES): $(OUT)/hash/views_liberty_%: $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_TIMING_SDC) flow/views_liberty.tcl flow/platform.tcl FORCE
	@$(call update_hash,$*)

$(VIEW_LIBS): $(VIEW_DIR)/$(DESIGN)_%.lib: $(OUT)/hash/views_liberty_%
	$(call run,$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(VIEW_TIMING_SDC) $(OPENROAD) flow/views_liberty.tcl,7_4_views_liberty_$*)
	@grep "^views:" $(OUT)/logs/7_4_views_liberty_$*.log

views-liberty: $(VIEW_LIBS)

# CONSTRAINTS
# Each mode's SDC read on the final database at every corner, so that the
# reference pins chosen for the port budgets sit nearest the mean arrival at
# all three. One file for each mode and speed grade, named
# DESIGN_MODE_GRADE.sdc, with the grade's sample period and crossing bound.
VIEW_SDC_HASHES := $(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(OUT)/hash/views_sdc_$(mode)_$(grade)))

$(VIEW_SDC_HASHES): $(OUT)/hash/views_sdc_%: $(MODE_SDC) $(VIEW_SPEFS) flow/views_sdc.tcl flow/platform.tcl FORCE
	@$(call update_hash,$* $(VIEW_CORNERS))

$(VIEW_SDCS): $(VIEW_DIR)/$(DESIGN)_%.sdc: $(OUT)/hash/views_sdc_%
	$(call run,$(VIEW_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_NAME=$* \
		SAMPLE_PERIOD_NS=$(VIEW_PERIOD_$(word 2,$(subst _, ,$*))) VIEW_CORNERS="$(VIEW_CORNERS)" \
		$(OPENROAD) flow/views_sdc.tcl,7_5_views_sdc_$*)
	@grep "^views:" $(OUT)/logs/7_5_views_sdc_$*.log

views-sdc: $(VIEW_SDCS)
