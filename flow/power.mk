# Power and static drop of the three workloads

include tools/power_tools.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_RESULTS := build/flow/results/asap7/pnt/base

# Layout: the final one, or the placed one with POWER_STAGE=placed. The layout
# stage runs first, and keeps its results where its inputs are unchanged.
POWER_STAGE ?= final
ifeq ($(POWER_STAGE),placed)
POWER_LAYOUT_TARGET ?= place
POWER_ODB := $(POWER_RESULTS)/3_place.odb
POWER_SPEF :=
else
POWER_LAYOUT_TARGET ?= final
POWER_ODB := $(POWER_RESULTS)/6_final.odb
POWER_SPEF := $(POWER_RESULTS)/6_final.spef
endif
POWER_DEF := build/flow/pnt_$(POWER_STAGE).def
POWER_DIR := build/power/$(POWER_STAGE)

# Runs of the testbench, each with the FIGURE names of its window
POWER_RUNS := workload:workload_start_ns:workload_end_ns \
	pass1_qam16:pass1_start_ns:pass1_end_ns \
	idle_apb:idle_start_ns:idle_end_ns
POWER_TESTS := $(foreach run,$(POWER_RUNS),$(firstword $(subst :, ,$(run))))

DESIGN_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES := tb/pnt_tb.sv $(wildcard tb/pnt_tb_*.sv)
POWER_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
POWER_LIBERTY := $(sort $(foreach liberty,$(wildcard $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*), \
	$(if $(findstring _SRAM_,$(liberty))$(findstring FAKE,$(liberty)),,$(liberty))))

.PHONY: power ir power-layout power-activity

power-layout: $(POWER_LAYOUT_TARGET)

# Netlist of the layout; a copy that is unchanged keeps the simulations
$(POWER_DIR)/pnt.v: power-layout
	@mkdir -p $(POWER_DIR)
	$(call power_netlist,$(POWER_ODB),$(POWER_DIR)/pnt_new.v)
	if cmp -s $(POWER_DIR)/pnt_new.v $@; then rm $(POWER_DIR)/pnt_new.v; else mv $(POWER_DIR)/pnt_new.v $@; fi

# Cell models from the typical Liberty
$(POWER_DIR)/cells.v: $(POWER_DIR)/pnt.v tests/power/cell_models.py
	$(PYTHON) tests/power/cell_models.py --netlist $< --liberty $(POWER_LIBERTY) --given $(POWER_MODELS) --out $@

# Testbench on the RTL for the windows, and on the netlist for the activity
POWER_RTL_BENCH := build/power/rtl/obj/pnt_tb
$(POWER_RTL_BENCH): $(DESIGN_SOURCES) $(BENCH_SOURCES) $(POWER_MODELS)
	rm -rf build/power/rtl
	mkdir -p build/power/rtl
	$(POWER_RTL_BUILD) --top-module pnt_tb -I. --Mdir build/power/rtl/obj -o pnt_tb \
	  $(DESIGN_SOURCES) $(POWER_MODELS) tb/pnt_tb.sv > build/power/rtl/build.log 2>&1 || \
	  { tail -n 20 build/power/rtl/build.log; exit 1; }

POWER_BENCH := $(POWER_DIR)/obj/pnt_activity
$(POWER_BENCH): $(POWER_DIR)/pnt.v $(POWER_DIR)/cells.v $(BENCH_SOURCES) $(POWER_MODELS) \
  rtl/pnt_pkg.sv tests/power/activity_main.cpp
	rm -rf $(POWER_DIR)/obj
	$(POWER_SIM_BUILD) --top-module pnt_tb -I. --Mdir $(POWER_DIR)/obj -o pnt_activity \
	  rtl/pnt_pkg.sv $(POWER_DIR)/pnt.v $(POWER_DIR)/cells.v $(POWER_MODELS) tb/pnt_tb.sv \
	  tests/power/activity_main.cpp > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }

