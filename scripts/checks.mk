# Own sign-off checks of kokopu_pfp, for the targets that the sign-off command does not measure.
# The Makefile includes this file after tools/tools.mk and flow/flow.mk.

# The checks judge release 2.2, the 1.2 GHz grade with its SRAM clocks gated,
# unless CHECK_LAYOUT and CHECK_CONFIG name an earlier release's build and
# configuration (make checks-2.1, checks-2.0, checks-1.3, checks-1.2, checks-1.1, checks-1.0).
CHECK_LAYOUT ?= $(CG22_BUILD)
CHECK_CONFIG ?= $(CG22_CONFIG)
CHECK_BUILD ?= $(CHECK_LAYOUT)/checks
CHECK_NETLIST ?= $(CHECK_LAYOUT)/final/kokopu_pfp.v
CHECK_DEF ?= $(CHECK_LAYOUT)/final/kokopu_pfp.def
CHECK_RELEASE_2_1 := $(filter $(ECO21_CONFIG),$(CHECK_CONFIG))
# The ECO keeps release 2.0's scan chains, and the shift check proves them on its netlist.
CHECK_CHAINS ?= $(if $(CHECK_RELEASE_2_1),$(GRADE_BUILD),$(CHECK_LAYOUT))/scan_chains.txt
CHECK_ORDER ?= $(if $(CHECK_RELEASE_2_1),$(GRADE_BUILD),$(CHECK_LAYOUT))/scan_order.txt
CHECK_RELEASE_1_3 := $(filter signoff/kokopu_pfp_eco3.toml,$(CHECK_CONFIG))
CHECK_RELEASE_2_2 := $(filter $(CG22_CONFIG),$(CHECK_CONFIG))
CHECK_RELEASE_3_0 := $(filter $(CP30_CONFIG),$(CHECK_CONFIG))
CHECK_RELEASE_4_0 := $(filter $(C40_CONFIG),$(CHECK_CONFIG))
CHECK_GRADE := $(filter $(GRADE_CONFIG) $(ECO21_CONFIG) $(CG22_CONFIG) $(CP30_CONFIG) $(C40_CONFIG),$(CHECK_CONFIG))
CHECK_SYNTH ?= $(if $(CHECK_RELEASE_4_0),$(C40_SYNTH_BUILD),$(if $(CHECK_RELEASE_2_2)$(CHECK_RELEASE_3_0),$(CG22_BUILD),$(if $(CHECK_RELEASE_2_1),$(ECO21_BUILD),$(if $(CHECK_GRADE),$(GRADE_BUILD),$(if $(CHECK_RELEASE_1_3),$(ECO3_BUILD),$(FLOW_BUILD))))))/synth/kokopu_pfp.v
CHECK_DESIGN ?= $(if $(CHECK_RELEASE_4_0),$(C40_DESIGN),$(if $(CHECK_RELEASE_2_2)$(CHECK_RELEASE_3_0),$(CG22_DESIGN),$(if $(CHECK_RELEASE_2_1),$(ECO21_DESIGN),$(if $(CHECK_GRADE),$(GRADE_DESIGN),$(if $(CHECK_RELEASE_1_3),$(ECO3_SOURCE)/design.json,design.json)))))
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(CHECK_CONFIG)))

CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_KIT)/lef/fakeregfile_128x64.lef views/ddr5_phy.lef

# Kit Liberty of one corner (SS or FF), then the SRAM's typical view and the PHY's view of that corner.
# A kit file goes first because the first file read sets the time unit.
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
	$(CHECK_KIT)/lib/NLDM/fakeregfile_128x64.lib views/ddr5_phy_$(1).lib

# Extracted parasitics of the sign-off run, where it has left them
CHECK_SLOW_SPEF ?= $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef)
CHECK_FAST_SPEF ?= $(wildcard $(SIGNOFF_OUT)/parasitics/FF.spef)

# A saved workload log, given on the command line, is read in place of a new run.
LATENCY_LOG ?=

# The grade's spare flops stand off the chains, as its hand-off list names them.
CHECK_SPARES = $(CHECK_LAYOUT)/views/spare_cells.csv

