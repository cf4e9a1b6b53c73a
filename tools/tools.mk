# TOOLS
GATESYN = gatesyn
LAYPNR = laypnr
POPPY = poppy
EQCHECK = eqcheck
export GATESYN EQCHECK

# STEPS
SYNTHESIS = $(GATESYN) tools/synthesize.tcl
SYNTHESIS_FILES = tools/synthesize.tcl
SYNTHESIS_VERSION = $(shell $(GATESYN) --version)
PNR = $(LAYPNR)
PNR_VERSION = $(shell $(LAYPNR) --version)
SIMULATOR = $(POPPY)
EQUIVALENCE = tools/equivalence.sh
OPENROAD = openroad
