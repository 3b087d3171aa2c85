# Simulator behind the project's own checks

SIM_RUN ?= poppy sim --threads 4 --build-threads 4
SIM_TOP ?= --top

# Builds a bench binary from Verilator's options, for the mutant probe
VERILATE ?= poppy verilate -j 4
