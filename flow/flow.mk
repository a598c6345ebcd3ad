# Layout of kokopu_pfp from the synthesized netlist to the final DEF and GDS.
# The top Makefile includes this file after tools/tools.mk, which defines PNR.

FLOW_BUILD ?= build/kokopu_pfp
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/kokopu_pfp.v
FLOW_SDC ?= constraints/func.sdc
FLOW_PHY_LEF ?= views/ddr5_phy.lef
FLOW_PHY_LIB ?= views/ddr5_phy_SS.lib
# A speed grade's settings files, read after flow/settings.tcl in turn, and its limits
FLOW_SETTINGS ?=
FLOW_LIMITS ?= signoff/kokopu_pfp.limits.toml
# a release's pin table that the placed pins must match, for a layout that drops into its place
FLOW_PIN_REFERENCE ?=

# OpenROAD draws the pictures, unless tools/tools.mk names another viewer.
OPENROAD ?= openroad -no_splash -exit
KLAYOUT ?= klayout -zz

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl $(FLOW_SETTINGS)
FLOW_GRID_SCRIPTS := scripts/grid_plan.py scripts/grid_eco.py scripts/grid_eco2.py scripts/bump_array.py
FLOW_SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_PHY_LEF=$(FLOW_PHY_LEF) FLOW_PHY_LIB=$(FLOW_PHY_LIB) FLOW_SETTINGS="$(FLOW_SETTINGS)"

flow_check_tools = $(if $(PNR),,$(error PNR is not set: include tools/tools.mk before flow/flow.mk))

# Runs one stage script into its log, and shows the end of the log when the stage fails.
define flow_run
	$(flow_check_tools)
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# Each stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a touched but unchanged file, or a
# stage that writes the same database again, starts nothing downstream.
$(FLOW_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/stamps/floorplan.sha: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) $(FLOW_PHY_LEF) $(FLOW_PHY_LIB)
$(FLOW_BUILD)/stamps/pdn.sha: flow/pdn.tcl $(FLOW_SCRIPTS) $(FLOW_GRID_SCRIPTS) $(FLOW_PHY_LEF) $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/stamps/scan_swap.sha: flow/scan_swap.tcl $(FLOW_SCRIPTS) $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/stamps/place.sha: flow/place.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/stamps/stitch.sha: flow/stitch.tcl $(FLOW_SCRIPTS) $(FLOW_BUILD)/4_place.odb
$(FLOW_BUILD)/stamps/detail_place.sha: flow/detail_place.tcl flow/spares.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) \
	$(FLOW_BUILD)/5_stitch.odb
$(FLOW_BUILD)/stamps/congestion.sha: flow/congestion.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/6_detail_place.odb
$(FLOW_BUILD)/stamps/picture.sha: flow/picture.tcl flow/settings.tcl $(FLOW_PHY_LEF) $(FLOW_BUILD)/kokopu_pfp.placed.def

