# Commands of the four tools, for mk/*.mk. Thread counts are fixed so that runs repeat exactly.

SYNTH_THREADS := 6
PNR_THREADS := 6
SIM_THREADS := 1
EQUIV_THREADS := 6

# Synthesis: the script reads SYNTH_* from the environment
SYNTH := gatesyn tools/synth.tcl

# Place and route: OpenROAD's command line and Tcl
PNR := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Extraction of a layout that still has router violations keeps its parasitics, so that a
# dirty layout reaches GDS and sign-off, where the violations are counted
export FLOW_EXTRACT_OPTIONS := -allow_connection_faults

# Simulation, four-state
SIM := poppy sim

# Gate-level runs with the kit's cell models, without their specify paths and checks
SIM_GATES := --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify

# Equivalence of the flow's last netlist against the RTL
EQUIV_SETUP := tools/eqcheck/prove.sh
EQUIV := eqcheck

# Versions, for the stamps of the stages
TOOL_VERSIONS = $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1)
