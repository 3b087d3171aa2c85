# Power and static drop of the three workloads

include tools/power_tools.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_RESULTS := $(GRADE_DIR)/flow/results/asap7/pnt/base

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
POWER_DEF := $(GRADE_DIR)/flow/pnt_$(POWER_STAGE).def
POWER_DIR := $(GRADE_DIR)/power/$(POWER_STAGE)

# Runs of the testbench, each with the FIGURE names of its window
POWER_RUNS := workload:workload_start_ns:workload_end_ns \
	pass1_qam16:pass1_start_ns:pass1_end_ns \
	idle_apb:idle_start_ns:idle_end_ns
POWER_TESTS := $(foreach run,$(POWER_RUNS),$(firstword $(subst :, ,$(run))))

# Every run at the grade's clock period
POWER_PERIOD_NS := $(shell $(PYTHON) -c "print($(call grade_field,core_period) / 1000)")

DESIGN_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")
BENCH_TOP := $(if $(ECO),$(SOURCE_ROOT)/)tb/pnt_tb.sv
BENCH_SOURCES := $(BENCH_TOP) $(wildcard tb/pnt_tb_*.sv) $(if $(ECO),$(patsubst tb/%,$(SOURCE_ROOT)/tb/%,$(wildcard tb/pnt_tb_*.sv)))
POWER_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_R.sv tests/models/TIELOx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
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
POWER_RTL_DIR := $(GRADE_DIR)/power/rtl
POWER_RTL_BENCH := $(POWER_RTL_DIR)/obj/pnt_tb
$(POWER_RTL_BENCH): $(DESIGN_SOURCES) $(BENCH_SOURCES) $(POWER_MODELS)
	rm -rf $(POWER_RTL_DIR)
	mkdir -p $(POWER_RTL_DIR)
	$(POWER_RTL_BUILD) --top-module pnt_tb $(BENCH_INCLUDE) --Mdir $(POWER_RTL_DIR)/obj -o pnt_tb \
	  $(DESIGN_SOURCES) $(POWER_MODELS) $(BENCH_TOP) > $(POWER_RTL_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(POWER_RTL_DIR)/build.log; exit 1; }

POWER_BENCH := $(POWER_DIR)/obj/pnt_activity
$(POWER_BENCH): $(POWER_DIR)/pnt.v $(POWER_DIR)/cells.v $(BENCH_SOURCES) $(POWER_MODELS) \
  rtl/pnt_pkg.sv tests/power/activity_main.cpp
	rm -rf $(POWER_DIR)/obj
	$(POWER_SIM_BUILD) --top-module pnt_tb $(BENCH_INCLUDE) --Mdir $(POWER_DIR)/obj -o pnt_activity \
	  rtl/pnt_pkg.sv $(POWER_DIR)/pnt.v $(POWER_DIR)/cells.v $(POWER_MODELS) $(BENCH_TOP) \
	  tests/power/activity_main.cpp > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }

# Activity of each window, the three runs side by side
$(POWER_DIR)/activity.stamp: $(POWER_RTL_BENCH) $(POWER_BENCH) tests/power/run_activity.py
	rm -f $@
	$(PYTHON) tests/power/run_activity.py --rtl $(POWER_RTL_BENCH) --sim $(POWER_BENCH) \
	  --out $(POWER_DIR)/activity $(addprefix --run ,$(POWER_RUNS)) --plusarg +period_ns=$(POWER_PERIOD_NS)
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
IR_SOURCES ?= $(GRADE_DIR)/flow/power_sources.toml
IR_FULL_LOAD_FACTOR := 1.25
IR_LIMITS := signoff/$(GRADE).limits.toml
IR_MACRO_ESTIMATES := $(shell $(PYTHON) -c "import tomllib; 	power = tomllib.load(open('$(IR_LIMITS)', 'rb'))['power']['macro_mw']; 	print(' '.join(f'{name} {value / 1000:g}' for name, value in sorted(power.items())))")

$(POWER_DIR)/%/ir.log: $(POWER_DIR)/activity.stamp flow/power.tcl flow/ir.tcl $(POWER_DEF) $(IR_SOURCES) $(IR_LIMITS)
	@mkdir -p $(dir $@)
	$(POWER_ENV) POWER_WORKLOAD=$* POWER_SAIF=$(POWER_DIR)/activity/$*.saif POWER_REPORT=$(dir $@)ir_power.rpt \
	  IR_DIR=$(dir $@) IR_SOURCES=$(IR_SOURCES) IR_MACRO_ESTIMATES="$(IR_MACRO_ESTIMATES)" IR_SCALES="1.0 $(if $(filter workload,$*),$(IR_FULL_LOAD_FACTOR))" \
	  $(POWER_LAYOUT) flow/ir.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

