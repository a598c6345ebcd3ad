# Kokopu-PFP build: views, synthesis, layout, equivalence and sign-off.
# Tool command lines live in tools/tools.mk, the layout stages in flow/flow.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/grade.mk
include flow/release21.mk
include flow/release22.mk
include flow/release30.mk
include flow/release40.mk
include flow/release23.mk
include scripts/checks.mk

TOP := kokopu_pfp
CONFIG := signoff/$(TOP).toml
SYNTH_DIR := build/$(TOP)/synth
RTL := rtl/hsiao_pkg.sv $(filter-out rtl/hsiao_pkg.sv rtl/ddr5_phy.sv,$(wildcard rtl/*.sv)) rtl/ddr5_phy.sv
PHY_VIEWS := $(addprefix views/ddr5_phy,.lef _pins.csv _SS.lib _TT.lib _FF.lib)

# generated sources
rtl/hsiao_pkg.sv: model/hsiao.py
	python3 model/hsiao.py $@

check-generated:
	@mkdir -p build/generated
	python3 model/hsiao.py build/generated/hsiao_pkg.sv
	cmp rtl/hsiao_pkg.sv build/generated/hsiao_pkg.sv
	python3 views/make_phy_views.py --out build/views
	for f in $(notdir $(PHY_VIEWS)); do cmp views/$$f build/views/$$f || exit 1; done

# the sign-off's comparison of the committed PHY views with those just written
rebuilt: check-generated $(CG22_DESIGN)
	signoff run $(CG22_CONFIG) --only rebuilt --out build/signoff/rebuilt

# unit tests of the model and the own checks
test-python:
	python3 -m pytest -q tests scripts

# bench, coverage and mutants of release 2.0, the 1.2 GHz grade: release 1.3's patched RTL and bench at the
# grade's period
function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

# the same on release 1.0's RTL and configuration
function-1.0:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_1_0 -j 8

# the same on release 1.3's patched RTL and bench, with the patched model's tests
function-1.3: eco3-source
	python3 -m pytest -q $(ECO3_SOURCE)/tests
	signoff run $(ECO3_CONFIG) --only design,bench,coverage,mutants --out build/signoff/function_1_3 -j 8

# synthesis
$(SYNTH_DIR)/$(TOP).v: $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) views/ddr5_phy_SS.lib
	@mkdir -p build/$(TOP)/logs
	$(SYNTHESIS) $(SYNTH_DIR) > build/$(TOP)/logs/synth.log 2>&1 || { tail -30 build/$(TOP)/logs/synth.log; exit 1; }

synth: $(SYNTH_DIR)/$(TOP).v

synth-units:
	$(SYNTHESIS) build/$(TOP)/synth_units by_unit

# equivalence of the placed, scan-stitched netlist with the RTL
equivalence: $(FLOW_BUILD)/$(TOP).placed.v $(SYNTH_DIR)/$(TOP).v
	$(EQUIVALENCE) $(FLOW_BUILD)/$(TOP).placed.v --stages $(SYNTH_DIR)/stages --work build/$(TOP)/equivalence --budget 1800

# constraints and taps on the placed design
early: $(FLOW_BUILD)/$(TOP).placed.def
	signoff run $(CONFIG) --early $(FLOW_BUILD)/$(TOP).placed.def --out build/signoff/early

# formal models of the protocol and the metadata pipeline (outside CI)
model:
	$(MAKE) -C formal

# release 1.3's models, from the patched copy
model-1.3: eco3-source
	$(MAKE) -C $(ECO3_SOURCE)/formal

# Release 2.2 from a clean checkout: revision 0x03 with its SRAM clocks gated,
# built by the flow to GDS, its hand-off views, the sign-off command with its
# configuration, then our own checks on its layout, the power check among
# them, which also builds release 2.1. make signoff runs the same for release
# 2.3 (flow/release23.mk).
ECO_CONFIG := signoff/kokopu_pfp_eco.toml
ECO2_CONFIG := signoff/kokopu_pfp_eco2.toml
ECO3_CONFIG := signoff/kokopu_pfp_eco3.toml

signoff-2.2: check-generated $(CG22_DESIGN) cg22-final
	@status=0; \
	$(MAKE) --no-print-directory cg22-views || status=1; \
	signoff run $(CG22_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Release 2.1 as it was signed off: release 2.0 built by the flow to GDS, the
# metal-only ECO of revision 0x03 on it from its spare cells, the ECO's hand-off
# views, the sign-off command with its configuration, then our own checks on
# its layout
signoff-2.1: check-generated $(GRADE_DESIGN) $(ECO21_DESIGN) grade-final eco21-final
	@status=0; \
	$(MAKE) --no-print-directory eco21-views || status=1; \
	signoff run $(ECO21_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-2.1 || status=1; \
	exit $$status

# Release 2.0 as it was signed off: its layout, views, configuration and
# checks, and its final DEF against the checksum of its record
signoff-2.0: check-generated $(GRADE_DESIGN) grade-final
	@status=0; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	signoff run $(GRADE_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-2.0 || status=1; \
	$(MAKE) --no-print-directory check-release-2.0 || status=1; \
	exit $$status

check-release-2.2: cg22-final
	python3 scripts/record_checksum.py --record runs/release_2_2.rst --file $(CG22_BUILD)/final/kokopu_pfp.def

check-release-4.0: c40-final
	python3 scripts/record_checksum.py --record runs/release_4_0.rst --file $(C40_BUILD)/final/kokopu_pfp.def

check-release-3.0: cp30-final
	python3 scripts/record_checksum.py --record runs/release_3_0.rst --file $(CP30_BUILD)/final/kokopu_pfp.def

check-release-2.1: eco21-final
	python3 scripts/record_checksum.py --record runs/release_2_1.rst --file $(ECO21_BUILD)/final/kokopu_pfp.def

check-release-2.0: grade-final
	python3 scripts/record_checksum.py --record runs/release_2_0.rst --file $(GRADE_BUILD)/final/kokopu_pfp.def

# Release 1.3 as it was signed off: release 1.0's layout with its own scripts,
# release 1.1's grid ECO on it, the second grid ECO on that, the functional ECO
# on that, the hand-off views of the functional ECO, the sign-off command with
# its configuration, our own checks, and the final DEF's checksum and the LEF's
# pins against those recorded at its release
signoff-1.3: check-generated final eco-final eco2-final eco3-final
	@status=0; \
	$(MAKE) --no-print-directory eco3-views || status=1; \
	signoff run $(ECO3_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-1.3 || status=1; \
	$(MAKE) --no-print-directory check-release-1.3 || status=1; \
	exit $$status

# release 1.3's final DEF against the checksum in its record, and its abstract's
# pins against the committed table that release 2.0 is held to
check-release-1.3: eco3-views
	python3 scripts/record_checksum.py --record runs/release_1_3.rst --file $(ECO3_BUILD)/final/kokopu_pfp.def
	python3 scripts/lef_pins.py compare --lef $(ECO3_BUILD)/views/kokopu_pfp.lef --reference views/release_1_3_pins.csv

# the committed table itself, written from release 1.3's abstract
release-1.3-pins: eco3-views
	python3 scripts/lef_pins.py table --lef $(ECO3_BUILD)/views/kokopu_pfp.lef --release 1.3 --out views/release_1_3_pins.csv

# Release 1.2 as it was signed off: its layout, views, configuration and checks
signoff-1.2: check-generated final eco-final eco2-final
	@status=0; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	signoff run $(ECO2_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-1.2 || status=1; \
	exit $$status

# Release 1.1 as it was signed off: its layout, views, configuration and checks
signoff-1.1: check-generated final eco-final
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run $(ECO_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-1.1 || status=1; \
	exit $$status

# Release 1.0 as it was signed off: its layout, views, configuration and checks
signoff-1.0: check-generated final views
	@status=0; \
	signoff run $(CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-1.0 || status=1; \
	exit $$status

# what continuous integration runs on every landing: release 2.3's bench,
# coverage and mutants, its new runs against release 2.2's sources, the hclk
# reset runs under the request check on releases 2.3 and 4.1, its power
# prediction, its flow through detailed placement with the floorplan check, the
# placed netlist's equivalence with its patched RTL, the sign-off's early
# checks on the placed layout, and the four-state reset check with the SRAM
# gates; then release 4.1's bench, coverage and mutants, its cache runs against
# release 2.3's RTL and the broken copies, its flow through detailed placement
# with the floorplan check, equivalence and early checks; then the same flow,
# floorplan check, equivalence and early checks on release 3.1's compact layout
ci: check-generated rebuilt test-python r23-function-2.2 check-new-runs-2.3 check-request-hold-2.3 r23-cg22-predict \
	r23-cg22-placed r23-cg22-check_floorplan r23-cg22-equivalence r23-cg22-early r23-cg22-reset-x r41-function-4.0 \
	check-request-hold-4.1 r41-check-new-runs-4.0 r41-c40-placed r41-c40-check_floorplan r41-c40-equivalence \
	r41-c40-early r31-ci-3.0

# what continuous integration ran for releases 2.2, 3.0 and 4.0
ci-4.0: check-generated rebuilt test-python function-2.2 cg22-predict cg22-placed cg22-check_floorplan \
	cg22-equivalence cg22-early cg22-reset-x function-4.0 check-new-runs-4.0 c40-placed c40-check_floorplan \
	c40-equivalence c40-early ci-3.0

# release 3.0's steps of continuous integration, and release 3.1's with make r31-ci-3.0
ci-3.0: cp30-placed cp30-check_floorplan cp30-equivalence cp30-early

cg22-reset-x:
	$(MAKE) --no-print-directory check-reset-x CHECK_LAYOUT=$(CG22_BUILD) CHECK_CONFIG=$(CG22_CONFIG)

# what continuous integration ran for release 2.1
ci-2.1: check-generated test-python function-2.1 check-new-runs-2.0 grade-placed grade-check_floorplan \
	grade-equivalence grade-early eco21-plan

# what continuous integration ran for release 2.0
ci-2.0: check-generated test-python function grade-placed grade-check_floorplan grade-equivalence grade-early

# what continuous integration ran up to release 1.3
ci-1.3: check-generated rebuilt test-python function-1.0 function-1.3 synth placed check_floorplan equivalence early \
	eco eco2 check-bumps-1.2

# the bump array and the PHY sites' keep-outs on release 1.2's layout
check-bumps-1.2:
	$(MAKE) --no-print-directory check-bumps CHECK_LAYOUT=$(ECO2_BUILD) CHECK_CONFIG=$(ECO2_CONFIG)

.PHONY: check-generated rebuilt test-python function function-1.0 function-1.3 synth synth-units equivalence early model \
	model-1.3 signoff-2.2 signoff-2.1 signoff-2.0 cg22-reset-x ci-2.1 check-release-3.0 check-release-2.2 check-release-2.1 check-release-2.0 ci-2.0 signoff-1.3 check-release-1.3 release-1.3-pins signoff-1.2 signoff-1.1 signoff-1.0 ci ci-4.0 ci-3.0 ci-1.3 check-bumps-1.2 check-release-4.0
