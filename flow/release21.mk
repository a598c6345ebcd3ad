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

# --- synthesis and plan -------------------------------------------------------

ECO21_SYNTH := $(ECO21_BUILD)/synth/kokopu_pfp.v
ECO21_START := $(GRADE_BUILD)/final
ECO21_ENV = FLOW_BUILD=$(ECO21_BUILD) FLOW_NETLIST=$(ECO21_SYNTH) FLOW_SDC=$(GRADE_SDC) \
	FLOW_PHY_LEF=$(FLOW_PHY_LEF) FLOW_PHY_LIB=$(FLOW_PHY_LIB) FLOW_SETTINGS=$(GRADE_SETTINGS)

# Release 2.0's routed layout comes from the grade's own targets. The stamps
# below hash it, so an unchanged rebuild starts nothing here.
# The grade's own make call defines these files, so the rule stands only outside it.
ifneq ($(FLOW_BUILD),$(GRADE_BUILD))
$(ECO21_START)/kokopu_pfp.v $(ECO21_START)/kokopu_pfp.def $(ECO21_START)/kokopu_pfp.odb \
	$(ECO21_START)/kokopu_pfp.spef &: grade-finish ;
endif

$(ECO21_BUILD)/stamps/synth.sha: $(ECO21_BUILD)/stamps/source.sha tools/synth.tcl $(GRADE_SDC) $(FLOW_PHY_LIB)
$(ECO21_BUILD)/stamps/plan.sha: scripts/eco_spares.py scripts/eco_patch.py tools/map_cone.tcl $(EQUIVALENCE_INPUTS) \
	$(ECO21_SYNTH) $(ECO21_START)/kokopu_pfp.v $(ECO21_START)/kokopu_pfp.def
$(ECO21_BUILD)/stamps/apply.sha: flow/eco21_apply.tcl $(FLOW_SCRIPTS) $(GRADE_SETTINGS) $(ECO21_BUILD)/plan/changes.tsv \
	$(ECO21_START)/kokopu_pfp.odb
$(ECO21_BUILD)/stamps/route.sha: flow/eco3_route.tcl scripts/eco_route.py $(FLOW_LATE_SCRIPTS) $(GRADE_SETTINGS) \
	$(ECO21_BUILD)/eco21_applied.def
$(ECO21_BUILD)/stamps/finish.sha: flow/eco3_finish.tcl $(FLOW_LATE_SCRIPTS) $(GRADE_SETTINGS) $(GRADE_SDC) \
	$(FLOW_SDC_FILES) $(FLOW_PHY_VIEWS) $(ECO21_BUILD)/spliced.def
$(ECO21_BUILD)/stamps/gds.sha: scripts/gds_merge.py flow/settings.tcl $(FLOW_PHY_LEF) $(ECO21_BUILD)/final/kokopu_pfp.def
$(ECO21_BUILD)/stamps/layout_picture.sha: flow/layout_picture.tcl flow/settings.tcl $(FLOW_PHY_LEF) \
	$(ECO21_BUILD)/final/kokopu_pfp.def

# synthesis of revision 0x03 at the grade's period, for the plan and the proofs
$(ECO21_SYNTH): $(ECO21_BUILD)/stamps/synth.sha $(ECO21_SOURCE)/design.json
	@mkdir -p $(ECO21_BUILD)/logs
	@echo "flow: synthesis of revision 0x03"
	@SYNTH_RTL=$(ECO21_SOURCE)/rtl SYNTH_SDC=$(GRADE_SDC) $(SYNTHESIS) $(ECO21_BUILD)/synth \
		> $(ECO21_BUILD)/logs/synth.log 2>&1 || { tail -30 $(ECO21_BUILD)/logs/synth.log; exit 1; }

# the changed cones mapped onto the pool's types and given to spares, then the
# plan's netlist proved equal to the new synthesis before the layout is touched
$(ECO21_BUILD)/plan/changes.tsv: $(ECO21_BUILD)/stamps/plan.sha
	@mkdir -p $(ECO21_BUILD)/logs
	@echo "flow: ECO plan of release 2.1"
	python3 scripts/eco_spares.py --old $(ECO21_START)/kokopu_pfp.v --def $(ECO21_START)/kokopu_pfp.def \
		--new $(ECO21_SYNTH) --kit $(ECO3_KIT) --phy-lib $(FLOW_PHY_LIB) --mapper "$(MAP_CONE)" \
		--out $(ECO21_BUILD)/plan
	$(EQUIVALENCE) $(ECO21_BUILD)/plan/patched.v --golden $(ECO21_SYNTH) \
		--work $(ECO21_BUILD)/plan_equivalence --budget 900
	cp $(GRADE_BUILD)/scan_chains.txt $(GRADE_BUILD)/scan_order.txt $(ECO21_BUILD)/

eco21-synth: $(ECO21_SYNTH)
eco21-plan: $(ECO21_BUILD)/plan/changes.tsv

# --- layout -------------------------------------------------------------------

# $(call eco21_run,STAGE,VARIABLES[,LOG]) runs flow/STAGE.tcl into logs/LOG.log (STAGE.log by default)
define eco21_run
	@mkdir -p $(ECO21_BUILD)/logs
	@echo "flow: ECO 2.1 $(1)"
	@$(2) $(ECO21_ENV) $(PNR) flow/$(1).tcl > $(ECO21_BUILD)/logs/$(or $(3),$(1)).log 2>&1 || \
		{ tail -n 30 $(ECO21_BUILD)/logs/$(or $(3),$(1)).log; exit 1; }
endef