$(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/reports/floorplan.txt &: $(FLOW_BUILD)/stamps/floorplan.sha
	$(call flow_run,floorplan)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/stamps/pdn.sha
	$(call flow_run,pdn)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/stamps/scan_swap.sha
	$(call flow_run,scan_swap)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/stamps/place.sha
	$(call flow_run,place)

$(FLOW_BUILD)/5_stitch.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_order.txt &: $(FLOW_BUILD)/stamps/stitch.sha
	$(call flow_run,stitch)

$(FLOW_BUILD)/6_detail_place.odb $(FLOW_BUILD)/kokopu_pfp.placed.def $(FLOW_BUILD)/kokopu_pfp.placed.v &: \
		$(FLOW_BUILD)/stamps/detail_place.sha
	$(call flow_run,detail_place)

$(FLOW_BUILD)/reports/congestion.rpt: $(FLOW_BUILD)/stamps/congestion.sha
	$(call flow_run,congestion)

$(FLOW_BUILD)/kokopu_pfp.placed.png: $(FLOW_BUILD)/stamps/picture.sha
	@echo "flow: picture"
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan power_grid scan_swap global_place stitch detail_place placed congestion check_floorplan FORCE
floorplan: $(FLOW_BUILD)/1_floorplan.odb
power_grid: $(FLOW_BUILD)/2_pdn.odb
scan_swap: $(FLOW_BUILD)/3_scan.odb
global_place: $(FLOW_BUILD)/4_place.odb
stitch: $(FLOW_BUILD)/5_stitch.odb
detail_place: $(FLOW_BUILD)/6_detail_place.odb
placed: $(FLOW_BUILD)/kokopu_pfp.placed.def $(FLOW_BUILD)/kokopu_pfp.placed.png
congestion: $(FLOW_BUILD)/reports/congestion.rpt

check_floorplan: $(FLOW_BUILD)/kokopu_pfp.placed.def $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/reports/floorplan.txt
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/kokopu_pfp.placed.def \
		--settings flow/settings.tcl $(FLOW_SETTINGS) --limits $(FLOW_LIMITS) \
		--chains $(FLOW_BUILD)/scan_chains.txt --floorplan $(FLOW_BUILD)/reports/floorplan.txt \
		$(if $(FLOW_PIN_REFERENCE),--pins $(FLOW_PIN_REFERENCE))

# Clock tree, routing, fill and GDS. These stages read both corners' views.
FLOW_LATE_SCRIPTS := $(FLOW_SCRIPTS) flow/backend.tcl
FLOW_PHY_VIEWS = $(wildcard $(dir $(FLOW_PHY_LEF))ddr5_phy_*.lib)

$(FLOW_BUILD)/stamps/cts.sha: flow/cts.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) $(FLOW_BUILD)/6_detail_place.odb
$(FLOW_BUILD)/stamps/global_route.sha: flow/global_route.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/7_cts.odb
$(FLOW_BUILD)/stamps/detailed_route.sha: flow/detailed_route.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/8_global_route.odb
$(FLOW_BUILD)/stamps/eco.sha: flow/eco.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/9_route.odb
$(FLOW_BUILD)/stamps/finish.sha: flow/finish.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/10_eco.odb
$(FLOW_BUILD)/stamps/gds.sha: scripts/gds_merge.py flow/settings.tcl $(FLOW_PHY_LEF) $(FLOW_BUILD)/final/kokopu_pfp.def
$(FLOW_BUILD)/stamps/layout_picture.sha: flow/layout_picture.tcl flow/settings.tcl $(FLOW_PHY_LEF) $(FLOW_BUILD)/final/kokopu_pfp.def

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/stamps/cts.sha
	$(call flow_run,cts)

$(FLOW_BUILD)/8_global_route.odb: $(FLOW_BUILD)/stamps/global_route.sha
	$(call flow_run,global_route)

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/stamps/detailed_route.sha
	$(call flow_run,detailed_route)

$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/stamps/eco.sha
	$(call flow_run,eco)

$(FLOW_BUILD)/final/kokopu_pfp.def $(FLOW_BUILD)/final/kokopu_pfp.odb &: $(FLOW_BUILD)/stamps/finish.sha
	$(call flow_run,finish)

# The merge runs on a run-time copy of the platform's technology file.
$(FLOW_BUILD)/final/kokopu_pfp.gds: $(FLOW_BUILD)/stamps/gds.sha
	@echo "flow: gds"
	@$(FLOW_ENV) $(KLAYOUT) -r scripts/gds_merge.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/gds.log; exit 1; }

$(FLOW_BUILD)/final/kokopu_pfp.png: $(FLOW_BUILD)/stamps/layout_picture.sha
	@echo "flow: layout picture"
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl > $(FLOW_BUILD)/logs/layout_picture.log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/layout_picture.log; exit 1; }

.PHONY: cts global_route detailed_route eco finish gds layout_picture routed final
cts: $(FLOW_BUILD)/7_cts.odb
global_route: $(FLOW_BUILD)/8_global_route.odb
detailed_route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
finish: $(FLOW_BUILD)/final/kokopu_pfp.def
gds: $(FLOW_BUILD)/final/kokopu_pfp.gds
layout_picture: $(FLOW_BUILD)/final/kokopu_pfp.png
routed: $(FLOW_BUILD)/9_route.odb
final: $(FLOW_BUILD)/final/kokopu_pfp.gds $(FLOW_BUILD)/final/kokopu_pfp.png

# Hand-off views of the routed block in views/: the Liberty model of each
# corner, the abstract LEF, the constraints of each mode, the final GDS, DEF,
# netlist and SPEF, the scan chains, and the PHY's views as the sign-off reads them.
VIEW_BUILD ?= $(FLOW_BUILD)
FLOW_VIEW_INPUTS = flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) \
	$(VIEW_BUILD)/final/kokopu_pfp.odb $(VIEW_BUILD)/final/kokopu_pfp.spef