check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_ORDER) $(if $(CHECK_GRADE),check-spares)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--order $(CHECK_ORDER) --work $(CHECK_BUILD)/scan --simulator "$(SIMULATE)" \
		$(if $(CHECK_GRADE),--spares $(CHECK_SPARES))

check-reset-x: $(CHECK_DESIGN)
	python3 scripts/reset_x.py --design $(CHECK_DESIGN) --work $(CHECK_BUILD)/reset_x --simulator "$(SIMULATE)" \
		$(if $(CHECK_RELEASE_2_2)$(CHECK_RELEASE_3_0)$(CHECK_RELEASE_4_0),--sram-gates) $(if $(CHECK_RELEASE_4_0),--sram-banks)

check-clock-tree: $(CHECK_DEF)
	python3 scripts/clock_tree.py --layout $(CHECK_DEF) --lef $(CHECK_LEFS) \
		--slow-lib $(call check_libs,SS) --fast-lib $(call check_libs,FF) \
		$(if $(CHECK_SLOW_SPEF),--slow-spef $(CHECK_SLOW_SPEF)) $(if $(CHECK_FAST_SPEF),--fast-spef $(CHECK_FAST_SPEF)) \
		--work $(CHECK_BUILD)/clock_tree --router "$(PNR)"

check-cell-mix: $(CHECK_DEF) $(CHECK_SYNTH)
	python3 scripts/cell_mix.py --def $(CHECK_DEF) --synth $(CHECK_SYNTH) --lef $(CHECK_LEFS) \
		$(if $(CHECK_RELEASE_3_0),--limits $(CP30_LIMITS)) $(if $(CHECK_RELEASE_4_0),--limits $(C40_LIMITS))

check-latency: $(CHECK_DESIGN)
	python3 scripts/latency.py --design $(CHECK_DESIGN) \
		$(if $(LATENCY_LOG),--log $(LATENCY_LOG),--work $(CHECK_BUILD)/latency) --simulator "$(SIMULATE)"

# The drop at the PHY's supply pins, judged at the corner and supply of the limits' [power] table
check-ir-phy: $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv
	python3 scripts/ir_phy.py --ir $(SIGNOFF_OUT)/ir

# Releases 3.0 and 4.0 are also signed off over the write phase, in a run of their own
WRITE_PHASE_OUT ?= build/signoff/$(basename $(notdir $(if $(CHECK_RELEASE_4_0),$(C40_WRITE_CONFIG),$(CP30_WRITE_CONFIG))))

check-ir-phy-write-phase: $(WRITE_PHASE_OUT)/ir/VDD.voltage.csv $(WRITE_PHASE_OUT)/ir/VSS.voltage.csv
	python3 scripts/ir_phy.py --ir $(WRITE_PHASE_OUT)/ir

# Release 1.0 is fed from its irregular sites, releases 1.1 and 1.2 from one
# regular array of each net. Release 1.2 also keeps our M8 and M9 clear of the
# PHY's own sites, by the deck's 1 um beside a pad of our sites' size.
BUMP_PITCH := 25.090
BUMP_ORIGIN := 64.507 21.000
BUMP_OFFSET := -2.509 -9.500
BUMP_MIN_SPACING := 9.0
BUMP_KEEPOUT := 1.0

check-bumps: $(CHECK_DEF)
ifneq ($(CHECK_RELEASE_3_0),)
	python3 scripts/bump_array.py --def $(CHECK_DEF) --phy-lef views/ddr5_phy.lef $(CP30_BUMP_ARGS) \
		--min-spacing $(BUMP_MIN_SPACING) --check $(CHECK_CONFIG) --keepout $(BUMP_KEEPOUT)
	python3 scripts/bump_array.py --def $(CHECK_DEF) --phy-lef views/ddr5_phy.lef $(CP30_BUMP_ARGS) \
		--min-spacing $(BUMP_MIN_SPACING) --check $(CP30_WRITE_CONFIG) --keepout $(BUMP_KEEPOUT)
