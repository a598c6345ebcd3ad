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

# Each new run of the bench must fail on release 2.0's RTL. Its copy gets
# release 2.1's bench and the grade's design file.
ECO21_NEW_RUNS := ack_hold_command ack_hold_inject ack_hold_tag_inject
ECO21_OLD := $(ECO21_BUILD)/runs_2_0

check-new-runs-2.0: $(ECO21_DESIGN)
	rm -rf $(ECO21_OLD)
	@mkdir -p $(ECO21_OLD)/src
	cp -r $(ECO3_SOURCE)/rtl $(ECO21_SOURCE)/tb $(ECO21_OLD)/src/
	sed 's#$(ECO21_SOURCE)/#$(ECO21_OLD)/src/#' $(ECO21_DESIGN) > $(ECO21_OLD)/src/design.json
	python3 scripts/failing_runs.py --design $(ECO21_OLD)/src/design.json --runs $(ECO21_NEW_RUNS) \
		--work $(ECO21_OLD) --out $(ECO21_OLD)/failures.txt --simulator "$(SIMULATE)"

# the function checks of the sign-off on release 2.1's patched RTL and bench
function-2.1: $(ECO21_DESIGN)
	signoff run $(ECO21_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_2_1 -j 4

.PHONY: eco21-source eco21-design check-new-runs-2.0 function-2.1
