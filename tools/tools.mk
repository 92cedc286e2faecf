# SYNTHESIS
SYNTH_VERSION = $(shell gatesyn --version)
run_synth = gatesyn --run-record $(2).record tools/synth.tcl > $(2) 2>&1

# PLACE AND ROUTE
PNR_VERSION = $(shell laypnr -version)
run_pnr = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Steps of the router's own that the flow scripts call by a neutral name.
export PNR_STEPS := tools/pnr_steps.tcl

# LAYOUT PICTURES
# The router's own database is not readable by the picture tool, so pictures start from a DEF.
IMAGE_VERSION = $(shell openroad -version)
run_image = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# SIMULATOR
SIM_VERSION = $(shell poppy --version)
run_sim = poppy sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
EQ_VERSION = $(shell eqcheck --version)
run_eq = eqcheck --config $(1)

# GDS MERGE
# KLayout's Python module, with the DEF, LEFs, cell layouts and technology file passed in the environment.
run_gds = DESIGN=$(DESIGN) $(PYTHON_EXE) $(1) > $(2) 2>&1