VIEW_DIR := $(VIEW_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_RAW_DIR := $(VIEW_BUILD)/timing_model
VIEW_CONFIG ?= signoff/kokopu_pfp.toml
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/kokopu_pfp_$(corner).lib)
VIEW_SDCS := $(foreach mode,func shift,$(VIEW_DIR)/kokopu_pfp_$(mode).sdc)
VIEW_PHY := $(addprefix $(VIEW_DIR)/,$(notdir $(FLOW_PHY_LEF) $(FLOW_PHY_VIEWS)) ddr5_phy_pins.csv)

# The kit ships one extraction rule set, with no RC corners, so the one SPEF
# serves every corner.
VIEW_COPIES := $(foreach kind,gds def v spef,$(VIEW_DIR)/kokopu_pfp.$(kind))

$(VIEW_BUILD)/stamps/views.sha: $(FLOW_VIEW_INPUTS)

$(FLOW_BUILD)/final/kokopu_pfp.spef: $(FLOW_BUILD)/final/kokopu_pfp.odb

define flow_view
	@mkdir -p $(VIEW_BUILD)/logs
	@echo "flow: views $(1)"
	@VIEW=$(1) $(FLOW_ENV) FLOW_BUILD=$(VIEW_BUILD) $(PNR) flow/views.tcl > $(VIEW_BUILD)/logs/views_$(1).log 2>&1 || \
		{ tail -n 30 $(VIEW_BUILD)/logs/views_$(1).log; exit 1; }
endef

VIEW_RAW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_RAW_DIR)/kokopu_pfp_$(corner).lib)

$(VIEW_RAW_LIBS): $(VIEW_RAW_DIR)/kokopu_pfp_%.lib: $(VIEW_BUILD)/stamps/views.sha
	$(call flow_view,$*)

# The router's model leaves the on-chip variation derates off its delay arcs.
# They are put back from the constraints, and every delay moves 1.5 ps away
# from flat timing, which covers the error of the model's tables between their
# points (Kokopu-PFP integration notes, section "Timing model").
VIEW_MODEL_GUARD := 1.5

# A release can raise every setup and hold requirement of the model as well, where a
# check's table fell below flat timing (release 4.1, flow/release23.mk).
VIEW_CHECK_GUARD ?= 0

$(VIEW_LIBS): $(VIEW_DIR)/kokopu_pfp_%.lib: $(VIEW_RAW_DIR)/kokopu_pfp_%.lib scripts/derate_model.py scripts/liberty.py \
		$(FLOW_SDC_FILES)
	@mkdir -p $(@D)
	python3 scripts/derate_model.py --model $< --sdc $(FLOW_SDC_FILES) --guard $(VIEW_MODEL_GUARD) \
		$(if $(filter-out 0,$(VIEW_CHECK_GUARD)),--check-guard $(VIEW_CHECK_GUARD)) --out $@

$(VIEW_DIR)/kokopu_pfp_%.sdc: $(VIEW_BUILD)/stamps/views.sha
	$(call flow_view,$*)

$(VIEW_BUILD)/abstract/kokopu_pfp.lef: $(VIEW_BUILD)/stamps/views.sha
	$(call flow_view,abstract)

$(VIEW_BUILD)/reports/flat_ports_%.rpt: $(VIEW_BUILD)/stamps/views.sha
	$(call flow_view,flat_$*)

# The worst path of each class that a faster clock binds, at one corner
$(VIEW_BUILD)/reports/paths_%.txt: $(VIEW_BUILD)/stamps/views.sha
	$(call flow_view,paths_$*)

VIEW_PATHS := $(foreach corner,SS FF,$(VIEW_BUILD)/reports/paths_$(corner).txt)

$(VIEW_DIR)/kokopu_pfp.lef: $(VIEW_BUILD)/abstract/kokopu_pfp.lef scripts/abstract_lef.py \
		$(VIEW_BUILD)/final/kokopu_pfp.def $(VIEW_CONFIG) design.json
	python3 scripts/abstract_lef.py --abstract $< --def $(VIEW_BUILD)/final/kokopu_pfp.def \
		--config $(VIEW_CONFIG) --design design.json --out $@

$(VIEW_COPIES): $(VIEW_DIR)/kokopu_pfp.%: $(VIEW_BUILD)/final/kokopu_pfp.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_PHY): $(VIEW_DIR)/%: $(dir $(FLOW_PHY_LEF))%
	@mkdir -p $(@D)
	cp $< $@

VIEW_SCAN := $(VIEW_DIR)/scan_chains.txt $(VIEW_DIR)/scan_order.txt

