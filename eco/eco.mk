# ECO REVISION
# The ECO's RTL and bench are the frozen files with the patches in eco/ applied
# to a copy in build/eco/src. The checkout's own rtl/ and tb/ are never
# patched, so the base database still builds from them.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_FREEZE := 23f3610
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/* tb/*)) design.json
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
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
# The base RTL must match the freeze commit with no file added, and the base
# netlist, where one is built, must equal a fresh synthesis of the checkout.
# ECO_BASE_NETLIST can point at another netlist to compare.
ECO_BASE_NETLIST ?= build/$(DESIGN)/synth.v
ECO_BASE_CHECK := $(ECO_OUT)/base_check

eco-base-unchanged:
	@if ! git diff --quiet $(ECO_FREEZE) -- rtl; then \
		git diff --stat $(ECO_FREEZE) -- rtl; \
		echo "eco-base-unchanged: rtl/ differs from $(ECO_FREEZE)"; exit 1; fi
	@if [ -n "$$(git status --porcelain --untracked-files=all -- rtl)" ]; then \
		git status --short --untracked-files=all -- rtl; \
		echo "eco-base-unchanged: files in rtl/ that $(ECO_FREEZE) does not have"; exit 1; fi
	@git show $(ECO_FREEZE):design.json | $(PYTHON) -c "import json, sys; \
		frozen = json.load(sys.stdin); now = json.load(open('design.json')); \
		sys.exit(0 if [frozen[key] for key in ('top', 'files')] == [now[key] for key in ('top', 'files')] else 1)" || \
		{ echo "eco-base-unchanged: the RTL list in design.json differs from $(ECO_FREEZE)"; exit 1; }
	@echo "eco-base-unchanged: rtl/ and the RTL list in design.json are those of $(ECO_FREEZE)"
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
