# Tool commands and options

NUM ?= 8
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR ?= $(KIT_DIR)/lib/NLDM

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_VT ?= RVT LVT
SYNTH_ENV = SYNTH_THREADS=$(NUM) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_VT="$(SYNTH_VT)" KIT_LIB_DIR=$(KIT_LIB_DIR)
SYNTH_RUN = $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR = laypnr
PNR_FLAGS = -exit -no_init -no_splash -threads $(NUM)
PNR_RUN = $(PNR) $(PNR_FLAGS)

# Simulation
SIM = poppy
SIM_FLAGS = sim
SIM_RUN = $(SIM) $(SIM_FLAGS)

# Equivalence
# The checker takes its thread count from the job file and no option beside --config.
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV)