$(VIEW_SCAN): $(VIEW_DIR)/%: $(VIEW_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# Flat timing of every port at every corner, which the models are held to
VIEW_FLAT := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BUILD)/reports/flat_ports_$(corner).rpt)

# pins on their edges and layers, and every port arc at every corner, no less
# pessimistic than flat timing
check-views: $(VIEW_DIR)/kokopu_pfp.lef $(VIEW_LIBS) $(VIEW_DIR)/kokopu_pfp_func.sdc $(VIEW_FLAT)
	python3 scripts/pin_table.py --lef $(VIEW_DIR)/kokopu_pfp.lef --rtl rtl/kokopu_pfp.sv --check-only
	python3 scripts/arc_table.py --lib $(VIEW_LIBS) --config $(VIEW_CONFIG) --rtl rtl/kokopu_pfp.sv \
		--report $(VIEW_FLAT) --sdc $(VIEW_DIR)/kokopu_pfp_func.sdc

views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/kokopu_pfp.lef $(VIEW_COPIES) $(VIEW_PHY) $(VIEW_SCAN) check-views

# The generated tables of doc/integration.rst, rewritten from this build:
#   make integration-tables RUN="the layout of commit f163261"
integration-tables: $(VIEW_DIR)/kokopu_pfp.lef $(VIEW_LIBS) $(VIEW_DIR)/kokopu_pfp_func.sdc $(VIEW_FLAT)
	$(if $(RUN),,$(error name the run that built the views, as RUN="the layout of commit ..."))
	python3 scripts/pin_table.py --lef $(VIEW_DIR)/kokopu_pfp.lef --rtl rtl/kokopu_pfp.sv \
		--run "$(RUN)" --update doc/integration.rst
	python3 scripts/arc_table.py --lib $(VIEW_LIBS) --config $(VIEW_CONFIG) --rtl rtl/kokopu_pfp.sv \
		--report $(VIEW_FLAT) --sdc $(VIEW_DIR)/kokopu_pfp_func.sdc \
		--run "$(RUN)" --update doc/integration.rst
	python3 scripts/layout_figures.py --clock $(VIEW_BUILD)/reports/final_clock.txt \
		--chains $(VIEW_BUILD)/scan_chains.txt --run "$(RUN)" --update doc/integration.rst

path-reports: $(VIEW_PATHS)

.PHONY: views check-views integration-tables path-reports

# Release 1.1: metal-only ECO of the supply grid on release 1.0's routed
# layout. The ECO has a build folder of its own with the same layout of files,
# so that the GDS merge, the picture and the views run on it unchanged.
ECO_BUILD ?= build/kokopu_pfp_eco
ECO_ENV = $(FLOW_ENV) FLOW_BUILD=$(ECO_BUILD)
ECO_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
ECO_PHY_HALO = $(shell sed -n 's/^set phy_halo //p' flow/settings.tcl)

$(ECO_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/stamps/grid_eco.sha: scripts/grid_eco.py flow/grid_eco.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) \
	$(FLOW_PHY_VIEWS) $(FLOW_BUILD)/final/kokopu_pfp.odb $(FLOW_BUILD)/final/kokopu_pfp.def
$(ECO_BUILD)/stamps/gds.sha: scripts/gds_merge.py flow/settings.tcl $(FLOW_PHY_LEF) $(ECO_BUILD)/final/kokopu_pfp.def
$(ECO_BUILD)/stamps/layout_picture.sha: flow/layout_picture.tcl flow/settings.tcl $(FLOW_PHY_LEF) $(ECO_BUILD)/final/kokopu_pfp.def

$(ECO_BUILD)/final/kokopu_pfp.odb $(ECO_BUILD)/final/kokopu_pfp.def $(ECO_BUILD)/final/kokopu_pfp.v \
		$(ECO_BUILD)/final/kokopu_pfp.spef &: \
		$(ECO_BUILD)/stamps/grid_eco.sha
	@mkdir -p $(ECO_BUILD)/logs
	@echo "flow: grid ECO"
	python3 scripts/grid_eco.py --def $(FLOW_BUILD)/final/kokopu_pfp.def --sram-lef $(ECO_SRAM_LEF) \
		--phy-lef $(FLOW_PHY_LEF) --halo $(ECO_PHY_HALO) --out $(ECO_BUILD)/grid_changes.txt
	@ECO_START=$(FLOW_BUILD)/final/kokopu_pfp.odb ECO_CHANGES=$(ECO_BUILD)/grid_changes.txt ECO_OUT=$(ECO_BUILD) \
		$(ECO_ENV) $(PNR) flow/grid_eco.tcl > $(ECO_BUILD)/logs/grid_eco.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/grid_eco.log; exit 1; }
	cp $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_order.txt $(ECO_BUILD)/

