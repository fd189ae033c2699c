# ECO LAYOUT
# The ECO revision's netlist is patched into the routed base database, and
# the base flow's later stages then run on the result in a make of their own
# with OUT set to the ECO folder. That make is told to take
# the patched database as built (-o), since the chain of stage hashes would
# otherwise rebuild every earlier stage there from the base RTL.
ECO_LAYOUT_OUT ?= build/eco_layout$(if $(VARIANT),_$(VARIANT))
ECO_LAYOUT_BASE ?= build/$(NAME)
ECO_LAYOUT_NETLIST ?= $(ECO_OUT)/synth.v
ECO_LAYOUT_GOALS ?= $(ECO_LAYOUT_OUT)/final.odb $(ECO_LAYOUT_OUT)/final.gds final
ECO_LIBERTY := read_liberty -lib $(STDCELL_SLOW_LIB); read_liberty -lib $(SRAM_SLOW_LIB)

.PHONY: eco-layout views-eco

# The inner make reads this file too, with OUT already the ECO folder.
ifneq ($(OUT),$(ECO_LAYOUT_OUT))

eco_layout_run = mkdir -p $(ECO_LAYOUT_OUT)/logs $(ECO_LAYOUT_OUT)/reports $(ECO_LAYOUT_OUT)/eco && \
	OUT=$(ECO_LAYOUT_OUT) $(1) > $(ECO_LAYOUT_OUT)/logs/$(2).log 2>&1 || \
	{ tail -30 $(ECO_LAYOUT_OUT)/logs/$(2).log; exit 1; }

# NETLISTS FOR THE CONE SCRIPT
$(ECO_LAYOUT_OUT)/eco/eco_netlist.json: $(ECO_LAYOUT_NETLIST)
	$(call eco_layout_run,$(YOSYS) -q -p "$(ECO_LIBERTY); read_verilog $<; hierarchy -top $(DESIGN); write_json $@",5_2_eco_netlist)

$(ECO_LAYOUT_OUT)/eco/base_netlist.json: $(ECO_LAYOUT_BASE)/synth.v
	$(call eco_layout_run,$(YOSYS) -q -p "$(ECO_LIBERTY); read_verilog $<; hierarchy -top $(DESIGN); write_json $@",5_2_base_netlist)

# PATCHED AND ROUTED DATABASE
# The ECO is a metal-only change: the changed cones are mapped onto the base's
# spare cells and only connections and wires change. Its database goes in as
# the last routing stage, so the final views come straight from it, with no
# repair or hold fix. ECO_STYLE=cells builds the release 1.1 ECO instead,
# which places new cells and runs the post-route repair and hold fix.
ECO_STYLE ?= metal

ifeq ($(ECO_STYLE),metal)
ECO_LAYOUT_STAGE := $(ECO_LAYOUT_OUT)/5_4_hold_fix.odb

$(ECO_LAYOUT_OUT)/hash/eco: $(ECO_LAYOUT_BASE)/final.odb $(ECO_LAYOUT_OUT)/eco/eco_netlist.json \
		$(ECO_LAYOUT_OUT)/eco/base_netlist.json flow/eco_metal.tcl scripts/eco_cones.py scripts/eco_spares.py \
		$(PLATFORM) FORCE
	@$(call update_hash)

$(ECO_LAYOUT_STAGE): $(ECO_LAYOUT_OUT)/hash/eco
	$(call eco_layout_run,ECO_BASE_ODB=$(ECO_LAYOUT_BASE)/final.odb \
		ECO_NETLIST_JSON=$(ECO_LAYOUT_OUT)/eco/eco_netlist.json \
		ECO_BASE_JSON=$(ECO_LAYOUT_OUT)/eco/base_netlist.json $(OPENROAD) flow/eco_metal.tcl,5_3_eco_metal)
	@grep -E "^eco:|^eco_spares:" $(ECO_LAYOUT_OUT)/logs/5_3_eco_metal.log
else
ECO_LAYOUT_STAGE := $(ECO_LAYOUT_OUT)/5_2_detail_route.odb
ECO_LAYOUT_GOALS := $(ECO_LAYOUT_OUT)/5_4_hold_fix.odb $(ECO_LAYOUT_GOALS)

$(ECO_LAYOUT_OUT)/hash/eco: $(ECO_LAYOUT_BASE)/final.odb $(ECO_LAYOUT_OUT)/eco/eco_netlist.json \
		$(ECO_LAYOUT_OUT)/eco/base_netlist.json flow/eco.tcl scripts/eco_cones.py $(PLATFORM) FORCE
	@$(call update_hash)

$(ECO_LAYOUT_STAGE): $(ECO_LAYOUT_OUT)/hash/eco
	$(call eco_layout_run,ECO_BASE_ODB=$(ECO_LAYOUT_BASE)/final.odb \
		ECO_NETLIST_JSON=$(ECO_LAYOUT_OUT)/eco/eco_netlist.json \
		ECO_BASE_JSON=$(ECO_LAYOUT_OUT)/eco/base_netlist.json $(OPENROAD) flow/eco.tcl,5_2_eco)
	@grep -E "^eco:" $(ECO_LAYOUT_OUT)/logs/5_2_eco.log
endif

# FINAL VIEWS
# ECO_LAYOUT_GOALS may add the Makefile's own targets for that folder, such
# as final or gds.
eco-layout: $(ECO_LAYOUT_STAGE)
	$(MAKE) --no-print-directory OUT=$(ECO_LAYOUT_OUT) -o $(ECO_LAYOUT_STAGE) $(ECO_LAYOUT_GOALS)

# Hand-off views of the ECO revision, from its final database as built
views-eco: eco-layout
	$(MAKE) --no-print-directory OUT=$(ECO_LAYOUT_OUT) -o $(ECO_LAYOUT_OUT)/hash/finish \
		-o $(ECO_LAYOUT_OUT)/final.gds views

# The ECO netlist comes from the ECO revision's synthesis. Only the top make
# has this rule: the synthesis make runs with OUT=build/eco, where the rule
# would call itself.
ifeq ($(OUT),build/$(NAME))
$(ECO_LAYOUT_NETLIST): eco-synth
endif

endif
