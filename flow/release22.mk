# Release 2.2: revision 0x03 with each SRAM port's clock gated by its access,
# a new implementation from synthesis to GDS in release 2.1's outline and pins.
# The RTL, bench and design file are release 2.1's patched copy with a third
# patch, eco/sram_clock_gates.patch, applied in a copy under build/cg22/src, so
# the older releases keep rebuilding. The layout runs the flow of flow/flow.mk
# with the grade's constraints, limits and settings and flow/release22.tcl.
# The Makefile includes this file after flow/release21.mk.

CG22_PATCH := eco/sram_clock_gates.patch
CG22_MORE_PATCHES ?=
CG22_SOURCE := build/cg22/src
CG22_BUILD := build/kokopu_pfp_1200_cg
CG22_CONFIG := signoff/kokopu_pfp_1200_cg.toml
CG22_SETTINGS := $(GRADE_SETTINGS) flow/release22.tcl
CG22_DESIGN := $(CG22_BUILD)/src/design.json
CG22_NETLIST := $(CG22_BUILD)/synth/kokopu_pfp.v
CG22_VARS_ENV := FLOW_BUILD=$(CG22_BUILD) FLOW_NETLIST=$(CG22_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_PHY_LEF=$(FLOW_PHY_LEF) FLOW_PHY_LIB=$(FLOW_PHY_LIB) FLOW_SETTINGS="$(CG22_SETTINGS)"
CG22_VARS := FLOW_BUILD=$(CG22_BUILD) FLOW_NETLIST=$(CG22_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_SETTINGS="$(CG22_SETTINGS)" FLOW_LIMITS=$(GRADE_LIMITS) FLOW_PIN_REFERENCE=views/release_1_3_pins.csv

$(CG22_BUILD)/stamps/source.sha $(CG22_BUILD)/stamps/design.sha $(CG22_BUILD)/stamps/synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --- sources and function ----------------------------------------------------

$(CG22_BUILD)/stamps/source.sha: $(CG22_PATCH) $(CG22_MORE_PATCHES) $(ECO21_BUILD)/stamps/source.sha

# release 2.1's patched copy, then the third patch and those of a later release
# (flow/release23.mk)
$(CG22_SOURCE)/design.json: $(CG22_BUILD)/stamps/source.sha $(ECO21_SOURCE)/design.json
	rm -rf $(CG22_SOURCE)
	@mkdir -p $(dir $(CG22_SOURCE))
	cp -r $(ECO21_SOURCE) $(CG22_SOURCE)
	sed -i 's#$(ECO21_SOURCE)/#$(CG22_SOURCE)/#g' $(CG22_SOURCE)/design.json
	patch -p1 -s --no-backup-if-mismatch -d $(CG22_SOURCE) < $(CG22_PATCH)
	@for file in $(CG22_MORE_PATCHES); do echo "patch $$file"; \
		patch -p1 -s --no-backup-if-mismatch -d $(CG22_SOURCE) < $$file || exit 1; done

cg22-source: $(CG22_SOURCE)/design.json

# the grade's design file from the patched one
$(CG22_BUILD)/stamps/design.sha: scripts/grade_design.py $(GRADE_LIMITS) $(GRADE_SDC) $(CG22_BUILD)/stamps/source.sha

$(CG22_DESIGN): $(CG22_BUILD)/stamps/design.sha $(CG22_SOURCE)/design.json
	python3 scripts/grade_design.py --design $(CG22_SOURCE)/design.json --limits $(GRADE_LIMITS) \
		--sdc $(GRADE_SDC) --out $@

cg22-design: $(CG22_DESIGN)

# the function checks of the sign-off on release 2.2's patched RTL and bench
function-2.2: $(CG22_DESIGN)
	signoff run $(CG22_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_$(basename $(notdir $(CG22_CONFIG))) -j 4

.PHONY: cg22-source cg22-design function-2.2

# --- synthesis and layout -----------------------------------------------------

# Synthesis reads the RTL alone, so a change of a later release's bench patch starts none.
$(CG22_BUILD)/stamps/synth.sha: $(ECO21_BUILD)/stamps/source.sha $(CG22_PATCH) $(filter-out %_bench.patch,$(CG22_MORE_PATCHES)) \
	tools/synth.tcl $(GRADE_SDC) $(FLOW_PHY_LIB)

$(CG22_NETLIST): $(CG22_BUILD)/stamps/synth.sha | $(CG22_SOURCE)/design.json
	@mkdir -p $(CG22_BUILD)/logs
	@echo "flow: synthesis of $(CG22_SOURCE)"
	@SYNTH_RTL=$(CG22_SOURCE)/rtl SYNTH_SDC=$(GRADE_SDC) $(SYNTHESIS) $(CG22_BUILD)/synth \
		> $(CG22_BUILD)/logs/synth.log 2>&1 || { tail -30 $(CG22_BUILD)/logs/synth.log; exit 1; }

cg22-synth: $(CG22_NETLIST)

# The flow's stages: make cg22-placed, cg22-cts, cg22-final and so on
$(addprefix cg22-,$(GRADE_FLOW_TARGETS)): cg22-%: $(CG22_NETLIST)
	$(MAKE) --no-print-directory $* $(CG22_VARS)

# Equivalence of the placed, scan-stitched netlist with the patched RTL
cg22-equivalence: cg22-placed
	$(EQUIVALENCE) $(CG22_BUILD)/kokopu_pfp.placed.v --rtl $(CG22_SOURCE)/rtl --stages $(CG22_BUILD)/synth/stages \
		--work $(CG22_BUILD)/equivalence --budget 1800

# The sign-off's constraint and tap checks on the placed layout
cg22-early: cg22-placed $(CG22_DESIGN)
	signoff run $(CG22_CONFIG) --early $(CG22_BUILD)/kokopu_pfp.placed.def --out build/signoff/early_$(basename $(notdir $(CG22_CONFIG)))

.PHONY: cg22-synth cg22-equivalence cg22-early $(addprefix cg22-,$(GRADE_FLOW_TARGETS))

# --- hand-off views -------------------------------------------------------------

CG22_VIEW_VARS = $(CG22_VARS) VIEW_BUILD=$(CG22_BUILD) VIEW_CONFIG=$(CG22_CONFIG)

cg22-views: cg22-final
	$(MAKE) --no-print-directory views $(CG22_VIEW_VARS)
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(CG22_BUILD) CHECK_CONFIG=$(CG22_CONFIG)

cg22-paths: cg22-final
	$(MAKE) --no-print-directory path-reports $(CG22_VIEW_VARS)

cg22-tables: cg22-final
	$(MAKE) --no-print-directory integration-tables $(CG22_VIEW_VARS) RUN="$(RUN)"

.PHONY: cg22-views cg22-paths cg22-tables

# --- power ----------------------------------------------------------------------

# The prediction: each macro port's accesses over the workload's run, from the RTL bench,
# and the clock energy that its gate removes, taken from release 2.1's sign-off power and
# workload time (runs/release_2_1.rst)
CG22_REFERENCE := --reference-mw 191.784 --reference-ns 18769.587

cg22-predict: $(CG22_DESIGN)
	python3 scripts/sram_access.py --work $(CG22_BUILD)/power/access --design $(CG22_DESIGN) --config $(CG22_CONFIG) \
		--span run $(CG22_REFERENCE) --gate-cell ICGx4_ASAP7_75t_L --out $(CG22_BUILD)/power/prediction.tsv \
		--simulator "$(SIMULATE)"

.PHONY: cg22-predict

# The SRAM ports' enable paths on release 2.2, and on release 2.1 into the macros' enable pins
$(CG22_BUILD)/reports/gate_paths.tsv: flow/gate_paths.tcl $(CG22_BUILD)/final/kokopu_pfp.spef
	@mkdir -p $(@D)
	$(CG22_VARS_ENV) GATE_LAYOUT=$(CG22_BUILD) GATE_REPORT=$@ $(PNR) flow/gate_paths.tcl > $(CG22_BUILD)/logs/gate_paths.log 2>&1 || \
		{ tail -n 30 $(CG22_BUILD)/logs/gate_paths.log; exit 1; }

$(CG22_BUILD)/reports/gate_paths_2_1.tsv: flow/gate_paths.tcl $(ECO21_BUILD)/final/kokopu_pfp.spef
	@mkdir -p $(@D)
	$(CG22_VARS_ENV) GATE_LAYOUT=$(ECO21_BUILD) GATE_REPORT=$@ $(PNR) flow/gate_paths.tcl > $(CG22_BUILD)/logs/gate_paths_2_1.log 2>&1 || \
		{ tail -n 30 $(CG22_BUILD)/logs/gate_paths_2_1.log; exit 1; }

# the same in scan shift, where the gates' enable checks are timed at the shift clock
$(CG22_BUILD)/reports/gate_paths_shift.tsv: flow/gate_paths.tcl $(CG22_BUILD)/final/kokopu_pfp.spef
	@mkdir -p $(@D)
	$(CG22_VARS_ENV) FLOW_SDC=constraints/shift.sdc GATE_LAYOUT=$(CG22_BUILD) GATE_REPORT=$@ $(PNR) flow/gate_paths.tcl \
		> $(CG22_BUILD)/logs/gate_paths_shift.log 2>&1 || { tail -n 30 $(CG22_BUILD)/logs/gate_paths_shift.log; exit 1; }

cg22-gate-paths: $(CG22_BUILD)/reports/gate_paths.tsv $(CG22_BUILD)/reports/gate_paths_2_1.tsv \
	$(CG22_BUILD)/reports/gate_paths_shift.tsv
.PHONY: cg22-gate-paths
