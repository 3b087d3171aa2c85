# Simulator behind the project's own checks

SIM_RUN ?= poppy sim --threads 4 --build-threads 4
SIM_TOP ?= --top
