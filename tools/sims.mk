# SIMULATION RUNS
# $(call sim_run,FILE_LIST,TOP,PLUSARGS) compiles and runs at once, in four states,
# and exits 1 on $error or a failed assertion.
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 4
sim_run = $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) \
    -f $(1) --top $(2) $(3)

# File list lines for cell libraries, whose modules are never tops
SIM_LIBRARY_FLAG := -v

# Netlists run with the cells' specify blocks off, so every cell is zero delay
SIM_GATE_FLAGS := -nospecify