else ifneq ($(CHECK_RELEASE_4_0),)
	python3 scripts/bump_array.py --def $(CHECK_DEF) --phy-lef views/ddr5_phy.lef --pitch $(ECO2_PITCH) \
		--origin $(ECO2_ORIGIN) --offset $(ECO2_OFFSET) --min-spacing $(BUMP_MIN_SPACING) --check $(CHECK_CONFIG) \
		--keepout $(BUMP_KEEPOUT)
	python3 scripts/bump_array.py --def $(CHECK_DEF) --phy-lef views/ddr5_phy.lef --pitch $(ECO2_PITCH) \
		--origin $(ECO2_ORIGIN) --offset $(ECO2_OFFSET) --min-spacing $(BUMP_MIN_SPACING) --check $(C40_WRITE_CONFIG) \
		--keepout $(BUMP_KEEPOUT)
else ifeq ($(CHECK_CONFIG),signoff/kokopu_pfp.toml)
	python3 scripts/bump_sources.py --def $(CHECK_DEF) --sram-lef $(CHECK_KIT)/lef/fakeregfile_128x64.lef \
		--check $(CHECK_CONFIG)
else ifeq ($(CHECK_CONFIG),signoff/kokopu_pfp_eco.toml)
	python3 scripts/bump_array.py --def $(CHECK_DEF) --phy-lef views/ddr5_phy.lef --pitch $(BUMP_PITCH) \
		--origin $(BUMP_ORIGIN) --offset $(BUMP_OFFSET) --min-spacing $(BUMP_MIN_SPACING) --check $(CHECK_CONFIG)
else
	python3 scripts/bump_array.py --def $(CHECK_DEF) --phy-lef views/ddr5_phy.lef --pitch $(ECO2_PITCH) \
		--origin $(ECO2_ORIGIN) --offset $(ECO2_OFFSET) --min-spacing $(BUMP_MIN_SPACING) --check $(CHECK_CONFIG) \
		--keepout $(BUMP_KEEPOUT)
endif

