# Release 4.0: release 2.2's function with a 1,024-entry metadata cache in two banks
# (25 SRAM macros), a new implementation from synthesis to GDS in an outline of its
# own. Release 2.2's patched copy gets two more patches under build/c40/src, one for
# the RTL and one for the bench, so rtl/ and the older releases stay as they were.
# The layout runs the flow of flow/flow.mk with release 2.2's settings and
# flow/release40.tcl. A macro arrangement or outline is judged by adding its settings
# file and a build folder on the command line:
#   make c40-global_route C40_CANDIDATE=flow/cache1024/one_row.tcl C40_BUILD=build/c40_one_row
# The Makefile includes this file after flow/release30.mk.

C40_RTL_PATCH := eco/cache_1024.patch
C40_BENCH_PATCH := eco/cache_1024_bench.patch
C40_SOURCE := build/c40/src
C40_BUILD ?= build/kokopu_pfp_1200_cache1024
C40_CANDIDATE ?=
C40_CONFIG := signoff/kokopu_pfp_1200_cache1024.toml
C40_WRITE_CONFIG := signoff/kokopu_pfp_1200_cache1024_write_phase.toml
C40_LIMITS := signoff/kokopu_pfp_1200_cache1024.limits.toml
C40_SETTINGS := $(CG22_SETTINGS) flow/release40.tcl $(C40_CANDIDATE)
C40_SYNTH_BUILD := build/kokopu_pfp_1200_cache1024
C40_DESIGN := $(C40_SYNTH_BUILD)/src/design.json
C40_NETLIST := $(C40_SYNTH_BUILD)/synth/kokopu_pfp.v
C40_PINS := views/release_4_0_pins.csv
C40_VARS_ENV := FLOW_BUILD=$(C40_BUILD) FLOW_NETLIST=$(C40_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_PHY_LEF=$(FLOW_PHY_LEF) FLOW_PHY_LIB=$(FLOW_PHY_LIB) FLOW_SETTINGS="$(C40_SETTINGS)"
C40_VARS := FLOW_BUILD=$(C40_BUILD) FLOW_NETLIST=$(C40_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_SETTINGS="$(C40_SETTINGS)" FLOW_LIMITS=$(C40_LIMITS) \
	FLOW_PIN_REFERENCE=$(if $(C40_CANDIDATE),,$(wildcard $(C40_PINS)))

$(C40_SYNTH_BUILD)/stamps/source.sha $(C40_SYNTH_BUILD)/stamps/design.sha $(C40_SYNTH_BUILD)/stamps/synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --- sources and function ----------------------------------------------------

$(C40_SYNTH_BUILD)/stamps/source.sha: $(C40_RTL_PATCH) $(C40_BENCH_PATCH) $(CG22_BUILD)/stamps/source.sha

# release 2.2's patched copy, then the RTL and bench patches of the derivative
$(C40_SOURCE)/design.json: $(C40_SYNTH_BUILD)/stamps/source.sha $(CG22_SOURCE)/design.json
	rm -rf $(C40_SOURCE)
	@mkdir -p $(dir $(C40_SOURCE))
	cp -r $(CG22_SOURCE) $(C40_SOURCE)
	sed -i 's#$(CG22_SOURCE)/#$(C40_SOURCE)/#g' $(C40_SOURCE)/design.json
	patch -p1 -s --no-backup-if-mismatch -d $(C40_SOURCE) < $(C40_RTL_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(C40_SOURCE) < $(C40_BENCH_PATCH)

c40-source: $(C40_SOURCE)/design.json

# the grade's design file from the patched one
$(C40_SYNTH_BUILD)/stamps/design.sha: scripts/grade_design.py $(GRADE_LIMITS) $(GRADE_SDC) $(C40_SYNTH_BUILD)/stamps/source.sha

$(C40_DESIGN): $(C40_SYNTH_BUILD)/stamps/design.sha $(C40_SOURCE)/design.json
	python3 scripts/grade_design.py --design $(C40_SOURCE)/design.json --limits $(GRADE_LIMITS) \
		--sdc $(GRADE_SDC) --out $@

c40-design: $(C40_DESIGN)

# the function checks of the sign-off on the derivative's patched RTL and bench
function-4.0: $(C40_DESIGN)
	signoff run $(C40_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_$(basename $(notdir $(C40_CONFIG))) -j 4

# The new runs, each seen to fail on release 2.2's RTL or on a broken copy of the derivative's
# (the bank select tied to bank 0, the bypass compare without the bank bit). bank_updates and
# bank_fill_race use at most four entries of a release 2.2 set, so they pass on release 2.2.
C40_BROKEN := $(C40_SYNTH_BUILD)/broken
C40_GEOMETRY_RUNS := cache_warm bank_victims bank_tag_errors bank_resets
C40_TIED_RUNS := cache_warm bank_victims bank_tag_errors bank_resets bank_fill_race
C40_CUT_RUNS := bank_updates

check-new-runs-4.0: $(C40_DESIGN)
	rm -rf $(C40_BROKEN)
	@for copy in release_2_2 bank_tied bypass_cut; do mkdir -p $(C40_BROKEN)/$$copy/src; \
		cp -r $(C40_SOURCE)/rtl $(C40_SOURCE)/tb $(C40_BROKEN)/$$copy/src/; \
		sed 's#$(C40_SOURCE)/#$(C40_BROKEN)/'$$copy'/src/#' $(C40_DESIGN) > $(C40_BROKEN)/$$copy/src/design.json; done
	rm -rf $(C40_BROKEN)/release_2_2/src/rtl
	cp -r $(CG22_SOURCE)/rtl $(C40_BROKEN)/release_2_2/src/
	patch -p1 -s -d $(C40_BROKEN)/bank_tied/src < tests/cases/cache_1024_bank_tied.patch
	patch -p1 -s -d $(C40_BROKEN)/bypass_cut/src < tests/cases/cache_1024_bypass_cut.patch
	@status=0; \
	python3 scripts/failing_runs.py --design $(C40_BROKEN)/release_2_2/src/design.json --runs $(C40_GEOMETRY_RUNS) \
		--work $(C40_BROKEN)/release_2_2 --out $(C40_BROKEN)/release_2_2/failures.txt --simulator "$(SIMULATE)" || status=1; \
	python3 scripts/failing_runs.py --design $(C40_BROKEN)/bank_tied/src/design.json --runs $(C40_TIED_RUNS) \
		--work $(C40_BROKEN)/bank_tied --out $(C40_BROKEN)/bank_tied/failures.txt --simulator "$(SIMULATE)" || status=1; \
	python3 scripts/failing_runs.py --design $(C40_BROKEN)/bypass_cut/src/design.json --runs $(C40_CUT_RUNS) \
		--work $(C40_BROKEN)/bypass_cut --out $(C40_BROKEN)/bypass_cut/failures.txt --simulator "$(SIMULATE)" || status=1; \
	exit $$status

# The two-pass run on release 2.2's RTL, where its second pass must take fills again
c40-warm-2.2: $(C40_DESIGN)
	rm -rf $(C40_BROKEN)/warm_2_2
	@mkdir -p $(C40_BROKEN)/warm_2_2/src
	cp -r $(CG22_SOURCE)/rtl $(C40_SOURCE)/tb $(C40_BROKEN)/warm_2_2/src/
	sed 's#$(C40_SOURCE)/#$(C40_BROKEN)/warm_2_2/src/#' $(C40_DESIGN) > $(C40_BROKEN)/warm_2_2/src/design.json
	python3 scripts/failing_runs.py --design $(C40_BROKEN)/warm_2_2/src/design.json --runs cache_warm \
		--plusargs +allow_fills --passing --figure md_fills_warm --above 0 \
		--work $(C40_BROKEN)/warm_2_2 --out $(C40_BROKEN)/warm_2_2/figures.txt --simulator "$(SIMULATE)"

.PHONY: c40-source c40-design function-4.0 check-new-runs-4.0 c40-warm-2.2

# --- synthesis and layout -----------------------------------------------------

# Synthesis reads the RTL alone, so a change of the bench patch starts none.
$(C40_SYNTH_BUILD)/stamps/synth.sha: $(C40_RTL_PATCH) $(ECO21_BUILD)/stamps/source.sha $(CG22_PATCH) \
	$(filter-out %_bench.patch,$(CG22_MORE_PATCHES)) tools/synth.tcl $(GRADE_SDC) $(FLOW_PHY_LIB)

$(C40_NETLIST): $(C40_SYNTH_BUILD)/stamps/synth.sha | $(C40_SOURCE)/design.json
	@mkdir -p $(C40_SYNTH_BUILD)/logs
	@echo "flow: synthesis of $(C40_SOURCE)"
	@SYNTH_RTL=$(C40_SOURCE)/rtl SYNTH_SDC=$(GRADE_SDC) $(SYNTHESIS) $(C40_SYNTH_BUILD)/synth \
		> $(C40_SYNTH_BUILD)/logs/synth.log 2>&1 || { tail -30 $(C40_SYNTH_BUILD)/logs/synth.log; exit 1; }

c40-synth: $(C40_NETLIST)

# The flow's stages: make c40-placed, c40-cts, c40-final and so on
$(addprefix c40-,$(GRADE_FLOW_TARGETS)): c40-%: $(C40_NETLIST)
	$(MAKE) --no-print-directory $* $(C40_VARS)

# Equivalence of the placed, scan-stitched netlist with the patched RTL
c40-equivalence: c40-placed
	$(EQUIVALENCE) $(C40_BUILD)/kokopu_pfp.placed.v --rtl $(C40_SOURCE)/rtl --stages $(C40_SYNTH_BUILD)/synth/stages \
		--work $(C40_BUILD)/equivalence --budget 1800

# The sign-off's constraint and tap checks on the placed layout
c40-early: c40-placed $(C40_DESIGN)
	signoff run $(C40_CONFIG) --early $(C40_BUILD)/kokopu_pfp.placed.def --out build/signoff/early_$(basename $(notdir $(C40_CONFIG)))

.PHONY: c40-synth c40-equivalence c40-early $(addprefix c40-,$(GRADE_FLOW_TARGETS))

# The metadata loop's stages at SS, after the clock tree with placement parasitics, and on
# the final layout with its extraction
c40-loop-paths: c40-cts
	@mkdir -p $(C40_BUILD)/reports
	$(C40_VARS_ENV) LOOP_LAYOUT=$(C40_BUILD) LOOP_DB=$(C40_BUILD)/7_cts.odb \
		LOOP_REPORT=$(C40_BUILD)/reports/loop_paths_cts.tsv $(PNR) flow/loop_paths.tcl \
		> $(C40_BUILD)/logs/loop_paths_cts.log 2>&1 || { tail -n 30 $(C40_BUILD)/logs/loop_paths_cts.log; exit 1; }
	@cat $(C40_BUILD)/reports/loop_paths_cts.tsv

c40-loop-paths-final: c40-final
	$(C40_VARS_ENV) LOOP_LAYOUT=$(C40_BUILD) LOOP_REPORT=$(C40_BUILD)/reports/loop_paths.tsv $(PNR) flow/loop_paths.tcl \
		> $(C40_BUILD)/logs/loop_paths.log 2>&1 || { tail -n 30 $(C40_BUILD)/logs/loop_paths.log; exit 1; }
	@cat $(C40_BUILD)/reports/loop_paths.tsv

.PHONY: c40-loop-paths c40-loop-paths-final

# The derivative's pin table, from the pins that the floorplan stage placed, and its
# summary in the specification (section "1,024-entry metadata cache")
c40-pin-table: c40-placed
	python3 scripts/lef_pins.py table --def $(C40_BUILD)/kokopu_pfp.placed.def --release 4.0 --out $(C40_PINS)
	python3 scripts/lef_pins.py summary --table $(C40_PINS) --release 4.0 --update doc/specification.rst \
		--block cache1024_pin_table

.PHONY: c40-pin-table

# --- power ----------------------------------------------------------------------

# The prediction: release 2.2's sign-off power over its whole workload run, changed by each
# macro port's enabled cycles over the derivative's run against release 2.2's (both from the
# RTL bench), the 16 added gates, and the 8 added macros at the specification's 1.8 mW each
# with their leakage (specification, section "1,024-entry metadata cache")
C40_BASE_MW := 122.05

$(C40_SYNTH_BUILD)/power/base.json: $(CG22_DESIGN) scripts/sram_access.py scripts/sram_access_tb.sv
	python3 scripts/sram_access.py --work $(C40_SYNTH_BUILD)/power/base --design $(CG22_DESIGN) --config $(CG22_CONFIG) \
		--span run $(CG22_REFERENCE) --gate-cell ICGx4_ASAP7_75t_L --out $@ --simulator "$(SIMULATE)"

c40-predict: $(C40_DESIGN) $(C40_SYNTH_BUILD)/power/base.json
	python3 scripts/sram_access.py --work $(C40_SYNTH_BUILD)/power/access --design $(C40_DESIGN) --config $(C40_CONFIG) \
		--span run --banks --base $(C40_SYNTH_BUILD)/power/base.json --base-mw $(C40_BASE_MW) --added-macros 8 \
		--gate-cell ICGx4_ASAP7_75t_L --out $(C40_SYNTH_BUILD)/power/prediction.json --simulator "$(SIMULATE)"

.PHONY: c40-predict

# --- hand-off views and sign-off ---------------------------------------------------

C40_VIEW_VARS = $(C40_VARS) VIEW_BUILD=$(C40_BUILD) VIEW_CONFIG=$(C40_CONFIG)

c40-views: c40-final
	$(MAKE) --no-print-directory views $(C40_VIEW_VARS)
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(C40_BUILD) CHECK_CONFIG=$(C40_CONFIG)

c40-paths: c40-final
	$(MAKE) --no-print-directory path-reports $(C40_VIEW_VARS)

c40-tables: c40-final
	$(MAKE) --no-print-directory integration-tables $(C40_VIEW_VARS) RUN="$(RUN)"

# Release 4.0 from a clean checkout: synthesis of the patched sources, the layout to
# GDS, its hand-off views, the sign-off over the whole workload and over its write
# phase, then our own checks on its layout
signoff-4.0: check-generated $(C40_DESIGN) c40-final
	@status=0; \
	$(MAKE) --no-print-directory c40-views || status=1; \
	signoff run $(C40_CONFIG) -j 8 || status=1; \
	signoff run $(C40_WRITE_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-4.0 || status=1; \
	exit $$status

checks-4.0:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(C40_BUILD) CHECK_CONFIG=$(C40_CONFIG)

.PHONY: c40-views c40-paths c40-tables signoff-4.0 checks-4.0

# The SRAM ports' enable paths on release 4.0 in both modes, as for release 2.2
$(C40_BUILD)/reports/gate_paths.tsv: flow/gate_paths.tcl $(C40_BUILD)/final/kokopu_pfp.spef
	@mkdir -p $(@D)
	$(C40_VARS_ENV) GATE_LAYOUT=$(C40_BUILD) GATE_REPORT=$@ $(PNR) flow/gate_paths.tcl > $(C40_BUILD)/logs/gate_paths.log 2>&1 || \
		{ tail -n 30 $(C40_BUILD)/logs/gate_paths.log; exit 1; }

$(C40_BUILD)/reports/gate_paths_shift.tsv: flow/gate_paths.tcl $(C40_BUILD)/final/kokopu_pfp.spef
	@mkdir -p $(@D)
	$(C40_VARS_ENV) FLOW_SDC=constraints/shift.sdc GATE_LAYOUT=$(C40_BUILD) GATE_REPORT=$@ $(PNR) flow/gate_paths.tcl \
		> $(C40_BUILD)/logs/gate_paths_shift.log 2>&1 || { tail -n 30 $(C40_BUILD)/logs/gate_paths_shift.log; exit 1; }

c40-gate-paths: $(C40_BUILD)/reports/gate_paths.tsv $(C40_BUILD)/reports/gate_paths_shift.tsv
.PHONY: c40-gate-paths
