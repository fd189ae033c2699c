# ECO REVISION
# The ECO's RTL and bench are the frozen files with the patches in eco/ applied
# to a copy in build/eco/src. The checkout's own rtl/ and tb/ are never
# patched, so the base database still builds from them.
ECO_OUT := build/eco$(if $(VARIANT),_$(VARIANT))
ECO_SRC := $(ECO_OUT)/src
ECO_DESIGN_JSON := eco/$(DESIGN_JSON)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/* tb/*)) design.json
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN_JSON)'))['files']))")

# Both configurations' base RTL is frozen at the reset load control change,
# which was laid out anew in each.
ECO_FREEZE := a7a3b72
PATCH ?= patch

.PHONY: eco-src eco-synth eco-base-unchanged

# PATCHED COPY
# Rebuilt when a copied file, a patch or this file changes content. The copy
# is made beside the old one and moved in whole, so a patch that fails to
# apply leaves no half-patched tree behind.
$(ECO_OUT)/hash/src: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk FORCE
	@$(call update_hash)

$(ECO_SRC)/patched: $(ECO_OUT)/hash/src
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb design.json $(ECO_SRC).new/
	@for patch_file in $(ECO_PATCHES); do \
		echo "$(PATCH) -p1 < $$patch_file"; \
		$(PATCH) -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC).new \
			-i $(CURDIR)/$$patch_file || exit 1; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

eco-src: $(ECO_SRC)/patched

# SYNTHESIS
eco-synth: eco-src
	$(MAKE) --no-print-directory synth OUT=$(ECO_OUT) RTL="$(ECO_RTL)"

# BASE UNCHANGED
# The rtl/ files are shared by both memory configurations, so a change for
# one of them may leave the other's netlist as it was. The design file's RTL
# list and defines must be those of the freeze commit, and a synthesis of the
# freeze commit's rtl/ must equal a fresh synthesis of the checkout, both
# with the checkout's flow. The base netlist, where one is built, must equal
# that fresh synthesis too. ECO_BASE_NETLIST can point at another netlist.
ECO_BASE_NETLIST ?= build/$(NAME)/synth.v
ECO_BASE_CHECK := $(ECO_OUT)/base_check
ECO_FREEZE_CHECK := $(ECO_OUT)/freeze_check

eco-base-unchanged:
	@git show $(ECO_FREEZE):$(DESIGN_JSON) | $(PYTHON) -c "import json, sys; \
		frozen = json.load(sys.stdin); now = json.load(open('$(DESIGN_JSON)')); \
		keys = ('top', 'files', 'defines'); \
		sys.exit(0 if [frozen.get(key) for key in keys] == [now.get(key) for key in keys] else 1)" || \
		{ echo "eco-base-unchanged: the RTL list or defines in $(DESIGN_JSON) differ from $(ECO_FREEZE)"; exit 1; }
	@rm -rf $(ECO_FREEZE_CHECK) && mkdir -p $(ECO_FREEZE_CHECK)/src && \
		git archive $(ECO_FREEZE) rtl | tar -x -C $(ECO_FREEZE_CHECK)/src
	@$(MAKE) --no-print-directory synth OUT=$(ECO_BASE_CHECK)
	@$(MAKE) --no-print-directory synth OUT=$(ECO_FREEZE_CHECK) RTL="$(addprefix $(ECO_FREEZE_CHECK)/src/,$(RTL))"
	@frozen=$$(sha256sum < $(ECO_FREEZE_CHECK)/synth.v) && fresh=$$(sha256sum < $(ECO_BASE_CHECK)/synth.v) && \
		if [ "$$frozen" = "$$fresh" ]; then \
			echo "eco-base-unchanged: the rtl/ of $(ECO_FREEZE) and of the checkout synthesize alike ($${fresh%% *})"; \
		else \
			echo "eco-base-unchanged: the rtl/ of $(ECO_FREEZE) synthesizes to another netlist than the checkout's"; exit 1; \
		fi
	@if [ -f $(ECO_BASE_NETLIST) ]; then \
		$(MAKE) --no-print-directory synth OUT=$(ECO_BASE_CHECK) && \
		base=$$(sha256sum < $(ECO_BASE_NETLIST)) && fresh=$$(sha256sum < $(ECO_BASE_CHECK)/synth.v) && \
		if [ "$$base" = "$$fresh" ]; then \
			echo "eco-base-unchanged: $(ECO_BASE_NETLIST) equals a fresh synthesis ($${base%% *})"; \
		else \
			echo "eco-base-unchanged: $(ECO_BASE_NETLIST) differs from $(ECO_BASE_CHECK)/synth.v"; exit 1; \
		fi; \
	else \
		echo "eco-base-unchanged: no $(ECO_BASE_NETLIST) built, netlist not compared"; \
	fi
