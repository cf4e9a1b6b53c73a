# TOOLS
GATESYN = gatesyn
LAYPNR = laypnr
POPPY = poppy
EQCHECK = eqcheck
export GATESYN EQCHECK POPPY

# STEPS
SYNTHESIS = $(GATESYN) tools/synthesize.tcl
SYNTHESIS_FILES = tools/synthesize.tcl
SYNTHESIS_VERSION = $(shell $(GATESYN) --version)
PNR = $(LAYPNR)
PNR_VERSION = $(shell $(LAYPNR) --version)
PNR_HOOKS = tools/layout_hooks.tcl
SIMULATOR = $(POPPY)
SIMULATION = tools/simulate.sh
EQUIVALENCE = tools/equivalence.sh
OPENROAD = openroad