$(ECO_BUILD)/final/kokopu_pfp.gds: $(ECO_BUILD)/stamps/gds.sha
	@echo "flow: gds of the grid ECO"
	@$(ECO_ENV) $(KLAYOUT) -r scripts/gds_merge.py > $(ECO_BUILD)/logs/gds.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/gds.log; exit 1; }

$(ECO_BUILD)/final/kokopu_pfp.png: $(ECO_BUILD)/stamps/layout_picture.sha
	@echo "flow: layout picture of the grid ECO"
	@$(ECO_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl > $(ECO_BUILD)/logs/layout_picture.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/layout_picture.log; exit 1; }

# The views and the integration notes' tables of release 1.1
ECO_VIEW_VARS = VIEW_BUILD=$(ECO_BUILD) VIEW_CONFIG=signoff/kokopu_pfp_eco.toml

eco-views: eco-final
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-tables: eco-final
	$(MAKE) --no-print-directory integration-tables $(ECO_VIEW_VARS) RUN="$(RUN)"

.PHONY: eco eco-final eco-views eco-tables
eco: $(ECO_BUILD)/final/kokopu_pfp.def
eco-final: $(ECO_BUILD)/final/kokopu_pfp.gds $(ECO_BUILD)/final/kokopu_pfp.png

# Release 1.2: a second metal-only ECO of the supply grid, on release 1.1's
# routed layout: keep-outs around the PHY's own supply sites and M9 bridges
# through our own sites (scripts/grid_eco2.py). Its bump array is the one that
# the plan and the configuration share.
ECO2_BUILD ?= build/kokopu_pfp_eco2
ECO2_ENV = $(FLOW_ENV) FLOW_BUILD=$(ECO2_BUILD)
ECO2_PITCH := 25.090
ECO2_ORIGIN := 64.507 21.000
ECO2_OFFSET := -2.509 -9.500
ECO2_SPAN := 1
ECO2_BRIDGE := 2.0

$(ECO2_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_BUILD)/stamps/grid_eco2.sha: scripts/grid_eco2.py scripts/grid_eco.py scripts/bump_array.py flow/grid_eco2.tcl \
	flow/flow.mk $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) \
	$(ECO_BUILD)/final/kokopu_pfp.odb $(ECO_BUILD)/final/kokopu_pfp.def
$(ECO2_BUILD)/stamps/gds.sha: scripts/gds_merge.py flow/settings.tcl $(FLOW_PHY_LEF) $(ECO2_BUILD)/final/kokopu_pfp.def
$(ECO2_BUILD)/stamps/layout_picture.sha: flow/layout_picture.tcl flow/settings.tcl $(FLOW_PHY_LEF) $(ECO2_BUILD)/final/kokopu_pfp.def

$(ECO2_BUILD)/final/kokopu_pfp.odb $(ECO2_BUILD)/final/kokopu_pfp.def $(ECO2_BUILD)/final/kokopu_pfp.v \
		$(ECO2_BUILD)/final/kokopu_pfp.spef &: \
		$(ECO2_BUILD)/stamps/grid_eco2.sha
	@mkdir -p $(ECO2_BUILD)/logs
	@echo "flow: grid ECO 2"
	python3 scripts/grid_eco2.py --def $(ECO_BUILD)/final/kokopu_pfp.def --phy-lef $(FLOW_PHY_LEF) \
		--pitch $(ECO2_PITCH) --origin $(ECO2_ORIGIN) --offset $(ECO2_OFFSET) --span $(ECO2_SPAN) \
		--height $(ECO2_BRIDGE) --out $(ECO2_BUILD)/grid_changes.txt
	@ECO_START=$(ECO_BUILD)/final/kokopu_pfp.odb ECO_CHANGES=$(ECO2_BUILD)/grid_changes.txt ECO_OUT=$(ECO2_BUILD) \
		$(ECO2_ENV) $(PNR) flow/grid_eco2.tcl > $(ECO2_BUILD)/logs/grid_eco2.log 2>&1 || \
		{ tail -n 30 $(ECO2_BUILD)/logs/grid_eco2.log; exit 1; }
	cp $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/scan_order.txt $(ECO2_BUILD)/

