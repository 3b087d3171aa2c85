# Project checks

PYTHON ?= python3
GRADE_DIR ?= build
CHECKS_DIR := $(GRADE_DIR)/checks

# Simulator that compiles and runs in one command, four-state by default.
# The command stands with the other tool bindings in tools/
ifndef SIM_RUN
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim_tools.mk
endif

CHECK_DESIGN ?= design.json
BENCH_INCLUDE ?= -I.
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
RTL_MODELS := $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_R.sv tests/models/TIELOx1_ASAP7_75t_R.sv

.PHONY: checks scan-sim scan-sim-final xprop enables

checks: scan-sim xprop enables enables-admission-bad gate-mutants gate-mutants-bad

# ---------------------------------------------------------------------------
# Scan shift through every chain of a layout netlist

FLOW_HOME ?= /opt/orfs/flow
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_STAGE ?= placed
SCAN_DEF ?= $(GRADE_DIR)/flow/pnt_$(SCAN_STAGE).def
SCAN_CHAIN_LIST ?= $(GRADE_DIR)/flow/scan_chains.txt
SCAN_DIR = $(CHECKS_DIR)/scan/$(SCAN_STAGE)
SCAN_LEFS := $(SCAN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(SCAN_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(SCAN_PLATFORM)/lef/fakeram_256x64.lef $(SCAN_PLATFORM)/lef/fakeregfile_64x64.lef
SCAN_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*))

# The layout tool of the flow writes the netlist, or OpenROAD when the flow's include is absent
SCAN_LAYOUT_EXE ?= $(or $(OPENROAD_EXE),openroad)

# A netlist given as SCAN_NETLIST is simulated as it is, without the layout
SCAN_NETLIST ?=
SCAN_SIM_NETLIST = $(or $(SCAN_NETLIST),$(SCAN_DIR)/pnt.v)

scan-sim:
	@test -f $(SCAN_CHAIN_LIST) || { echo "scan-sim: FAIL, no chain list $(SCAN_CHAIN_LIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
ifeq ($(strip $(SCAN_NETLIST)),)
	@test -f $(SCAN_DEF) || { echo "scan-sim: FAIL, no layout $(SCAN_DEF)"; exit 1; }
	@echo "scan-sim: netlist of $(SCAN_DEF)"
	SCAN_LEFS="$(SCAN_LEFS)" SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/pnt.v \
	  timeout 900 $(SCAN_LAYOUT_EXE) -no_init -threads 4 -exit tests/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; echo "scan-sim: FAIL, no netlist"; exit 1; }
endif
	$(PYTHON) tests/scan/cell_models.py --netlist $(SCAN_SIM_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --macro-model $(MACRO_MODELS) --out $(SCAN_DIR)/cells.v
	$(PYTHON) tests/scan/chains.py --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_SIM_NETLIST) --out $(SCAN_DIR)/chains.args
	@echo "scan-sim: shifting"
	timeout 900 $(SIM_RUN) $(SIM_TOP) pnt_scan_tb $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(SCAN_SIM_NETLIST) \
	  tests/scan/pnt_scan_tb.sv tests/scan/pnt_scan_macros.sv -f $(SCAN_DIR)/chains.args > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep -E "^pnt_scan_tb|^SCAN" $(SCAN_DIR)/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log \
	  || { echo "scan-sim: FAIL, see $(SCAN_DIR)/shift.log"; exit 1; }

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=final

# ---------------------------------------------------------------------------
# Four-state resets of the RTL

XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_RTL ?= $(DESIGN_FILES)

xprop:
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: four-state run from an unknown start"
	timeout 600 $(SIM_RUN) $(SIM_TOP) pnt_xprop_tb $(XPROP_RTL) $(RTL_MODELS) tests/xprop/pnt_xprop_tb.sv \
	  > $(XPROP_DIR)/xprop.log 2>&1; \
	  status=$$?; grep -E "^pnt_xprop_tb|^XPROP" $(XPROP_DIR)/xprop.log; \
	  test $$status -eq 0 && grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log \
	  || { echo "xprop: FAIL, see $(XPROP_DIR)/xprop.log"; exit 1; }

# ---------------------------------------------------------------------------
# Memory enables against the mode in force, over every bench run

ENABLE_DIR := $(CHECKS_DIR)/enables
ENABLE_CHECKER ?= tests/enables/pnt_enable_check.sv tests/enables/pnt_enable_bind.sv

