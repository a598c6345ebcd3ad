# Layout of kokopu_pfp from the synthesized netlist to the final DEF and GDS.
# The top Makefile includes this file after tools/tools.mk, which defines PNR.

FLOW_BUILD ?= build/kokopu_pfp
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/kokopu_pfp.v
FLOW_SDC ?= constraints/func.sdc
FLOW_PHY_LEF ?= views/ddr5_phy.lef
FLOW_PHY_LIB ?= views/ddr5_phy_SS.lib

# OpenROAD draws the pictures, unless tools/tools.mk names another viewer.
OPENROAD ?= openroad -no_splash -exit
KLAYOUT ?= klayout -zz

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
FLOW_SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_PHY_LEF=$(FLOW_PHY_LEF) FLOW_PHY_LIB=$(FLOW_PHY_LIB)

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
$(FLOW_BUILD)/stamps/pdn.sha: flow/pdn.tcl $(FLOW_SCRIPTS) $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/stamps/scan_swap.sha: flow/scan_swap.tcl $(FLOW_SCRIPTS) $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/stamps/place.sha: flow/place.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/stamps/stitch.sha: flow/stitch.tcl $(FLOW_SCRIPTS) $(FLOW_BUILD)/4_place.odb
$(FLOW_BUILD)/stamps/detail_place.sha: flow/detail_place.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/5_stitch.odb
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
		--settings flow/settings.tcl --limits signoff/kokopu_pfp.limits.toml \
		--chains $(FLOW_BUILD)/scan_chains.txt --floorplan $(FLOW_BUILD)/reports/floorplan.txt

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

# Hand-off views of the routed block in views/: the Liberty model of each corner
# and the abstract LEF (with SS), each corner in a session of its own, the
# constraints of each mode, and copies of the final GDS, DEF, netlist and SPEF.
FLOW_VIEW_INPUTS = flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) \
	$(FLOW_BUILD)/final/kokopu_pfp.odb $(FLOW_BUILD)/final/kokopu_pfp.spef
FLOW_VIEWS := $(foreach v,SS TT FF,$(FLOW_BUILD)/views/kokopu_pfp_$(v).lib) \
	$(foreach m,func shift,$(FLOW_BUILD)/views/kokopu_pfp_$(m).sdc)

$(FLOW_BUILD)/stamps/views.sha: $(FLOW_VIEW_INPUTS)

$(FLOW_BUILD)/final/kokopu_pfp.spef: $(FLOW_BUILD)/final/kokopu_pfp.odb

define flow_view
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: views $*"
	@VIEW=$* $(FLOW_ENV) $(PNR) flow/views.tcl > $(FLOW_BUILD)/logs/views_$*.log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/views_$*.log; exit 1; }
endef

$(FLOW_BUILD)/views/kokopu_pfp_%.lib: $(FLOW_BUILD)/stamps/views.sha
	$(flow_view)

$(FLOW_BUILD)/views/kokopu_pfp_%.sdc: $(FLOW_BUILD)/stamps/views.sha
	$(flow_view)

$(FLOW_BUILD)/views/kokopu_pfp.lef: $(FLOW_BUILD)/views/kokopu_pfp_SS.lib

FLOW_FINAL_COPIES := $(foreach f,gds def v spef,$(FLOW_BUILD)/views/kokopu_pfp.$(f))

$(FLOW_FINAL_COPIES): $(FLOW_BUILD)/views/kokopu_pfp.%: $(FLOW_BUILD)/final/kokopu_pfp.%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(FLOW_VIEWS) $(FLOW_BUILD)/views/kokopu_pfp.lef $(FLOW_FINAL_COPIES)
