# How the flow calls its tools. The rest of the Makefile names only these variables.

# Synthesis: $(SYNTH) OUT_DIR RTL_FILES...
SYNTH = gatesyn tools/synth.tcl

# Place and route: $(PNR) SCRIPT.tcl runs one stage script and exits, non-zero on any Tcl error
PNR = laypnr -exit

# Hook sourced by the routing and ECO stages before global routing
export PRE_GLOBAL_ROUTE_TCL = $(CURDIR)/tools/route_hook.tcl

# Simulation: $(SIM) -f FILES.f --top TOP --seed N
SIM = poppy sim

# Equivalence: $(EQUIV) NETLIST STAGES_DIR OUT_DIR RTL_FILES... proves the netlist equal to the RTL
EQUIV = tclsh tools/equiv.tcl

# Own simulations, all four-state: the unit benches, the top-level testbench at other
# HYPOTHESES, the four-state reset check and the scan shift simulation
# Four-state runs: $(SIM) $(SIM_OPTIONS) -f FILES.f --top TOP --seed N
# 10 fs precision, because the fast grade's half periods (406.9 ps and 651.04 ps) are not whole ps
SIM_OPTIONS = --timescale 1ns/10fs --threads 4 --build-threads 4

# Own sign-off scripts
# Gate-level runs with the kit's cell models: $(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) -f FILES.f NETLIST --top TOP
GATE_SIM_OPTIONS = -nospecify

# Gate-level runs that start every flop from a random state instead of unknown, for the clock
# gating check: $(SIM) $(SIM_OPTIONS) $(GATE_SIM_OPTIONS) $(GATE_SIM_RANDOM_STATE) ...
GATE_SIM_RANDOM_STATE = -initreg random:1

