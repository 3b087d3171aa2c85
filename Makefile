# Erdenet-PNT

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all synth counts eqcheck
all: synth counts

include tools/tools.mk

# Synthesis
synth: $(SYNTH_DIR)/pnt.v

# Counts of a netlist against the specification's targets
COUNT_NETLIST ?= $(SYNTH_DIR)/pnt.v
counts: $(COUNT_NETLIST)
	status=0; \
	$(PYTHON) scripts/count_cells.py $(COUNT_NETLIST) || status=1; \
	$(PYTHON) scripts/gated_flops.py $(COUNT_NETLIST) || status=1; \
	$(PYTHON) scripts/vt_share.py $(COUNT_NETLIST) || status=1; \
	exit $$status

# Equivalence of the synthesized netlist, or of EQ_NETLIST, with the RTL
eqcheck: tools-eqcheck
