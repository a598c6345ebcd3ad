# Release 2.1: revision 0x03, a metal-only ECO of release 2.0 from its spare
# cells. The acknowledges of the snapshot-and-clear command and of the
# injection request are held through a clk reset (specification, section
# "Spare cells"). The RTL, bench, models and design file are release 1.3's
# patched copy with a second patch, eco/ack_hold.patch, applied in a copy
# under build/eco21/src; rtl/, tb/ and eco/tag_errors.patch stay as they are.
# The Makefile includes this file after flow/grade.mk.

ECO21_PATCH := eco/ack_hold.patch
ECO21_SOURCE := build/eco21/src
ECO21_BUILD := build/kokopu_pfp_1200_eco
ECO21_CONFIG := signoff/kokopu_pfp_1200_eco.toml
ECO21_DESIGN := $(ECO21_BUILD)/src/design.json

$(ECO21_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --- sources and function ----------------------------------------------------

$(ECO21_BUILD)/stamps/source.sha: $(ECO21_PATCH) $(ECO3_BUILD)/stamps/source.sha

# release 1.3's patched copy, then the second patch
$(ECO21_SOURCE)/design.json: $(ECO21_BUILD)/stamps/source.sha $(ECO3_SOURCE)/design.json
	rm -rf $(ECO21_SOURCE)
	@mkdir -p $(dir $(ECO21_SOURCE))
	cp -r $(ECO3_SOURCE) $(ECO21_SOURCE)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO21_SOURCE) < $(ECO21_PATCH)

eco21-source: $(ECO21_SOURCE)/design.json

# the grade's design file from the patched one
$(ECO21_BUILD)/stamps/design.sha: scripts/grade_design.py $(GRADE_LIMITS) $(GRADE_SDC) $(ECO21_BUILD)/stamps/source.sha

$(ECO21_DESIGN): $(ECO21_BUILD)/stamps/design.sha $(ECO21_SOURCE)/design.json
	python3 scripts/grade_design.py --design $(ECO21_SOURCE)/design.json --limits $(GRADE_LIMITS) \
		--sdc $(GRADE_SDC) --out $@

eco21-design: $(ECO21_DESIGN)

.PHONY: eco21-source eco21-design