# The grade's spare cells against the specification's table, and their
# hand-off list (name, type, place) in the views
check-spares: $(CHECK_DEF)
	@mkdir -p $(CHECK_LAYOUT)/views
	python3 scripts/spare_cells.py --def $(CHECK_DEF) --settings flow/settings.tcl $(GRADE_SETTINGS) \
		--lef $(CHECK_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef --spec doc/specification.rst \
		--out $(CHECK_SPARES) $(if $(CHECK_RELEASE_2_1),--used $(CHECK_LAYOUT)/plan/spares_used.tsv)

# The grade draws release 1.2's grid in its grid stage, so its final M8, V8 and
# M9 must repeat release 1.2's, shape for shape.
GRID_REFERENCE ?= $(ECO2_BUILD)/final/kokopu_pfp.def

check-grid: $(CHECK_DEF) $(GRID_REFERENCE)
	python3 scripts/grid_compare.py --def $(CHECK_DEF) --reference $(GRID_REFERENCE)

# the [power] sources of release 1.1's configuration, from the ECO's layout
bump-array: $(ECO_BUILD)/final/kokopu_pfp.def
	python3 scripts/bump_array.py --def $< --phy-lef views/ddr5_phy.lef --pitch $(BUMP_PITCH) \
		--origin $(BUMP_ORIGIN) --offset $(BUMP_OFFSET) --min-spacing $(BUMP_MIN_SPACING)

# An ECO's layout against the one it starts from. The grid ECOs keep every cell
# and signal net; the functional ECO keeps every signal net outside its plan,
# and M8, V8 and M9, byte for byte.
ECO_START_LAYOUT ?= $(if $(filter signoff/kokopu_pfp_eco.toml,$(CHECK_CONFIG)),$(FLOW_BUILD),\
	$(if $(CHECK_RELEASE_1_3),$(ECO2_BUILD),$(if $(CHECK_RELEASE_2_1),$(GRADE_BUILD),$(ECO_BUILD))))

check-eco-nets: $(CHECK_DEF) $(ECO_START_LAYOUT)/final/kokopu_pfp.def
ifneq ($(CHECK_RELEASE_2_1),)
	python3 scripts/eco_route.py compare --start $(ECO_START_LAYOUT)/final/kokopu_pfp.def --final $(CHECK_DEF) \
		--nets $(CHECK_LAYOUT)/route_nets.txt --lef $(ECO3_TECH_LEF) --metal-only
else ifneq ($(CHECK_RELEASE_1_3),)
	python3 scripts/eco_route.py compare --start $(ECO_START_LAYOUT)/final/kokopu_pfp.def --final $(CHECK_DEF) \
		--nets $(CHECK_LAYOUT)/route_nets.txt --removed $(CHECK_LAYOUT)/plan/removed_nets.txt --lef $(ECO3_TECH_LEF)
else
	python3 scripts/eco_nets.py --start $(ECO_START_LAYOUT)/final/kokopu_pfp.def --final $(CHECK_DEF)
endif

# The functional ECO's own counts against the goals of its configuration
check-eco-counts:
	python3 scripts/eco_counts.py --build $(CHECK_LAYOUT) --check $(CHECK_CONFIG)

# The grade's abstract against release 1.3's pins and supply pins, and release 3.0's
# signal pins against the table written from its floorplan
check-lef-pins: $(CHECK_LAYOUT)/views/kokopu_pfp.lef
	python3 scripts/lef_pins.py compare --lef $< \
		$(if $(CHECK_RELEASE_3_0),--reference $(CP30_PINS) --signals,$(if $(CHECK_RELEASE_4_0),--reference $(C40_PINS) --signals,--reference views/release_1_3_pins.csv))

# Power of releases 2.1 and 2.2 at SS over the sustained workload and the idle
# stretches, measured alike from a gate-level run of each final netlist with its
# parasitics, on release 2.2's bench, which has the run idle. Release 2.1's
# sign-off read 191.784 mW (runs/release_2_1.rst).
POWER_BUILD ?= $(CG22_BUILD)/checks/power
POWER_GATED := $(if $(CG22_MORE_PATCHES),2.3,2.2)

check-power: $(ECO21_BUILD)/final/kokopu_pfp.v $(ECO21_BUILD)/final/kokopu_pfp.spef \
		$(CG22_BUILD)/final/kokopu_pfp.v $(CG22_BUILD)/final/kokopu_pfp.spef $(CG22_DESIGN)
	python3 scripts/power_windows.py \
		--release 2.1 $(ECO21_BUILD)/final/kokopu_pfp.v $(ECO21_BUILD)/final/kokopu_pfp.spef $(CG22_DESIGN) \
		--release $(POWER_GATED) $(CG22_BUILD)/final/kokopu_pfp.v $(CG22_BUILD)/final/kokopu_pfp.spef $(CG22_DESIGN) \
		--window workload +test=workload power_from_ns power_to_ns \
		--window idle_reset +test=idle idle_reset_from_ns idle_reset_to_ns \
		--window idle_traffic +test=idle idle_traffic_from_ns idle_traffic_to_ns \
		--reference-mw 191.784 --reference-release 2.1 --reference-window workload --tolerance 0.05 \
		--idle-windows idle_reset,idle_traffic --base 2.1 --gated $(POWER_GATED) --idle-ratio 0.5 \
		--work $(POWER_BUILD) --out $(POWER_BUILD)/power.tsv --verilate "$(VERILATE)" --pnr "$(PNR)"

# The bench's runs with an hclk reset, with the check that the bits travelling with a request hold
# while clk may take them, which the sign-off's bench may not compile because it looks inside the block
REQUEST_CHECK_RUNS := hclk_reset_command hclk_reset_inject ack_hold_command ack_hold_inject ack_hold_tag_inject \
	ahb clk_reset
REQUEST_CHECK_FILE = $(if $(CHECK_RELEASE_4_0),$(C40_SOURCE),$(CG22_SOURCE))/tb/kokopu_pfp_request_check.sv

check-request-hold: $(CHECK_DESIGN)
	python3 scripts/failing_runs.py --design $(CHECK_DESIGN) --runs $(REQUEST_CHECK_RUNS) --passing \
		--extra $(REQUEST_CHECK_FILE) --plusargs +request_check --work $(CHECK_BUILD)/request_hold \
		--out $(CHECK_BUILD)/request_hold/passes.txt --simulator "$(SIMULATE)"

# Every check runs, and the target fails if any of them failed.
CHECKS := check-scan check-reset-x check-clock-tree check-cell-mix check-latency check-ir-phy check-bumps
ifeq ($(CHECK_GRADE),)
ifneq ($(CHECK_CONFIG),signoff/kokopu_pfp.toml)
CHECKS += check-eco-nets
endif
else ifneq ($(CHECK_RELEASE_3_0),)
CHECKS += check-lef-pins check-spares check-floorplan-3.0 check-ir-phy-write-phase
else ifneq ($(CHECK_RELEASE_4_0),)
CHECKS += check-lef-pins check-spares check-floorplan-4.0 check-ir-phy-write-phase
else
CHECKS += check-lef-pins check-grid check-spares
endif
ifneq ($(CHECK_RELEASE_1_3),)
CHECKS += check-eco-counts
endif
ifneq ($(CHECK_RELEASE_2_1),)
CHECKS += check-eco-nets check-eco-counts check-masks check-scan-same
endif
ifneq ($(CHECK_RELEASE_2_2),)
CHECKS += check-power
endif
ifneq ($(CG22_MORE_PATCHES),)
CHECKS += check-request-hold
endif

checks:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

checks-2.1:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(ECO21_BUILD) CHECK_CONFIG=$(ECO21_CONFIG)

checks-2.0:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(GRADE_BUILD) CHECK_CONFIG=$(GRADE_CONFIG)

checks-1.3:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(ECO3_BUILD) CHECK_CONFIG=signoff/kokopu_pfp_eco3.toml

checks-1.2:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(ECO2_BUILD) CHECK_CONFIG=signoff/kokopu_pfp_eco2.toml

checks-1.1:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(ECO_BUILD) CHECK_CONFIG=signoff/kokopu_pfp_eco.toml

checks-1.0:
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(FLOW_BUILD) CHECK_CONFIG=signoff/kokopu_pfp.toml

# Release 3.0's outline, shape, pin sides and table, keep-outs, macros, layers and chains
check-floorplan-3.0:
	$(MAKE) --no-print-directory cp30-check_floorplan

# Release 4.0's outline at 53%, shape, pin sides and table, keep-outs, macro rows, layers and chains
check-floorplan-4.0:
	$(MAKE) --no-print-directory c40-check_floorplan

.PHONY: check-ir-phy-write-phase check-floorplan-3.0 check-floorplan-4.0
.PHONY: check-power checks checks-2.1 checks-2.0 checks-1.3 checks-1.2 checks-1.1 checks-1.0 bump-array check-eco-nets check-eco-counts check-lef-pins check-grid check-spares \
	$(CHECKS)

# Release 2.1 against release 2.0, whose metal-only ECO may change M1 to M9 and V1 to V9 alone and leaves the scan chains as stitched
MASK_START ?= build/kokopu_pfp_1200/final/kokopu_pfp.gds
MASK_FINAL ?= build/kokopu_pfp_1200_eco/final/kokopu_pfp.gds
MASK_REPORT ?= build/kokopu_pfp_1200_eco/checks/masks.tsv

check-masks: $(MASK_START) $(MASK_FINAL)
	@mkdir -p $(dir $(MASK_REPORT))
	python3 scripts/gds_xor.py $(MASK_START) $(MASK_FINAL) --kit $(CHECK_KIT) --out $(MASK_REPORT)

SCAN_START ?= build/kokopu_pfp_1200/final/kokopu_pfp.v
SCAN_FINAL ?= build/kokopu_pfp_1200_eco/final/kokopu_pfp.v
SCAN_RECORD ?= build/kokopu_pfp_1200

check-scan-same: $(SCAN_START) $(SCAN_FINAL) $(SCAN_RECORD)/scan_chains.txt $(SCAN_RECORD)/scan_order.txt
	python3 scripts/scan_compare.py --start $(SCAN_START) --final $(SCAN_FINAL) \
		--chains $(SCAN_RECORD)/scan_chains.txt --order $(SCAN_RECORD)/scan_order.txt

.PHONY: check-masks check-scan-same
