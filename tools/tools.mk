# Tool command lines. The Makefile and flow/flow.mk name these variables and no tool.

THREADS := 4

# synthesis: $(SYNTHESIS) OUT_DIR, or $(SYNTHESIS) OUT_DIR by_unit for the cell count of each unit
SYNTHESIS := gatesyn tools/synth.tcl

# place and route: $(PNR) flow/STAGE.tcl runs one of the flow's OpenROAD scripts
PNR := laypnr -no_splash -threads $(THREADS) -exit

# simulation: $(SIMULATE) -f FILES.f --top TOP --seed N, or $(VERILATE) with Verilator's options
SIMULATE := poppy sim --threads $(THREADS) --build-threads $(THREADS)
VERILATE := poppy verilate

# simulation from a random two-state start of every register and memory of the block, drawn from
# the number RANDOM_START: $(SIMULATE_RANDOM_START) -f FILES.f --top TOP
RANDOM_START ?= 1
SIMULATE_RANDOM_START = $(SIMULATE) --two-state-module kokopu_pfp --two-state=random:$(RANDOM_START)

# equivalence with the RTL: $(EQUIVALENCE) NETLIST --work DIR [--stages DIR] [--budget SECONDS]
EQUIVALENCE := python3 tools/eqcheck.py
EQUIVALENCE_INPUTS := tools/eqcheck.py tools/eqcheck_job.yaml tools/eqcheck_netlists.yaml

# OpenROAD itself, for what the router cannot do: $(OPENROAD) flow/picture.tcl draws the layout
OPENROAD := openroad -no_splash -threads $(THREADS) -exit

# mapping of one changed cone of a metal-only ECO onto named cells: $(MAP_CONE) CONE.v OUT.v CELL..
MAP_CONE := gatesyn tools/map_cone.tcl