# Every run of the bench: the design's list and the runs that the level's sign-off
# configuration adds beside it
LEVEL ?= pnt
ENABLE_RUNS ?= $(shell $(PYTHON) -c "import json, tomllib; \
  design = json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs']; \
  extra = [run for bench in tomllib.load(open('signoff/$(LEVEL).toml', 'rb')).get('extra_bench', []) for run in bench['plusargs']]; \
  print(' '.join(design + extra))")

enables:
	$(PYTHON) tests/enables/run_enables.py --design $(CHECK_DESIGN) --out $(ENABLE_DIR) \
	  --simulate "$(SIM_RUN) $(SIM_TOP) pnt_tb $(BENCH_INCLUDE)" --models $(RTL_MODELS) --checker $(ENABLE_CHECKER) \
	  $(if $(strip $(ENABLE_RUNS)),--runs $(ENABLE_RUNS))

# A copy whose input gate misses the admission cycle must fail the gate check in
# the run that writes idle across a block's cycle 0
ENABLE_BAD_DIR := $(CHECKS_DIR)/enables_admission_bad
ENABLE_BAD_RTL = $(patsubst rtl/%,$(ENABLE_BAD_DIR)/src/rtl/%,$(DESIGN_FILES))
ENABLE_BAD_RUN := +test=mode_change

