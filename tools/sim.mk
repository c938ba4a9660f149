# Simulator options of the scan shift and reset checks

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800
SIM_CHECK_FLAGS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Run one four-state simulation: top module, then files and plusargs
# The simulator runs in four states unless told otherwise, so no option is needed for X.
sim_check = timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_CHECK_FLAGS) --top $(1) $(2)
