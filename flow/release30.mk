# Release 3.0: the compact derivative of release 2.2, with release 2.2's sources
# and netlist in a smaller 3:2 outline with its own pins, bump array and grid.
# The layout runs the flow of flow/flow.mk with release 2.2's settings and
# flow/release30.tcl, in a build folder of its own. A candidate outline is
# judged by adding its settings file and a build folder on the command line:
#   make cp30-global_route CP30_CANDIDATE=flow/compact/outline_80.tcl CP30_BUILD=build/cp30_80
# The Makefile includes this file after flow/release22.mk.

CP30_BUILD ?= build/kokopu_pfp_1200_compact
CP30_CANDIDATE ?=
CP30_CONFIG := signoff/kokopu_pfp_1200_compact.toml
CP30_WRITE_CONFIG := signoff/kokopu_pfp_1200_compact_write_phase.toml
CP30_LIMITS := signoff/kokopu_pfp_1200_compact.limits.toml
CP30_SETTINGS := $(CG22_SETTINGS) flow/release30.tcl $(CP30_CANDIDATE)
CP30_PINS := views/release_3_0_pins.csv
CP30_VARS_ENV := FLOW_BUILD=$(CP30_BUILD) FLOW_NETLIST=$(CG22_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_PHY_LEF=$(FLOW_PHY_LEF) FLOW_PHY_LIB=$(FLOW_PHY_LIB) FLOW_SETTINGS="$(CP30_SETTINGS)"
CP30_VARS := FLOW_BUILD=$(CP30_BUILD) FLOW_NETLIST=$(CG22_NETLIST) FLOW_SDC=$(GRADE_SDC) \
	FLOW_SETTINGS="$(CP30_SETTINGS)" FLOW_LIMITS=$(CP30_LIMITS) \
	FLOW_PIN_REFERENCE=$(if $(CP30_CANDIDATE),,$(CP30_PINS))

# The bump array of the settings, as scripts/bump_array.py takes it
cp30_setting = $(shell sed -n 's/^set $(1) //p' flow/release30.tcl $(CP30_CANDIDATE) | tail -n 1 | tr -d '{}')
CP30_BUMP_ARGS = --pitch $(call cp30_setting,bump_pitch) --origin $(call cp30_setting,bump_origin) \
	--offset $(call cp30_setting,bump_offset)

# --- layout ---------------------------------------------------------------------

# The flow's stages on release 2.2's netlist: make cp30-placed, cp30-cts, cp30-final and so on
$(addprefix cp30-,$(GRADE_FLOW_TARGETS)): cp30-%: $(CG22_NETLIST)
	$(MAKE) --no-print-directory $* $(CP30_VARS)

# Equivalence of the placed, scan-stitched netlist with release 2.2's patched RTL
cp30-equivalence: cp30-placed
	$(EQUIVALENCE) $(CP30_BUILD)/kokopu_pfp.placed.v --rtl $(CG22_SOURCE)/rtl --stages $(CG22_BUILD)/synth/stages \
		--work $(CP30_BUILD)/equivalence --budget 1800

# The sign-off's constraint and tap checks on the placed layout
cp30-early: cp30-placed $(CG22_DESIGN)
	signoff run $(CP30_CONFIG) --early $(CP30_BUILD)/kokopu_pfp.placed.def --out build/signoff/early_$(basename $(notdir $(CP30_CONFIG)))

.PHONY: cp30-equivalence cp30-early $(addprefix cp30-,$(GRADE_FLOW_TARGETS))

# The derivative's pin table, from the pins that the floorplan stage placed, and its
# summary in the specification (section "Compact outline")
cp30-pin-table: cp30-placed
	python3 scripts/lef_pins.py table --def $(CP30_BUILD)/kokopu_pfp.placed.def --release 3.0 --out $(CP30_PINS)
	python3 scripts/lef_pins.py summary --table $(CP30_PINS) --release 3.0 --update doc/specification.rst

.PHONY: cp30-pin-table

# --- hand-off views and sign-off ---------------------------------------------------

CP30_VIEW_VARS = $(CP30_VARS) VIEW_BUILD=$(CP30_BUILD) VIEW_CONFIG=$(CP30_CONFIG)

cp30-views: cp30-final
	$(MAKE) --no-print-directory views $(CP30_VIEW_VARS)
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(CP30_BUILD) CHECK_CONFIG=$(CP30_CONFIG)

cp30-paths: cp30-final
	$(MAKE) --no-print-directory path-reports $(CP30_VIEW_VARS)

cp30-tables: cp30-final
	$(MAKE) --no-print-directory integration-tables $(CP30_VIEW_VARS) RUN="$(RUN)"

# Release 3.0 from a clean checkout: release 2.2's synthesis, the compact layout to GDS,
# its hand-off views, the sign-off over the whole workload and over its write phase,
# then our own checks on its layout
signoff-3.0: check-generated $(CG22_DESIGN) cp30-final
	@status=0; \
	$(MAKE) --no-print-directory cp30-views || status=1; \
	signoff run $(CP30_CONFIG) -j 8 || status=1; \
	signoff run $(CP30_WRITE_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-3.0 || status=1; \
	exit $$status

checks-3.0:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(CP30_BUILD) CHECK_CONFIG=$(CP30_CONFIG)

.PHONY: cp30-views cp30-paths cp30-tables signoff-3.0 checks-3.0
