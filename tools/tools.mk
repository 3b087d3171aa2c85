# Tool commands

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

RTL_FILES := rtl/pnt_pkg.sv $(filter-out rtl/pnt_pkg.sv,$(sort $(wildcard rtl/pnt_*.sv))) rtl/pnt.sv

# An ECO level reads the patched copy of the same files
ifneq ($(ECO),)
RTL_FILES := $(addprefix $(SOURCE_ROOT)/,$(RTL_FILES))
export PNT_RTL_DIR := $(SOURCE_ROOT)/rtl
endif
SYNTH_DIR := $(GRADE_DIR)/synth
PROBE_DIR := $(GRADE_DIR)/probe

# Synthesis
$(SYNTH_DIR)/pnt.v: tools/synth.tcl constraints/pnt_func.sdc constraints/pnt_grades.tcl $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp constraints/pnt_func.sdc $(SYNTH_DIR)/pnt.sdc

# Synthesis of a change's probe copy, whose netlist its planning script reads. The
# script takes only functions from it, so the 1.1 GHz constraints serve every grade.
$(PROBE_DIR)/synth/pnt.v: tools/synth.tcl constraints/pnt_func.sdc constraints/pnt_grades.tcl $(PROBE_DIR)/patched.stamp
	@mkdir -p $(PROBE_DIR)/synth
	PNT_GRADE=pnt PNT_RTL_DIR=$(PROBE_DIR)/rtl $(GATESYN) tools/synth.tcl $(PROBE_DIR)/synth > $(PROBE_DIR)/synth/synth.log 2>&1

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
EQ_NETLIST ?= $(SYNTH_DIR)/pnt.v
EQ_BUDGET_S ?= 3000
EQ_DIR = $(realpath build)$(patsubst build%,%,$(GRADE_DIR))/eqcheck
EQ_SYNTH_LIBS = $(shell cat $(SYNTH_DIR)/libraries.txt)
EQ_MACRO_LIBS = $(filter %fakeram_256x64.lib %fakeregfile_64x64.lib,$(EQ_SYNTH_LIBS))
EQ_LIBS = $(filter-out $(EQ_MACRO_LIBS),$(EQ_SYNTH_LIBS)) $(EQ_EXTRA_LIBS) $(EQ_MACRO_LIBS)
comma := ,
space := $(subst ,, )

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/pnt.v $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top pnt $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	$(if $(EQ_RENAMES),$(PYTHON) eco/register_names.py --registers eco/$(ECO)_registers.txt \
	  --used $(FLOW_BUILD)/$(ECO)_spares_used.csv --netlist $(SYNTH_DIR)/pnt.v --out $(EQ_DIR)/renames.txt)
	$(PYTHON) tools/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --port scan_out \
	  $(if $(EQ_RENAMES),--renames $(EQ_DIR)/renames.txt)
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