# Activity of each window, the three runs side by side
$(POWER_DIR)/activity.stamp: $(POWER_RTL_BENCH) $(POWER_BENCH) tests/power/run_activity.py
	rm -f $@
	$(PYTHON) tests/power/run_activity.py --rtl $(POWER_RTL_BENCH) --sim $(POWER_BENCH) \
	  --out $(POWER_DIR)/activity $(addprefix --run ,$(POWER_RUNS))
	touch $@

power-activity: $(POWER_DIR)/activity.stamp

# Power of each workload
POWER_ENV = PLATFORM_DIR=$(POWER_PLATFORM) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=constraints/pnt_func.sdc POWER_SCOPE=$(POWER_SCOPE)

$(POWER_DIR)/%/power.rpt: $(POWER_DIR)/activity.stamp flow/power.tcl $(POWER_DEF)
	@mkdir -p $(dir $@)
	$(POWER_ENV) POWER_WORKLOAD=$* POWER_SAIF=$(POWER_DIR)/activity/$*.saif POWER_REPORT=$@.new \
	  $(POWER_LAYOUT) flow/power.tcl > $(dir $@)power.log 2>&1 || { tail -n 20 $(dir $@)power.log; exit 1; }
	mv $@.new $@

power: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test)/power.rpt)
	$(PYTHON) scripts/power_ratio.py --full $(POWER_DIR)/workload/power.rpt \
	  --pass1 $(POWER_DIR)/pass1_qam16/power.rpt --idle $(POWER_DIR)/idle_apb/power.rpt

# Static drop of each workload, and of full load at the specification's margin on its power
IR_SOURCES ?= build/flow/power_sources.toml
IR_FULL_LOAD_FACTOR := 1.25

$(POWER_DIR)/%/ir.log: $(POWER_DIR)/activity.stamp flow/power.tcl flow/ir.tcl $(POWER_DEF) $(IR_SOURCES)
	@mkdir -p $(dir $@)
	$(POWER_ENV) POWER_WORKLOAD=$* POWER_SAIF=$(POWER_DIR)/activity/$*.saif POWER_REPORT=$(dir $@)ir_power.rpt \
	  IR_DIR=$(dir $@) IR_SOURCES=$(IR_SOURCES) IR_SCALES="1.0 $(if $(filter workload,$*),$(IR_FULL_LOAD_FACTOR))" \
	  $(POWER_LAYOUT) flow/ir.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

ir: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test)/ir.log)
	$(PYTHON) scripts/ir_check.py --limits signoff/pnt.limits.toml --factor $(IR_FULL_LOAD_FACTOR) \
	  --full $(POWER_DIR)/workload/ir.log \
	  --pass1 $(POWER_DIR)/pass1_qam16/ir.log --idle $(POWER_DIR)/idle_apb/ir.log

# Power of the transmit pipeline's parts against the rest, at full load and in idle
$(POWER_DIR)/%/instances.rpt: $(POWER_DIR)/activity.stamp flow/power.tcl flow/power_groups.tcl $(POWER_DEF)
	@mkdir -p $(dir $@)
	$(POWER_ENV) POWER_WORKLOAD=$* POWER_SAIF=$(POWER_DIR)/activity/$*.saif POWER_REPORT=$(dir $@)groups_power.rpt \
	  POWER_INSTANCES=$@.new $(POWER_LAYOUT) flow/power_groups.tcl > $(dir $@)groups.log 2>&1 || \
	  { tail -n 20 $(dir $@)groups.log; exit 1; }
	mv $@.new $@

.PHONY: power-groups
power-groups: $(POWER_DIR)/workload/instances.rpt $(POWER_DIR)/idle_apb/instances.rpt
	for workload in workload idle_apb; do \
	  echo "power groups: $$workload"; \
	  $(PYTHON) scripts/power_groups.py --netlist $(POWER_DIR)/pnt.v --instances $(POWER_DIR)/$$workload/instances.rpt || exit 1; \
	done