$(ECO21_BUILD)/eco21_applied.def: $(ECO21_BUILD)/stamps/apply.sha
	$(call eco21_run,eco21_apply,ECO_START=$(ECO21_START)/kokopu_pfp.odb ECO_CHANGES=$(ECO21_BUILD)/plan/changes.tsv \
		ECO_OUT=$(ECO21_BUILD))

# Only the changed nets are routed, with every other net held as a special
# net, the approach of release 1.3's routing ECO; the splice takes their wires
# back into the applied DEF and the comparison holds every other net and every
# M8, V8 and M9 shape to release 2.0's final DEF.
$(ECO21_BUILD)/spliced.def: $(ECO21_BUILD)/stamps/route.sha
	python3 scripts/eco_route.py hold --def $(ECO21_BUILD)/eco21_applied.def --nets $(ECO21_BUILD)/route_nets.txt \
		--lef $(ECO3_TECH_LEF) --out $(ECO21_BUILD)/scratch.def
	$(call eco21_run,eco3_route,ECO_SCRATCH=$(ECO21_BUILD)/scratch.def ECO_OUT=$(ECO21_BUILD))
	python3 scripts/eco_route.py splice --def $(ECO21_BUILD)/eco21_applied.def --routed $(ECO21_BUILD)/routed.def \
		--nets $(ECO21_BUILD)/route_nets.txt --lef $(ECO3_TECH_LEF) --out $(ECO21_BUILD)/spliced.def
	python3 scripts/eco_route.py compare --start $(ECO21_START)/kokopu_pfp.def --final $(ECO21_BUILD)/spliced.def \
		--nets $(ECO21_BUILD)/route_nets.txt --lef $(ECO3_TECH_LEF) --metal-only
	python3 scripts/eco_route.py connect --def $(ECO21_BUILD)/spliced.def --nets $(ECO21_BUILD)/route_nets.txt \
		--lef $(ECO3_LEFS)

# checks, netlist, SPEF and timing reports, then the final netlist proved equal
# to the new synthesis
$(ECO21_BUILD)/final/kokopu_pfp.odb $(ECO21_BUILD)/final/kokopu_pfp.def $(ECO21_BUILD)/final/kokopu_pfp.v \
		$(ECO21_BUILD)/final/kokopu_pfp.spef &: $(ECO21_BUILD)/stamps/finish.sha
	$(call eco21_run,eco3_finish,ECO_ROUTED=$(ECO21_BUILD)/spliced.def ECO_OUT=$(ECO21_BUILD))
	$(EQUIVALENCE) $(ECO21_BUILD)/final/kokopu_pfp.v --golden $(ECO21_SYNTH) \
		--work $(ECO21_BUILD)/final_equivalence --budget 900

$(ECO21_BUILD)/final/kokopu_pfp.gds: $(ECO21_BUILD)/stamps/gds.sha
	@echo "flow: gds of release 2.1"
	@$(ECO21_ENV) $(KLAYOUT) -r scripts/gds_merge.py > $(ECO21_BUILD)/logs/gds.log 2>&1 || \
		{ tail -n 30 $(ECO21_BUILD)/logs/gds.log; exit 1; }

$(ECO21_BUILD)/final/kokopu_pfp.png: $(ECO21_BUILD)/stamps/layout_picture.sha
	@echo "flow: layout picture of release 2.1"
	@$(ECO21_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl \
		> $(ECO21_BUILD)/logs/layout_picture.log 2>&1 || { tail -n 30 $(ECO21_BUILD)/logs/layout_picture.log; exit 1; }

eco21: $(ECO21_BUILD)/final/kokopu_pfp.def
eco21-final: $(ECO21_BUILD)/final/kokopu_pfp.gds $(ECO21_BUILD)/final/kokopu_pfp.png

.PHONY: eco21-synth eco21-plan eco21 eco21-final

# the paths that the new wires touch
$(ECO21_BUILD)/reports/eco21_paths.tsv: flow/eco21_paths.tcl $(ECO21_BUILD)/final/kokopu_pfp.spef
	$(call eco21_run,eco21_paths,ECO_OUT=$(ECO21_BUILD) ECO_NETS=$(ECO21_BUILD)/route_nets.txt ECO_REPORT=$@)

# the same nets on release 2.0's layout, before the change
$(ECO21_BUILD)/reports/eco21_paths_before.tsv: flow/eco21_paths.tcl $(GRADE_BUILD)/final/kokopu_pfp.spef \
		$(ECO21_BUILD)/eco21_applied.def
	$(call eco21_run,eco21_paths,ECO_OUT=$(GRADE_BUILD) ECO_NETS=$(ECO21_BUILD)/route_nets.txt ECO_REPORT=$@,eco21_paths_before)

eco21-paths: $(ECO21_BUILD)/reports/eco21_paths.tsv $(ECO21_BUILD)/reports/eco21_paths_before.tsv
.PHONY: eco21-paths

# --- hand-off views -------------------------------------------------------------

ECO21_VIEW_VARS = $(GRADE_VARS) FLOW_BUILD=$(ECO21_BUILD) FLOW_NETLIST=$(ECO21_SYNTH) \
	VIEW_BUILD=$(ECO21_BUILD) VIEW_CONFIG=$(ECO21_CONFIG)

eco21-views: eco21-final
	$(MAKE) --no-print-directory views $(ECO21_VIEW_VARS)
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(ECO21_BUILD) CHECK_CONFIG=$(ECO21_CONFIG)

eco21-tables: eco21-final
	$(MAKE) --no-print-directory integration-tables $(ECO21_VIEW_VARS) RUN="$(RUN)"

.PHONY: eco21-views eco21-tables