$(ECO2_BUILD)/final/kokopu_pfp.gds: $(ECO2_BUILD)/stamps/gds.sha
	@echo "flow: gds of grid ECO 2"
	@$(ECO2_ENV) $(KLAYOUT) -r scripts/gds_merge.py > $(ECO2_BUILD)/logs/gds.log 2>&1 || \
		{ tail -n 30 $(ECO2_BUILD)/logs/gds.log; exit 1; }

$(ECO2_BUILD)/final/kokopu_pfp.png: $(ECO2_BUILD)/stamps/layout_picture.sha
	@echo "flow: layout picture of grid ECO 2"
	@$(ECO2_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl > $(ECO2_BUILD)/logs/layout_picture.log 2>&1 || \
		{ tail -n 30 $(ECO2_BUILD)/logs/layout_picture.log; exit 1; }

# The views and the integration notes' tables of release 1.2
ECO2_VIEW_VARS = VIEW_BUILD=$(ECO2_BUILD) VIEW_CONFIG=signoff/kokopu_pfp_eco2.toml

eco2-views: eco2-final
	$(MAKE) --no-print-directory views $(ECO2_VIEW_VARS)

eco2-tables: eco2-final
	$(MAKE) --no-print-directory integration-tables $(ECO2_VIEW_VARS) RUN="$(RUN)"

.PHONY: eco2 eco2-final eco2-views eco2-tables
eco2: $(ECO2_BUILD)/final/kokopu_pfp.def
eco2-final: $(ECO2_BUILD)/final/kokopu_pfp.gds $(ECO2_BUILD)/final/kokopu_pfp.png

# Release 1.3: a functional ECO on release 1.2's routed layout. The RTL, bench,
# model and design file of release 1.3 are release 1.2's with eco/tag_errors.patch
# applied, in a copy under build/. Synthesis of that copy gives the logic;
# scripts/eco_patch.py finds the changed cones and plans the cells, places,
# clock leaves and scan positions; the stages below apply the plan, repair the
# new logic, move cells off shut-in sites, route only the new and changed nets
# and hold every other net to release 1.2.
ECO3_PATCH := eco/tag_errors.patch
ECO3_SDC := eco/tag_errors.sdc
ECO3_SOURCE := build/eco3/src
ECO3_BUILD ?= build/kokopu_pfp_eco3
ECO3_ENV = $(FLOW_ENV) FLOW_BUILD=$(ECO3_BUILD)
ECO3_KIT := $(FLOW_HOME)/platforms/asap7
ECO3_TECH_LEF := $(ECO3_KIT)/lef/asap7_tech_1x_201209.lef
ECO3_LEFS := $(ECO3_TECH_LEF) $(foreach vt,L R SL,$(ECO3_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO3_KIT)/lef/fakeregfile_128x64.lef $(FLOW_PHY_LEF)
ECO3_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py formal/*) design.json

$(ECO3_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_BUILD)/stamps/source.sha: $(ECO3_PATCH) $(ECO3_SOURCES)
$(ECO3_BUILD)/stamps/synth.sha: $(ECO3_BUILD)/stamps/source.sha $(ECO3_SDC) tools/synth.tcl $(wildcard constraints/*.sdc) \
	$(FLOW_PHY_LIB)
$(ECO3_BUILD)/stamps/plan.sha: scripts/eco_patch.py scripts/scan_shift.py $(EQUIVALENCE_INPUTS) \
	$(ECO3_BUILD)/synth/kokopu_pfp.v \
	$(ECO2_BUILD)/final/kokopu_pfp.v $(ECO2_BUILD)/final/kokopu_pfp.def $(ECO2_BUILD)/scan_chains.txt
$(ECO3_BUILD)/stamps/apply.sha: flow/eco3_apply.tcl $(FLOW_SCRIPTS) $(ECO3_BUILD)/plan/changes.tsv \
	$(ECO2_BUILD)/final/kokopu_pfp.odb
$(ECO3_BUILD)/stamps/repair.sha: flow/eco3_repair.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) \
	$(ECO3_BUILD)/eco3_placed.odb
$(ECO3_BUILD)/stamps/place.sha: flow/eco3_place.tcl scripts/eco_place.py $(FLOW_SCRIPTS) $(ECO3_BUILD)/eco3_repaired.odb
$(ECO3_BUILD)/stamps/route.sha: flow/eco3_route.tcl scripts/eco_route.py $(FLOW_LATE_SCRIPTS) $(ECO3_BUILD)/eco3_moved.def
$(ECO3_BUILD)/stamps/finish.sha: flow/eco3_finish.tcl $(FLOW_LATE_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) \
	$(ECO3_BUILD)/spliced.def
$(ECO3_BUILD)/stamps/gds.sha: scripts/gds_merge.py flow/settings.tcl $(FLOW_PHY_LEF) $(ECO3_BUILD)/final/kokopu_pfp.def
$(ECO3_BUILD)/stamps/layout_picture.sha: flow/layout_picture.tcl flow/settings.tcl $(FLOW_PHY_LEF) \
	$(ECO3_BUILD)/final/kokopu_pfp.def

# the patched copy of the sources
$(ECO3_SOURCE)/design.json: $(ECO3_BUILD)/stamps/source.sha
	rm -rf $(ECO3_SOURCE)
	@mkdir -p $(ECO3_SOURCE)/tests
	cp -r rtl tb model formal design.json $(ECO3_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SOURCE) < $(ECO3_PATCH)

eco3-source: $(ECO3_SOURCE)/design.json

$(ECO3_BUILD)/synth/kokopu_pfp.v: $(ECO3_BUILD)/stamps/synth.sha $(ECO3_SOURCE)/design.json
	@mkdir -p $(ECO3_BUILD)/logs
	@echo "flow: synthesis of the ECO's RTL"
	@SYNTH_RTL=$(ECO3_SOURCE)/rtl SYNTH_ECO_SDC=$(ECO3_SDC) $(SYNTHESIS) $(ECO3_BUILD)/synth \
		> $(ECO3_BUILD)/logs/synth.log 2>&1 || { tail -30 $(ECO3_BUILD)/logs/synth.log; exit 1; }

$(ECO3_BUILD)/plan/changes.tsv: $(ECO3_BUILD)/stamps/plan.sha
	@mkdir -p $(ECO3_BUILD)/logs
	@echo "flow: ECO plan"
	python3 scripts/eco_patch.py --old $(ECO2_BUILD)/final/kokopu_pfp.v --def $(ECO2_BUILD)/final/kokopu_pfp.def \
		--chains $(ECO2_BUILD)/scan_chains.txt --order $(ECO2_BUILD)/scan_order.txt \
		--new $(ECO3_BUILD)/synth/kokopu_pfp.v --kit $(ECO3_KIT) --phy-lib $(FLOW_PHY_LIB) --out $(ECO3_BUILD)/plan
	$(EQUIVALENCE) $(ECO3_BUILD)/plan/patched.v --golden $(ECO3_BUILD)/synth/kokopu_pfp.v \
		--work $(ECO3_BUILD)/plan_equivalence --budget 900
	cp $(ECO3_BUILD)/plan/scan_chains.txt $(ECO3_BUILD)/plan/scan_order.txt $(ECO3_BUILD)/

define eco3_run
	@mkdir -p $(ECO3_BUILD)/logs
	@echo "flow: ECO $(1)"
	@$(2) $(ECO3_ENV) $(PNR) flow/eco3_$(1).tcl > $(ECO3_BUILD)/logs/eco3_$(1).log 2>&1 || \
		{ tail -n 30 $(ECO3_BUILD)/logs/eco3_$(1).log; exit 1; }
endef

$(ECO3_BUILD)/eco3_placed.odb: $(ECO3_BUILD)/stamps/apply.sha
	$(call eco3_run,apply,ECO_START=$(ECO2_BUILD)/final/kokopu_pfp.odb ECO_CHANGES=$(ECO3_BUILD)/plan/changes.tsv \
		ECO_OUT=$(ECO3_BUILD))

$(ECO3_BUILD)/eco3_repaired.odb $(ECO3_BUILD)/eco3_repaired.def &: $(ECO3_BUILD)/stamps/repair.sha
	$(call eco3_run,repair,ECO_PLACED=$(ECO3_BUILD)/eco3_placed.odb ECO_CHANGES=$(ECO3_BUILD)/plan/changes.tsv \
		ECO_OUT=$(ECO3_BUILD))

$(ECO3_BUILD)/eco3_moved.def: $(ECO3_BUILD)/stamps/place.sha
	python3 scripts/eco_place.py --def $(ECO3_BUILD)/eco3_repaired.def \
		--cells $(ECO3_BUILD)/plan/changes.tsv $(ECO3_BUILD)/repair_cells.txt \
		--repair-removed $(ECO3_BUILD)/repair_removed.txt --kit $(ECO3_KIT) --out $(ECO3_BUILD)/moves.tsv
	$(call eco3_run,place,ECO_REPAIRED=$(ECO3_BUILD)/eco3_repaired.odb ECO_MOVES=$(ECO3_BUILD)/moves.tsv \
		ECO_OUT=$(ECO3_BUILD))

# The route holds every other net as fixed special wiring, and the check after
# the splice holds every net outside the plan, and M8, V8 and M9, to release 1.2.
$(ECO3_BUILD)/spliced.def: $(ECO3_BUILD)/stamps/route.sha
	python3 scripts/eco_route.py hold --def $(ECO3_BUILD)/eco3_moved.def --nets $(ECO3_BUILD)/route_nets.txt \
		--lef $(ECO3_TECH_LEF) --out $(ECO3_BUILD)/scratch.def
	$(call eco3_run,route,ECO_SCRATCH=$(ECO3_BUILD)/scratch.def ECO_OUT=$(ECO3_BUILD))
	python3 scripts/eco_route.py splice --def $(ECO3_BUILD)/eco3_moved.def --routed $(ECO3_BUILD)/routed.def \
		--nets $(ECO3_BUILD)/route_nets.txt --lef $(ECO3_TECH_LEF) --out $(ECO3_BUILD)/spliced.def
	python3 scripts/eco_route.py compare --start $(ECO2_BUILD)/final/kokopu_pfp.def --final $(ECO3_BUILD)/spliced.def \
		--nets $(ECO3_BUILD)/route_nets.txt --removed $(ECO3_BUILD)/plan/removed_nets.txt --lef $(ECO3_TECH_LEF)
	python3 scripts/eco_route.py connect --def $(ECO3_BUILD)/spliced.def --nets $(ECO3_BUILD)/route_nets.txt \
		--lef $(ECO3_LEFS)

$(ECO3_BUILD)/final/kokopu_pfp.odb $(ECO3_BUILD)/final/kokopu_pfp.def $(ECO3_BUILD)/final/kokopu_pfp.v \
		$(ECO3_BUILD)/final/kokopu_pfp.spef &: $(ECO3_BUILD)/stamps/finish.sha
	$(call eco3_run,finish,ECO_ROUTED=$(ECO3_BUILD)/spliced.def ECO_OUT=$(ECO3_BUILD))
	$(EQUIVALENCE) $(ECO3_BUILD)/final/kokopu_pfp.v --golden $(ECO3_BUILD)/synth/kokopu_pfp.v \
		--work $(ECO3_BUILD)/final_equivalence --budget 900

$(ECO3_BUILD)/final/kokopu_pfp.gds: $(ECO3_BUILD)/stamps/gds.sha
	@echo "flow: gds of the functional ECO"
	@$(ECO3_ENV) $(KLAYOUT) -r scripts/gds_merge.py > $(ECO3_BUILD)/logs/gds.log 2>&1 || \
		{ tail -n 30 $(ECO3_BUILD)/logs/gds.log; exit 1; }

$(ECO3_BUILD)/final/kokopu_pfp.png: $(ECO3_BUILD)/stamps/layout_picture.sha
	@echo "flow: layout picture of the functional ECO"
	@$(ECO3_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl > $(ECO3_BUILD)/logs/layout_picture.log 2>&1 || \
		{ tail -n 30 $(ECO3_BUILD)/logs/layout_picture.log; exit 1; }

# The views and the integration notes' tables of release 1.3
ECO3_VIEW_VARS = VIEW_BUILD=$(ECO3_BUILD) VIEW_CONFIG=signoff/kokopu_pfp_eco3.toml

eco3-views: eco3-final
	$(MAKE) --no-print-directory views $(ECO3_VIEW_VARS)

eco3-tables: eco3-final
	$(MAKE) --no-print-directory integration-tables $(ECO3_VIEW_VARS) RUN="$(RUN)"

.PHONY: eco3-source eco3-synth eco3-plan eco3 eco3-final eco3-views eco3-tables
eco3-synth: $(ECO3_BUILD)/synth/kokopu_pfp.v
eco3-plan: $(ECO3_BUILD)/plan/changes.tsv
eco3: $(ECO3_BUILD)/final/kokopu_pfp.def
eco3-final: $(ECO3_BUILD)/final/kokopu_pfp.gds $(ECO3_BUILD)/final/kokopu_pfp.png
