# Release 2.0: the 1.2 GHz grade of revision 0x02, a new implementation of the
# whole block from release 1.3's patched sources, in release 1.3's outline and
# pins. It runs the flow of flow/flow.mk in a build folder of its own, with the
# grade's constraints, limits and settings (flow/grade_1200.tcl, read after
# flow/settings.tcl). The Makefile includes this file after flow/flow.mk.

GRADE_BUILD := build/kokopu_pfp_1200
GRADE_LIMITS := signoff/kokopu_pfp_1200.limits.toml
GRADE_CONFIG := signoff/kokopu_pfp_1200.toml
GRADE_SDC := constraints/func_1200.sdc
GRADE_SETTINGS := flow/grade_1200.tcl
GRADE_DESIGN := $(GRADE_BUILD)/src/design.json
GRADE_NETLIST := $(GRADE_BUILD)/synth/kokopu_pfp.v
GRADE_VARS := FLOW_BUILD=$(GRADE_BUILD) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_SETTINGS=$(GRADE_SETTINGS) FLOW_LIMITS=$(GRADE_LIMITS) FLOW_PIN_REFERENCE=views/release_1_3_pins.csv

$(GRADE_BUILD)/stamps/design.sha $(GRADE_BUILD)/stamps/synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The grade's design file: release 1.3's patched one with the grade's period,
# taken from its limits, and the grade's constraints.
$(GRADE_BUILD)/stamps/design.sha: scripts/grade_design.py $(GRADE_LIMITS) $(GRADE_SDC) $(ECO3_BUILD)/stamps/source.sha

$(GRADE_DESIGN): $(GRADE_BUILD)/stamps/design.sha $(ECO3_SOURCE)/design.json
	python3 scripts/grade_design.py --design $(ECO3_SOURCE)/design.json --limits $(GRADE_LIMITS) \
		--sdc $(GRADE_SDC) --out $@

# Synthesis of the patched RTL at the grade's period
$(GRADE_BUILD)/stamps/synth.sha: $(ECO3_BUILD)/stamps/source.sha tools/synth.tcl $(wildcard constraints/*.sdc) \
	$(FLOW_PHY_LIB)

$(GRADE_NETLIST): $(GRADE_BUILD)/stamps/synth.sha $(ECO3_SOURCE)/design.json
	@mkdir -p $(GRADE_BUILD)/logs
	@echo "flow: synthesis of the grade"
	@SYNTH_RTL=$(ECO3_SOURCE)/rtl SYNTH_SDC=$(GRADE_SDC) $(SYNTHESIS) $(GRADE_BUILD)/synth \
		> $(GRADE_BUILD)/logs/synth.log 2>&1 || { tail -30 $(GRADE_BUILD)/logs/synth.log; exit 1; }

grade-design: $(GRADE_DESIGN)
grade-synth: $(GRADE_NETLIST)

# The flow's stages on the grade: make grade-placed, grade-cts, grade-final and so on
GRADE_FLOW_TARGETS := floorplan power_grid scan_swap global_place stitch detail_place placed congestion \
	check_floorplan cts global_route detailed_route eco finish gds layout_picture routed final

$(addprefix grade-,$(GRADE_FLOW_TARGETS)): grade-%: $(GRADE_NETLIST)
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Equivalence of the placed, scan-stitched netlist with the patched RTL
grade-equivalence: grade-placed
	$(EQUIVALENCE) $(GRADE_BUILD)/kokopu_pfp.placed.v --rtl $(ECO3_SOURCE)/rtl --stages $(GRADE_BUILD)/synth/stages \
		--work $(GRADE_BUILD)/equivalence --budget 1800

# The sign-off's constraint and tap checks on the placed layout
grade-early: grade-placed $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/kokopu_pfp.placed.def --out build/signoff/grade_early

# Hand-off views of the grade, and the integration notes' tables from them
GRADE_VIEW_VARS = $(GRADE_VARS) VIEW_BUILD=$(GRADE_BUILD) VIEW_CONFIG=$(GRADE_CONFIG)

grade-views: grade-final
	$(MAKE) --no-print-directory views $(GRADE_VIEW_VARS)
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(GRADE_BUILD) CHECK_CONFIG=$(GRADE_CONFIG)

grade-paths: grade-final
	$(MAKE) --no-print-directory path-reports $(GRADE_VIEW_VARS)

grade-tables: grade-final
	$(MAKE) --no-print-directory integration-tables $(GRADE_VIEW_VARS) RUN="$(RUN)"

.PHONY: grade-design grade-synth grade-equivalence grade-early grade-views grade-paths grade-tables \
	$(addprefix grade-,$(GRADE_FLOW_TARGETS))
