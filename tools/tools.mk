# How the flow calls its tools. The rest of the Makefile names only these variables.

# Synthesis: $(SYNTH) OUT_DIR RTL_FILES...
SYNTH = gatesyn tools/synth.tcl

# Place and route: $(PNR) SCRIPT.tcl runs one stage script and exits, non-zero on any Tcl error
PNR = laypnr -exit

# Simulation: $(SIM) -f FILES.f --top TOP --seed N
SIM = poppy sim

# Equivalence: $(EQUIV) JOB.yaml
EQUIV = eqcheck --config