.PHONY: enables-admission-bad
enables-admission-bad:
	@rm -rf $(ENABLE_BAD_DIR) && mkdir -p $(ENABLE_BAD_DIR)/src && cp -r rtl $(ENABLE_BAD_DIR)/src/
	@patch -s -d $(ENABLE_BAD_DIR)/src -p1 --no-backup-if-mismatch < tests/cases/gate_admission.patch \
	  || { echo "enables-admission-bad: FAIL, tests/cases/gate_admission.patch does not apply"; exit 1; }
	@if $(PYTHON) tests/enables/run_enables.py --design $(CHECK_DESIGN) --rtl $(ENABLE_BAD_RTL) --out $(ENABLE_BAD_DIR)/run \
	  --simulate "$(SIM_RUN) $(SIM_TOP) pnt_tb $(BENCH_INCLUDE)" --models $(RTL_MODELS) --checker $(ENABLE_CHECKER) \
	  --runs "$(ENABLE_BAD_RUN)" > $(ENABLE_BAD_DIR)/run.log 2>&1; then \
	  echo "enables-admission-bad: FAIL, the copy passed"; exit 1; fi
	@grep -q "g_input" $(ENABLE_BAD_DIR)/run.log $(ENABLE_BAD_DIR)/run/*.log \
	  || { echo "enables-admission-bad: FAIL, the copy failed with no violation of g_input"; exit 1; }
	@grep -h -m 3 "g_input" $(ENABLE_BAD_DIR)/run/*.log
	@echo "enables-admission-bad: the gate check failed on g_input of the copy, as it must"

# ---------------------------------------------------------------------------
# presetn over an access answered at once with PSLVERR: the bench's reset_apb run
# ends with a sweep of presetn over such an access, and its bus checks hold
# apb_pslverr low after each reset until the next response. A copy whose APB reset
# leaves the error flag as it was must fail that check.

PSLVERR_BAD_DIR := $(CHECKS_DIR)/pslverr_reset_bad
PSLVERR_BAD_RTL = $(patsubst rtl/%,$(PSLVERR_BAD_DIR)/src/rtl/%,$(DESIGN_FILES))
PSLVERR_BAD_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('$(CHECK_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: pslverr-reset-bad
pslverr-reset-bad:
	@rm -rf $(PSLVERR_BAD_DIR) && mkdir -p $(PSLVERR_BAD_DIR)/src && cp -r rtl $(PSLVERR_BAD_DIR)/src/
	@patch -s -d $(PSLVERR_BAD_DIR)/src -p1 --no-backup-if-mismatch < tests/cases/pslverr_reset_kept.patch \
	  || { echo "pslverr-reset-bad: FAIL, tests/cases/pslverr_reset_kept.patch does not apply"; exit 1; }
	@echo "pslverr-reset-bad: run reset_apb of the bench on a copy whose APB reset keeps the error flag"
	@timeout 900 $(SIM_RUN) $(SIM_TOP) pnt_tb $(BENCH_INCLUDE) $(PSLVERR_BAD_RTL) $(RTL_MODELS) tb/pnt_tb.sv \
	  +test=reset_apb +period_ns=$(PSLVERR_BAD_PERIOD) > $(PSLVERR_BAD_DIR)/run.log 2>&1; \
	  echo "exit status $$?" >> $(PSLVERR_BAD_DIR)/run.log
	@! grep -q "^BENCH PASS$$" $(PSLVERR_BAD_DIR)/run.log \
	  || { echo "pslverr-reset-bad: FAIL, the copy passed"; exit 1; }
	@grep -q "^BENCH FAIL$$" $(PSLVERR_BAD_DIR)/run.log \
	  || { echo "pslverr-reset-bad: FAIL, the run of the copy ended without a verdict, see $(PSLVERR_BAD_DIR)/run.log"; exit 1; }
	@grep -m 1 "apb_pslverr is 1 at the pclk edge [0-9]* after presetn rose, before the first response" $(PSLVERR_BAD_DIR)/run.log \
	  || { echo "pslverr-reset-bad: FAIL, the copy failed for another reason, see $(PSLVERR_BAD_DIR)/run.log"; exit 1; }
	@echo "pslverr-reset-bad: the bus check failed on the copy, as it must, with $$(grep -c 'after presetn rose' $(PSLVERR_BAD_DIR)/run.log) misses"

# ---------------------------------------------------------------------------
# Mutant probe: each survivor of the sign-off draw, written out by hand as a
# change to a copy of the RTL, beside the unchanged design in the bench, with
# every output compared at every edge over all runs and seven variants

MUTANT_PROBE_DIR := $(CHECKS_DIR)/mutant_probe
MUTANT_PROBE_JOBS ?= 8
MUTANT_PROBE = $(PYTHON) tests/mutants/probe.py --design design.json --verilate "$(VERILATE)" --models $(RTL_MODELS)

.PHONY: mutant-probe mutant-probe-bad

mutant-probe:
	$(MUTANT_PROBE) --table tests/cases/mutant_probe.json --out $(MUTANT_PROBE_DIR) --jobs $(MUTANT_PROBE_JOBS)

# Each bad input must make the probe fail
mutant-probe-bad:
	@for id in missing_text blind_control; do \
	  if $(MUTANT_PROBE) --table tests/cases/mutant_probe_bad.json --only $$id --out $(MUTANT_PROBE_DIR)_bad/$$id \
	    --jobs 2 > $(MUTANT_PROBE_DIR)_bad_$$id.log 2>&1; then \
	    echo "mutant probe: $$id PASSED, a fault of the probe"; exit 1; \
	  else echo "mutant probe: $$id failed as it must: $$(grep FAIL $(MUTANT_PROBE_DIR)_bad_$$id.log | head -n 1)"; fi; \
	done

# ---------------------------------------------------------------------------
# Mutant proof: each survivor, written out by hand as for the probe, in one
# miter with the unchanged design, given to a model checker with both clocks
# free and the macros replaced by observers of their accesses. It passes only
# when every survivor is proved equivalent and every control differs.

MUTANT_PROVE_DIR := $(CHECKS_DIR)/mutant_prove
MUTANT_PROVE_JOBS ?= 6
MUTANT_PROVE = $(PYTHON) tests/mutants/prove.py --design design.json

.PHONY: mutant-prove mutant-prove-single mutant-prove-units mutant-prove-units-bad mutant-prove-units-open mutant-prove-write-bit \
	mutant-prove-apb-env mutant-prove-apb-env-bad mutant-prove-cut mutant-prove-bad

mutant-prove:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove.json --out $(MUTANT_PROVE_DIR) --jobs $(MUTANT_PROVE_JOBS)

# The same changes in the single-clock model, with the clock gates passing
# their clock: a smaller model, which cannot see a change of the gate schedule
mutant-prove-single:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove_single.json --out $(MUTANT_PROVE_DIR)_single --jobs $(MUTANT_PROVE_JOBS)

# Survivors proved at the ports of the unit that they change, every input of
# the unit free: equivalence there implies equivalence at pnt. Under a
# minute; runs in make ci.
mutant-prove-units:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove_units.json --out $(MUTANT_PROVE_DIR)_units --jobs 4

# A change of the sequencer that the bench catches, listed as a survivor,
# must make the unit proof fail
mutant-prove-units-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MUTANT_PROVE) --table tests/cases/mutant_prove_units_bad.json --out $(MUTANT_PROVE_DIR)_units_bad --jobs 1 \
	  > $(MUTANT_PROVE_DIR)_units_bad.log 2>&1; then \
	  echo "mutant proof: claimed_equivalent_unit PASSED, a fault of the proof"; exit 1; \
	else echo "mutant proof: claimed_equivalent_unit failed as it must: $$(grep FAIL $(MUTANT_PROVE_DIR)_units_bad.log | head -n 1)"; fi

# The other four survivors at their units, where they differ because their
# reasons rest on the rest of pnt: fails, kept as a listed miss
mutant-prove-units-open:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove_units_open.json --out $(MUTANT_PROVE_DIR)_units_open --jobs 4

# Survivor 4 split into proofs at the APB unit (cmd_write compared only with
# cmd_valid) and at the two units that read cmd_write (each ignores it while
# its cmd_valid is low): fails at the APB unit, kept as a listed miss
mutant-prove-write-bit:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove_write_bit.json --out $(MUTANT_PROVE_DIR)_write_bit --jobs 6

# The APB part of survivor 4 again, with the APB unit inside the reset
# controller and block gate of pnt and at least one clk edge between two pclk
# edges (tests/cases/mutant_apb_env.sv). Under a minute; runs in make ci.
mutant-prove-apb-env:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove_apb_env.json --out $(MUTANT_PROVE_DIR)_apb_env --jobs 3

# The same proof with the clock rule lifted must fail
mutant-prove-apb-env-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MUTANT_PROVE) --table tests/cases/mutant_prove_apb_env_bad.json --out $(MUTANT_PROVE_DIR)_apb_env_bad --jobs 1 \
	  > $(MUTANT_PROVE_DIR)_apb_env_bad.log 2>&1; then \
	  echo "mutant proof: free_clock_ratio PASSED, a fault of the proof"; exit 1; \
	else echo "mutant proof: free_clock_ratio failed as it must: $$(grep FAIL $(MUTANT_PROVE_DIR)_apb_env_bad.log | head -n 1)"; fi

# Survivors 7, 15 and 24 at pnt with the units that their reasons do not rest
# on cut out as boxes: fails (undecided), kept as a listed miss
mutant-prove-cut:
	$(MUTANT_PROVE) --table tests/cases/mutant_prove_cut.json --out $(MUTANT_PROVE_DIR)_cut --jobs 4

# A change that reaches a port, listed as a survivor, must make the proof fail
mutant-prove-bad:
	@if $(MUTANT_PROVE) --table tests/cases/mutant_prove_bad.json --out $(MUTANT_PROVE_DIR)_bad --jobs 1 \
	  > $(MUTANT_PROVE_DIR)_bad.log 2>&1; then \
	  echo "mutant proof: claimed_equivalent PASSED, a fault of the proof"; exit 1; \
	else echo "mutant proof: claimed_equivalent failed as it must: $$(grep FAIL $(MUTANT_PROVE_DIR)_bad.log | head -n 1)"; fi

# ---------------------------------------------------------------------------
# Gate-only changes: for each survivor that moves only a clock gate's
# schedule, the fanout of the site that its change writes, followed through
# every cell of the flattened RTL, must end only at clock-gate ENA or SE pins;
# each control's fanout must reach an output. Seconds; runs in make ci.

GATE_ONLY_DIR := $(CHECKS_DIR)/gate_only
GATE_ONLY = $(PYTHON) tests/mutants/gate_only.py --design design.json

.PHONY: gate-mutants gate-mutants-bad

gate-mutants:
	$(GATE_ONLY) --table tests/cases/mutant_gate_only.json --out $(GATE_ONLY_DIR)

# Each bad table must make the check fail
gate-mutants-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in port site; do \
	  if $(GATE_ONLY) --table tests/cases/mutant_gate_only_bad_$$case.json --out $(GATE_ONLY_DIR)_bad_$$case \
	    > $(GATE_ONLY_DIR)_bad_$$case.log 2>&1; then \
	    echo "gate-only check: bad_$$case PASSED, a fault of the check"; exit 1; \
	  elif grep -q "netlist was not written" $(GATE_ONLY_DIR)_bad_$$case.log; then \
	    echo "gate-only check: bad_$$case failed before its entry was judged, a fault of the setup"; exit 1; \
	  else echo "gate-only check: bad_$$case failed as it must: $$(grep FAIL $(GATE_ONLY_DIR)_bad_$$case.log | head -n 1)"; fi; \
	done

# ---------------------------------------------------------------------------
# Counter clears against events of their own clk cycle: a checker bound into
# the sequencer follows the four counters cycle by cycle over the bench's run of
# the clear at both grades' clk periods, and must see a clear meet an event of
# each counter. The design's runs hold the counters to the same checker, where
# no clear need meet an event.

CLEAR_RACE_DIR := $(CHECKS_DIR)/clear_race
CLEAR_RACE = $(PYTHON) tests/clear/run_clear.py --design $(CHECK_DESIGN) \
	--simulate "$(SIM_RUN) $(SIM_TOP) pnt_tb $(BENCH_INCLUDE)" --models $(RTL_MODELS)
CLEAR_RACE_PERIOD_1200 = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/pnt_1200.json'))['clocks'][0]['period_ns'])")

.PHONY: clear-race clear-race-bad

clear-race:
	$(CLEAR_RACE) --out $(CLEAR_RACE_DIR) --design-runs \
	  --runs "+test=clear" "+test=clear +period_ns=$(CLEAR_RACE_PERIOD_1200)"

# A copy of the RTL in which the clear wins over the event must fail with a
# mismatch of every counter, and a run without clears must fail for want of one
CLEAR_RACE_BAD_DIR := $(CHECKS_DIR)/clear_race_bad
CLEAR_RACE_BAD_RTL = $(patsubst rtl/%,$(CLEAR_RACE_BAD_DIR)/src/rtl/%,$(DESIGN_FILES))
CLEAR_RACE_COUNTERS := DROP_COUNT ABANDON_COUNT TAG_COUNT LOG_DROP_COUNT

clear-race-bad:
	@rm -rf $(CLEAR_RACE_BAD_DIR) && mkdir -p $(CLEAR_RACE_BAD_DIR)/src && cp -r rtl $(CLEAR_RACE_BAD_DIR)/src/
	@patch -s -d $(CLEAR_RACE_BAD_DIR)/src -p1 --no-backup-if-mismatch < tests/cases/clear_wins.patch \
	  || { echo "clear-race-bad: FAIL, tests/cases/clear_wins.patch does not apply"; exit 1; }
	@echo "clear-race-bad: run of the clear on a copy in which the clear wins"
	@if $(CLEAR_RACE) --rtl $(CLEAR_RACE_BAD_RTL) --out $(CLEAR_RACE_BAD_DIR)/wins --runs "+test=clear" \
	  > $(CLEAR_RACE_BAD_DIR)/wins.log 2>&1; then \
	  echo "clear-race-bad: FAIL, the copy passed"; exit 1; fi
	@grep -h "^CLEAR-RACE\|^BENCH" $(CLEAR_RACE_BAD_DIR)/wins/*.log
	@for counter in $(CLEAR_RACE_COUNTERS); do \
	  grep -q "^CLEAR-RACE MISMATCH: cycle [0-9]*: $$counter is 0 after a clear with an event of step" \
	    $(CLEAR_RACE_BAD_DIR)/wins/*.log \
	  || { echo "clear-race-bad: FAIL, no mismatch of $$counter on the copy"; exit 1; }; \
	done
	@echo "clear-race-bad: run of the registers, with no clear that meets an event"
	@if $(CLEAR_RACE) --out $(CLEAR_RACE_BAD_DIR)/unmet --runs "+test=regs" > $(CLEAR_RACE_BAD_DIR)/unmet.log 2>&1; then \
	  echo "clear-race-bad: FAIL, a run without clears passed"; exit 1; fi
	@grep -h "^CLEAR-RACE FAIL\|^BENCH" $(CLEAR_RACE_BAD_DIR)/unmet/*.log
	@for counter in $(CLEAR_RACE_COUNTERS); do \
	  grep -q "^CLEAR-RACE FAIL: no clear of $$counter met an event" $(CLEAR_RACE_BAD_DIR)/unmet/*.log \
	  || { echo "clear-race-bad: FAIL, $$counter not reported as unmet"; exit 1; }; \
	done
	@echo "clear-race-bad: PASS, the check failed on both bad inputs for the expected reason"

# ---------------------------------------------------------------------------
# Unit testbench of the APB side and the log, with a stand-in for the core

APB_LOG_DIR := $(CHECKS_DIR)/apb_log
APB_LOG_FILES ?= tests/unit/apb_log_tb.f

.PHONY: apb-log-unit apb-log-unit-bad

apb-log-unit:
	@mkdir -p $(APB_LOG_DIR)
	@echo "apb-log-unit: running the unit testbench from $(APB_LOG_FILES)"
	@timeout 300 $(SIM_RUN) $(SIM_TOP) apb_log_tb -f $(APB_LOG_FILES) > $(APB_LOG_DIR)/apb_log.log 2>&1; \
	  status=$$?; grep -E "^\[|^BENCH" $(APB_LOG_DIR)/apb_log.log | sed 's/^/  /'; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(APB_LOG_DIR)/apb_log.log && ! grep -q "ERROR" $(APB_LOG_DIR)/apb_log.log \
	  || { echo "apb-log-unit: FAIL (exit status $$status), see $(APB_LOG_DIR)/apb_log.log"; exit 1; }
	@echo "apb-log-unit: PASS"

# Copies of the APB unit with the version-3 ID and with read-only counters must
# each fail the unit testbench with the expected error
APB_LOG_BAD_TARGETS := apb-log-unit-bad-id apb-log-unit-bad-counters
apb-log-unit-bad-id: APB_LOG_BAD_EDIT = s/pnt_tie_low  u_id_bit0/pnt_tie_high u_id_bit0/; s/pnt_tie_low  u_id_bit1/pnt_tie_high u_id_bit1/; s/pnt_tie_high u_id_bit2/pnt_tie_low  u_id_bit2/
apb-log-unit-bad-id: APB_LOG_BAD_REASON = ERROR: read 000 gave [0-9a-f]*3 err 0 after 0 waits, expected [0-9a-f]*4
apb-log-unit-bad-counters: APB_LOG_BAD_EDIT = s/(apb_pwrite & (hit_counter | hit_basis_wdata_hi))/(apb_pwrite \& hit_basis_wdata_hi)/
apb-log-unit-bad-counters: APB_LOG_BAD_REASON = ERROR: clear of 010 with 00000000 gave err 1

.PHONY: $(APB_LOG_BAD_TARGETS)

apb-log-unit-bad: $(APB_LOG_BAD_TARGETS)

$(APB_LOG_BAD_TARGETS): apb-log-unit-bad-%:
	@rm -rf $(APB_LOG_DIR)_bad_$* && mkdir -p $(APB_LOG_DIR)_bad_$*
	@sed "$(APB_LOG_BAD_EDIT)" rtl/pnt_apb.sv > $(APB_LOG_DIR)_bad_$*/pnt_apb.sv
	@! cmp -s rtl/pnt_apb.sv $(APB_LOG_DIR)_bad_$*/pnt_apb.sv \
	  || { echo "apb-log-unit-bad: FAIL, the copy for $* was not changed"; exit 1; }
	@sed 's|^rtl/pnt_apb.sv$$|$(APB_LOG_DIR)_bad_$*/pnt_apb.sv|' $(APB_LOG_FILES) > $(APB_LOG_DIR)_bad_$*/apb_log_tb.f
	@grep -q "_bad_$*/pnt_apb.sv" $(APB_LOG_DIR)_bad_$*/apb_log_tb.f \
	  || { echo "apb-log-unit-bad: FAIL, the file list of $* does not name the copy"; exit 1; }
	@if $(MAKE) --no-print-directory apb-log-unit APB_LOG_DIR=$(APB_LOG_DIR)_bad_$* \
	  APB_LOG_FILES=$(APB_LOG_DIR)_bad_$*/apb_log_tb.f > $(APB_LOG_DIR)_bad_$*/check.log 2>&1; then \
	  echo "apb-log-unit-bad: the copy for $* PASSED, a fault of the testbench"; exit 1; fi
	@grep -m 1 -e '$(APB_LOG_BAD_REASON)' $(APB_LOG_DIR)_bad_$*/apb_log.log \
	  || { echo "apb-log-unit-bad: FAIL, the copy for $* failed for another reason, see $(APB_LOG_DIR)_bad_$*/apb_log.log"; exit 1; }
	@echo "apb-log-unit-bad: $* failed as it must, with $$(grep -c ERROR $(APB_LOG_DIR)_bad_$*/apb_log.log) errors"