ir: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test)/ir.log)
	$(PYTHON) scripts/ir_check.py --limits $(IR_LIMITS) --factor $(IR_FULL_LOAD_FACTOR) \
	  --full $(POWER_DIR)/workload/ir.log \
	  --pass1 $(POWER_DIR)/pass1_qam16/ir.log --idle $(POWER_DIR)/idle_apb/ir.log

# SRAM power of each workload: every macro at its limits' power while enabled, for
# its share of enabled cycles, plus its clock pin's energy per toggle and its
# leakage from its view. The drop above keeps every macro enabled.
SRAM_LIBERTY := $(POWER_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(POWER_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
SRAM_POWER = $(PYTHON) scripts/sram_power.py --netlist $(POWER_DIR)/pnt.v --scope $(POWER_SCOPE) \
	--liberty $(SRAM_LIBERTY) --limits $(IR_LIMITS)

.PHONY: sram-power sram-power-bad
sram-power: $(POWER_DIR)/activity.stamp
	$(SRAM_POWER) --activity $(POWER_DIR)/activity --out $(POWER_DIR)/sram_power.rpt

# The estimate must fail on an activity file without one macro's enable: the
# full-load file is copied with the chip enable of buffer 0 taken out
SRAM_BAD_DIR := $(GRADE_DIR)/power/sram_bad
sram-power-bad: $(POWER_DIR)/activity.stamp
	rm -rf $(SRAM_BAD_DIR)
	mkdir -p $(SRAM_BAD_DIR)/activity
	for run in pass1_qam16 idle_apb; do ln -s $(abspath $(POWER_DIR))/activity/$$run.saif $(SRAM_BAD_DIR)/activity/; done
	awk '/^ *\(INSTANCE u_buffers\.u_buf0\.u_ram$$/ {inside = 1} inside && /^ *\(ce_in / {inside = 0; next} {print}' \
	  $(POWER_DIR)/activity/workload.saif > $(SRAM_BAD_DIR)/activity/workload.saif
	cmp -s $(POWER_DIR)/activity/workload.saif $(SRAM_BAD_DIR)/activity/workload.saif \
	  && { echo "sram-power-bad: FAIL, the copy was not changed"; exit 1; } || true
	if $(SRAM_POWER) --activity $(SRAM_BAD_DIR)/activity --out $(SRAM_BAD_DIR)/sram_power.rpt \
	  > $(SRAM_BAD_DIR)/check.log 2>&1; then \
	  echo "sram-power-bad: FAIL, the estimate passed without the enable of buffer 0"; exit 1; \
	fi
	grep "sram power: FAIL, .* has no ce_in of u_buffers.u_buf0.u_ram" $(SRAM_BAD_DIR)/check.log \
	  || { tail -n 5 $(SRAM_BAD_DIR)/check.log; echo "sram-power-bad: FAIL, the estimate failed, but not on the enable"; exit 1; }
	echo "sram-power-bad: the estimate failed on the missing enable, as it must"

# Worst point of each rail at the specification's margin on full-load power: its square,
# rail segment, via stacks and the cells that draw on it, and the worst rail ends
IR_POINT_SCALE := $(shell $(PYTHON) -c "print(f'{$(IR_FULL_LOAD_FACTOR):.2f}')")
IR_POINT = $(PYTHON) scripts/ir_point.py --power $(POWER_DIR)/workload/instances.rpt --scale $(IR_FULL_LOAD_FACTOR)

.PHONY: ir-point
ir-point: $(POWER_DIR)/workload/ir.log $(POWER_DIR)/workload/instances.rpt
	for net in VDD VSS; do \
	  $(IR_POINT) --def $(POWER_DEF) --net $$net \
	    --voltage $(POWER_DIR)/workload/voltage_$${net}_x$(IR_POINT_SCALE).csv || exit 1; \
	done

# Goals of this release at 1.25 times full load: the drop of each rail from its map,
# with its worst point, and every rail end within 2 um of its last via stack
DROP_GOALS := scripts/drop_goals.py --grade $(GRADE) --def $(POWER_DEF) --lef $(MACRO_LEFS) \
	--maps $(POWER_DIR)/workload --power $(POWER_DIR)/workload/instances.rpt --scale $(IR_FULL_LOAD_FACTOR)

.PHONY: drop-goals drop-goals-bad
drop-goals: $(POWER_DIR)/workload/ir.log $(POWER_DIR)/workload/instances.rpt
	$(PYTHON) $(DROP_GOALS)

# The goals must fail on the final layout without the edge straps, on maps at twice
# their drop, on a missing map, on a line that the readers do not know and on a
# layout without its supply nets
drop-goals-bad: $(POWER_DIR)/workload/ir.log $(POWER_DIR)/workload/instances.rpt
	$(PYTHON) scripts/drop_goals_bad.py --record $(GRADE_DIR)/flow/edge_straps.tsv \
	  --out $(POWER_DIR)/drop_goals_bad -- $(DROP_GOALS)

# Drop trial: strap pairs on M5 at the rail ends that overhang their last via stack beside
# a macro, added to a copy of the final layout with cells and signal
# wires unchanged. The script checks the straps' areas with the router's rules before and
# after, since the new metal may cross signal wires. EDGE_AREA (x0 y0 x1 y1 in um) limits
# the trial to the rail ends inside it, and EDGE_TRIAL names its folder.
EDGE_TRIAL ?= all
EDGE_AREA ?=
EDGE_DIR := $(POWER_DIR)/edge_straps_$(EDGE_TRIAL)
EDGE_DEF := $(EDGE_DIR)/pnt_edge_straps.def

$(EDGE_DEF): $(POWER_DEF) flow/ir_edge_trial.tcl flow/edge_straps.tcl
	@mkdir -p $(EDGE_DIR)
	PLATFORM_DIR=$(POWER_PLATFORM) EDGE_DEF_IN=$(POWER_DEF) EDGE_DEF_OUT=$@.new EDGE_DRC_DIR=$(EDGE_DIR) \
	  EDGE_AREA="$(EDGE_AREA)" $(POWER_LAYOUT) flow/ir_edge_trial.tcl > $(EDGE_DIR)/trial.log 2>&1 || \
	  { tail -n 20 $(EDGE_DIR)/trial.log; exit 1; }
	mv $@.new $@

$(EDGE_DIR)/ir.log: $(POWER_DIR)/activity.stamp flow/power.tcl flow/ir.tcl $(EDGE_DEF) $(IR_SOURCES) $(IR_LIMITS)
	$(POWER_ENV) POWER_DEF=$(EDGE_DEF) POWER_WORKLOAD=workload POWER_SAIF=$(POWER_DIR)/activity/workload.saif \
	  POWER_REPORT=$(EDGE_DIR)/ir_power.rpt IR_DIR=$(EDGE_DIR)/ IR_SOURCES=$(IR_SOURCES) \
	  IR_MACRO_ESTIMATES="$(IR_MACRO_ESTIMATES)" IR_SCALES="1.0 $(IR_FULL_LOAD_FACTOR)" \
	  $(POWER_LAYOUT) flow/ir.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: ir-edge-trial
ir-edge-trial: $(EDGE_DIR)/ir.log $(POWER_DIR)/workload/ir.log $(POWER_DIR)/workload/instances.rpt
	grep "^edge straps:" $(EDGE_DIR)/trial.log
	echo "released layout:"; grep "^ir: workload" $(POWER_DIR)/workload/ir.log
	echo "trial $(EDGE_TRIAL):"; grep "^ir: workload" $(EDGE_DIR)/ir.log
	for net in VDD VSS; do \
	  $(IR_POINT) --def $(EDGE_DEF) --net $$net --ends 4 \
	    --voltage $(EDGE_DIR)/voltage_$${net}_x$(IR_POINT_SCALE).csv || exit 1; \
	done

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

# Partial load: full mode with no block (0%), and 64-QAM blocks at one half and
# one quarter of the full rate, from the stimulus in tests/power/. Full load is
# the testbench's workload. Each gap window lies between the last eq2 pair of one
# block and the first pass-2 read of the next; the workload's ramp window ends
# 770 ns (847 cycles) after its first block start, before its first pass-2 read
# at cycle 864.
PARTIAL_DIR := $(POWER_DIR)/partial
PARTIAL_LOADS := full_empty partial_25 partial_50
PARTIAL_RUNS := full_empty:full_empty_start_ns:full_empty_end_ns \
	partial_50:partial_start_ns:partial_end_ns \
	partial_25:partial_start_ns:partial_end_ns \
	partial_50:partial_gap_start_ns:partial_gap_end_ns:partial_50_gap \
	partial_25:partial_gap_start_ns:partial_gap_end_ns:partial_25_gap
PARTIAL_BENCH_RUNS := workload:workload_start_ns:workload_start_ns+770:workload_ramp
PARTIAL_SOURCES := tests/power/pnt_partial_tb.sv $(BENCH_SOURCES)

PARTIAL_RTL_BENCH := $(PARTIAL_DIR)/rtl/obj/pnt_partial_tb
$(PARTIAL_RTL_BENCH): $(DESIGN_SOURCES) $(PARTIAL_SOURCES) $(POWER_MODELS)
	rm -rf $(PARTIAL_DIR)/rtl
	mkdir -p $(PARTIAL_DIR)/rtl
	$(POWER_RTL_BUILD) --top-module pnt_partial_tb $(BENCH_INCLUDE) --Mdir $(PARTIAL_DIR)/rtl/obj -o pnt_partial_tb \
	  $(DESIGN_SOURCES) $(POWER_MODELS) tests/power/pnt_partial_tb.sv > $(PARTIAL_DIR)/rtl/build.log 2>&1 || \
	  { tail -n 20 $(PARTIAL_DIR)/rtl/build.log; exit 1; }

PARTIAL_BENCH := $(PARTIAL_DIR)/obj/pnt_activity
$(PARTIAL_BENCH): $(POWER_DIR)/pnt.v $(POWER_DIR)/cells.v $(PARTIAL_SOURCES) $(POWER_MODELS) \
  rtl/pnt_pkg.sv tests/power/activity_main.cpp
	rm -rf $(PARTIAL_DIR)/obj
	mkdir -p $(PARTIAL_DIR)
	$(POWER_SIM_BUILD) --top-module pnt_partial_tb $(POWER_PARTIAL_PREFIX) $(BENCH_INCLUDE) --Mdir $(PARTIAL_DIR)/obj \
	  -o pnt_activity rtl/pnt_pkg.sv $(POWER_DIR)/pnt.v $(POWER_DIR)/cells.v $(POWER_MODELS) \
	  tests/power/pnt_partial_tb.sv tests/power/activity_main.cpp > $(PARTIAL_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(PARTIAL_DIR)/build.log; exit 1; }

# Activity of the partial loads and of the empty pass-2 windows, the runs side by side
$(PARTIAL_DIR)/activity.stamp: $(PARTIAL_RTL_BENCH) $(PARTIAL_BENCH) $(POWER_RTL_BENCH) $(POWER_BENCH) \
  tests/power/run_activity.py
	rm -f $@
	$(PYTHON) tests/power/run_activity.py --rtl $(PARTIAL_RTL_BENCH) --sim $(PARTIAL_BENCH) \
	  --out $(PARTIAL_DIR)/activity $(addprefix --run ,$(PARTIAL_RUNS))
	$(PYTHON) tests/power/run_activity.py --rtl $(POWER_RTL_BENCH) --sim $(POWER_BENCH) \
	  --out $(PARTIAL_DIR)/activity $(addprefix --run ,$(PARTIAL_BENCH_RUNS))
	touch $@

partial-activity: $(PARTIAL_DIR)/activity.stamp

# Power of each partial load, in total and by instance
$(PARTIAL_DIR)/%/instances.rpt: $(PARTIAL_DIR)/activity.stamp flow/power.tcl flow/power_groups.tcl $(POWER_DEF)
	@mkdir -p $(dir $@)
	$(POWER_ENV) POWER_SCOPE=$(POWER_PARTIAL_SCOPE) POWER_WORKLOAD=$* POWER_SAIF=$(PARTIAL_DIR)/activity/$*.saif \
	  POWER_REPORT=$(dir $@)power.rpt POWER_INSTANCES=$@.new $(POWER_LAYOUT) flow/power_groups.tcl \
	  > $(dir $@)groups.log 2>&1 || { tail -n 20 $(dir $@)groups.log; exit 1; }
	mv $@.new $@

# Pass-2 parts at every load, and their toggles where no block is in pass 2: the
# gap windows, the workload's ramp, the pass-1 and idle windows and full mode with no block
PARTIAL_GROUPS = $(PYTHON) scripts/power_groups.py --netlist $(POWER_DIR)/pnt.v

.PHONY: partial-activity power-partial
power-partial: $(foreach load,$(PARTIAL_LOADS),$(PARTIAL_DIR)/$(load)/instances.rpt) \
  $(POWER_DIR)/workload/instances.rpt $(POWER_DIR)/pass1_qam16/instances.rpt $(POWER_DIR)/idle_apb/instances.rpt
	for load in $(PARTIAL_LOADS); do \
	  echo "power groups: $$load"; \
	  $(PARTIAL_GROUPS) --instances $(PARTIAL_DIR)/$$load/instances.rpt || exit 1; \
	  grep "^power: standard cells" $(PARTIAL_DIR)/$$load/power.rpt || exit 1; \
	done
	for window in partial_25_gap partial_50_gap full_empty; do \
	  echo "pass-2 toggles: $$window"; \
	  $(PARTIAL_GROUPS) --saif $(PARTIAL_DIR)/activity/$$window.saif --scope $(POWER_PARTIAL_SCOPE) --detail 12 \
	    | sed -n '/^toggles/,$$p'; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	echo "pass-2 toggles: workload_ramp"
	$(PARTIAL_GROUPS) --saif $(PARTIAL_DIR)/activity/workload_ramp.saif --scope $(POWER_SCOPE) --detail 12 \
	  | sed -n '/^toggles/,$$p'; test $${PIPESTATUS[0]} -eq 0
	for window in pass1_qam16 idle_apb; do \
	  echo "pass-2 toggles: $$window"; \
	  $(PARTIAL_GROUPS) --saif $(POWER_DIR)/activity/$$window.saif --scope $(POWER_SCOPE) --detail 12 \
	    | sed -n '/^toggles/,$$p'; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# The partial-load check must fail on a bad expected output: one bit of a pass-2
# pair of a block that the half load sends is flipped in a copy of the cases
PARTIAL_BAD_DIR := build/power/partial_bad
.PHONY: power-partial-check power-partial-bad
power-partial-check: $(PARTIAL_RTL_BENCH)
	for run in $(PARTIAL_LOADS); do \
	  $(PARTIAL_RTL_BENCH) +test=$$run > $(PARTIAL_DIR)/rtl/$$run.log 2>&1; \
	  status=$$?; grep -E "^BENCH|load 1/" $(PARTIAL_DIR)/rtl/$$run.log; \
	  test $$status -eq 0 && test "$$(grep -v '^- ' $(PARTIAL_DIR)/rtl/$$run.log | tail -n 1)" = "BENCH PASS" \
	    || { echo "power-partial-check: $$run FAIL"; exit 1; }; \
	done

power-partial-bad: $(PARTIAL_RTL_BENCH)
	rm -rf $(PARTIAL_BAD_DIR)
	mkdir -p $(PARTIAL_BAD_DIR)
	cp -r tests/cases $(PARTIAL_BAD_DIR)/cases
	$(PYTHON) -c "import sys; path = sys.argv[1]; lines = open(path).read().split('\n'); \
	  line = 1 + 5 * 256 + 100; lines[line] = format(int(lines[line], 16) ^ 1, '012x'); \
	  open(path, 'w').write('\n'.join(lines))" $(PARTIAL_BAD_DIR)/cases/qam64/eq2.hex
	cmp -s tests/cases/qam64/eq2.hex $(PARTIAL_BAD_DIR)/cases/qam64/eq2.hex \
	  && { echo "power-partial-bad: FAIL, the copy was not changed"; exit 1; } || true
	$(PARTIAL_RTL_BENCH) +test=partial_50 +cases=$(PARTIAL_BAD_DIR)/cases > $(PARTIAL_BAD_DIR)/partial_50.log 2>&1; \
	  status=$$?; \
	  if test $$status -eq 0 && grep -q "^BENCH PASS" $(PARTIAL_BAD_DIR)/partial_50.log; then \
	    echo "power-partial-bad: FAIL, the check passed on a flipped bit of eq2"; exit 1; \
	  fi; \
	  grep -m 1 "eq2 pair" $(PARTIAL_BAD_DIR)/partial_50.log \
	    || { echo "power-partial-bad: FAIL, the run failed, but not on the flipped pair"; exit 1; }; \
	  echo "power-partial-bad: the check failed on the flipped bit, as it must"

# Power of one workload (idle by default) by category and by unit, from the per-instance
# report of make power-groups, against another level's power folder (BREAKDOWN_AGAINST).
# An ECO level is compared with its grade's base layout by default, and fails when its
# standard-cell total rises by more than BREAKDOWN_MAX_RISE_MW (0.001 mW, the precision
# of the recorded figures). The tables go to breakdown.txt beside the report.
BREAKDOWN_WORKLOAD ?= idle_apb
BREAKDOWN_BASE := $(BASE_GRADE_DIR)/power/$(POWER_STAGE)
BREAKDOWN_AGAINST ?= $(if $(ECO),$(BREAKDOWN_BASE))
BREAKDOWN_AGAINST_LABEL ?= $(if $(ECO),$(GRADE),$(BREAKDOWN_AGAINST))
BREAKDOWN_MAX_RISE_MW ?= $(if $(ECO),0.001)
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --workload $(BREAKDOWN_WORKLOAD) --scope $(POWER_SCOPE)

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(POWER_DIR)/$(BREAKDOWN_WORKLOAD)/instances.rpt
	$(if $(and $(ECO),$(filter $(BREAKDOWN_BASE),$(BREAKDOWN_AGAINST))),$(MAKE) --no-print-directory ECO= \
	  $(BREAKDOWN_BASE)/$(BREAKDOWN_WORKLOAD)/instances.rpt)
	$(POWER_BREAKDOWN) --dir $(POWER_DIR) --label $(LEVEL) --out $(POWER_DIR)/$(BREAKDOWN_WORKLOAD)/breakdown.txt \
	  $(if $(BREAKDOWN_AGAINST),--against $(BREAKDOWN_AGAINST) --against-label $(BREAKDOWN_AGAINST_LABEL)) \
	  $(if $(BREAKDOWN_MAX_RISE_MW),--max-rise $(BREAKDOWN_MAX_RISE_MW))

# The breakdown must fail on damaged copies of the level's reports: the instance report
# missing, cut short by its last 2000 rows, with one figure that does not parse, and
# with one row scaled so that the cells no longer add up to the report's total
BREAKDOWN_BAD_DIR := $(GRADE_DIR)/power/breakdown_bad
BREAKDOWN_FAULTS := missing:no.instance.report \
	cut:instances.of.the.netlist.have.no.row \
	garbled:does.not.parse \
	scaled:the.cells.add.up.to
power-breakdown-bad: $(POWER_DIR)/$(BREAKDOWN_WORKLOAD)/instances.rpt
	rm -rf $(BREAKDOWN_BAD_DIR)
	for fault in $(BREAKDOWN_FAULTS); do \
	  name=$${fault%%:*}; expected=$${fault#*:}; dir=$(BREAKDOWN_BAD_DIR)/$$name; \
	  mkdir -p $$dir/$(BREAKDOWN_WORKLOAD); \
	  ln -s $(abspath $(POWER_DIR))/pnt.v $(abspath $(POWER_DIR))/activity $$dir/; \
	  cp $(POWER_DIR)/$(BREAKDOWN_WORKLOAD)/groups_power.rpt $$dir/$(BREAKDOWN_WORKLOAD)/; \
	  report=$(POWER_DIR)/$(BREAKDOWN_WORKLOAD)/instances.rpt; copy=$$dir/$(BREAKDOWN_WORKLOAD)/instances.rpt; \
	  case $$name in \
	    missing) ;; \
	    cut) head -n -2000 $$report > $$copy ;; \
	    garbled) awk 'NR == 20 {sub(/e-/, "e-x")} {print}' $$report > $$copy ;; \
	    scaled) awk 'NR == 20 {$$0 = sprintf(" %.6e %.6e %.6e %.6e %s", 10 * $$1, 10 * $$2, 10 * $$3, 10 * $$4, $$5)} {print}' \
	      $$report > $$copy ;; \
	  esac; \
	  test $$name = missing || ! cmp -s $$report $$copy \
	    || { echo "power-breakdown-bad: FAIL, the $$name copy was not changed"; exit 1; }; \
	  if $(POWER_BREAKDOWN) --dir $$dir --label $$name > $$dir/breakdown.log 2>&1; then \
	    echo "power-breakdown-bad: FAIL, the breakdown passed on the $$name copy"; exit 1; \
	  fi; \
	  grep -E "^power breakdown: FAIL, .*$$expected" $$dir/breakdown.log \
	    || { tail -n 3 $$dir/breakdown.log; echo "power-breakdown-bad: FAIL, the $$name copy failed for another reason"; exit 1; }; \
	done
	echo "power-breakdown-bad: the breakdown failed on each damaged copy, as it must"
