# Functional ECO on the routed layout of a grade

ECO_PATCH := $(PROJECT_ROOT)/eco/$(ECO).patch
ECO_SCRIPT := $(PROJECT_ROOT)/eco/$(ECO).tcl
ECO_SOURCES := $(PROJECT_ROOT)/$(SOURCE_ROOT)
BASE_FLOW_BUILD := $(PROJECT_ROOT)/$(BASE_GRADE_DIR)/flow
BASE_RESULTS := $(BASE_FLOW_BUILD)/results/asap7/pnt/base

# Patched copy of the released RTL and testbench, made again when either or the patch
# changes. The copy's testbench includes its own parts by their path from the project,
# since one simulator looks in the working folder before the include folders.
ECO_PATCHED_DOCS := $(addprefix $(PROJECT_ROOT)/,$(shell sed -n 's|^+++ b/\(doc/[^[:space:]]*\).*|\1|p' $(ECO_PATCH)))
ECO_SOURCE_INPUTS := $(ECO_PATCH) $(PROJECT_ROOT)/eco/eco.mk $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv \
	$(PROJECT_ROOT)/tb/models/*.sv) $(ECO_PATCHED_DOCS))
ECO_SOURCE_STEPS = \
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && \
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/doc $(ECO_SOURCES)/ && \
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
	! find $(ECO_SOURCES) -name '*.rej' | grep -q . && \
	sed -i 's|`include "tb/|`include "$(SOURCE_ROOT)/tb/|' $(ECO_SOURCES)/tb/pnt_tb.sv

.PHONY: eco-sources base-final
eco-sources:
	@mkdir -p $(ECO_SOURCES)
	@hash=$$(cat $(ECO_SOURCE_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_SOURCES)/patched.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco-sources: inputs unchanged, copy kept"; \
	else \
	  echo "eco-sources: patching a copy with eco/$(ECO).patch"; \
	  ( $(ECO_SOURCE_STEPS) ) && echo $$hash > $(ECO_SOURCES)/patched.stamp; \
	fi; \
	test -f $(ECO_SOURCES)/patched.stamp

$(RTL_FILES): eco-sources ;

# The grade's released layout, which the change starts from
base-final:
	$(MAKE) --no-print-directory final ECO=

# The change on the routed layout, then the flow's final steps on the result
ECO_LAYOUT_INPUTS := $(BASE_FLOW_BUILD)/final.stamp $(ECO_SCRIPT) $(PROJECT_ROOT)/eco/eco.mk \
	$(wildcard $(PROJECT_ROOT)/eco/$(ECO)_edits_*.tcl) \
	$(FLOW_MK_DIR)/hooks/pre_final_report.tcl $(FLOW_MK_DIR)/hooks/post_final_report.tcl $(FLOW_MK_DIR)/picture.tcl
ECO_LAYOUT_STEPS = \
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects && \
	mkdir -p $(RESULTS) && \
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/eco_start.odb && \
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/eco_start.sdc && \
	cp $(BASE_RESULTS)/6_final.spef $(RESULTS)/eco_start.spef && \
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc && \
	cp $(BASE_FLOW_BUILD)/floorplan_gen.tcl $(BASE_FLOW_BUILD)/scan_chains.txt \
	  $(BASE_FLOW_BUILD)/power_sources.toml $(BASE_FLOW_BUILD)/spares_inserted.csv \
	  $(BASE_FLOW_BUILD)/edge_straps.tsv $(FLOW_BUILD)/ && \
	mkdir -p $(FLOW_BUILD)/logs/asap7/pnt/base && \
	cp $(BASE_FLOW_BUILD)/logs/asap7/pnt/base/6_1_fill.log $(FLOW_BUILD)/logs/asap7/pnt/base/ && \
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=$(ECO) && \
	cp $(RESULTS)/eco_start.sdc $(RESULTS)/6_1_fill.sdc && \
	$(ORFS) do-6_final.sdc do-6_report do-gds && \
	cp $(RESULTS)/6_final.def $(FLOW_BUILD)/pnt_final.def && \
	cp $(RESULTS)/6_final.gds $(FLOW_BUILD)/pnt_final.gds && \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	DEF_FILE=$(FLOW_BUILD)/pnt_final.def IMAGE_FILE=$(FLOW_BUILD)/layout_full.png IMAGE_WIDTH=800 IMAGE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_GUI) -no_init -exit $(FLOW_MK_DIR)/picture.tcl && \
	$(SPARE_CHECK) --stage final --def $(FLOW_BUILD)/pnt_final.def \
	  --write-list $(FLOW_BUILD)/pnt_spares.csv && \
	magick $(FLOW_BUILD)/layout_full.png -resize x600 -colors 64 $(FLOW_BUILD)/layout.png

final: base-final
	$(call stage,final,$(ECO_LAYOUT_INPUTS),ECO_LAYOUT_STEPS)


# Plan of the change: the probe copy of the patched RTL holds a register on each term
# that the change needs, and the planning script finds the released netlist's nets by
# their function and picks the spares. The plan is committed, and this check builds it
# again from the released layout and compares.
ECO_PLANNER := $(PROJECT_ROOT)/eco/$(ECO)_plan.py
ECO_PLAN := $(PROJECT_ROOT)/eco/$(ECO)_edits_$(GRADE).tcl
ECO_PLAN_DIR := $(PROJECT_ROOT)/$(GRADE_DIR)/plan
ECO_PLAN_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_*.lib*))

$(PROBE_DIR)/patched.stamp: $(ECO_SOURCE_INPUTS) $(PROJECT_ROOT)/eco/$(ECO)_probe.patch
	$(MAKE) --no-print-directory eco-sources
	rm -rf $(PROBE_DIR)/rtl && mkdir -p $(PROBE_DIR)
	cp -r $(ECO_SOURCES)/rtl $(PROBE_DIR)/rtl
	patch -d $(PROBE_DIR) -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/eco/$(ECO)_probe.patch
	touch $@

.PHONY: eco-plan eco-plan-bad
eco-plan: $(PROBE_DIR)/synth/pnt.v
	$(MAKE) --no-print-directory base-final
	mkdir -p $(ECO_PLAN_DIR)
	python3 $(ECO_PLANNER) --netlist $(BASE_RESULTS)/6_final.v --probe $(PROBE_DIR)/synth/pnt.v \
	  --def $(BASE_FLOW_BUILD)/pnt_final.def --spares $(BASE_FLOW_BUILD)/pnt_spares.csv \
	  --chains $(BASE_FLOW_BUILD)/scan_chains.txt --liberty $(ECO_PLAN_LIBERTY) --grade $(GRADE) \
	  --out $(ECO_PLAN_DIR)/$(notdir $(ECO_PLAN)) > $(ECO_PLAN_DIR)/plan.log 2>&1 \
	  || { cat $(ECO_PLAN_DIR)/plan.log; echo "eco plan: FAIL, the planning script stopped"; exit 1; }
	$(MAKE) --no-print-directory eco-plan-compare ECO_PLAN_BUILT=$(ECO_PLAN_DIR)/$(notdir $(ECO_PLAN))

.PHONY: eco-plan-compare
eco-plan-compare:
	@if cmp -s $(ECO_PLAN) $(ECO_PLAN_BUILT); then \
	  echo "eco plan: PASS, $(notdir $(ECO_PLAN)) is built again exactly from the released layout"; \
	else \
	  diff $(ECO_PLAN) $(ECO_PLAN_BUILT) | head -20; \
	  echo "eco plan: FAIL, $(ECO_PLAN_BUILT) differs from $(notdir $(ECO_PLAN))"; exit 1; \
	fi

# A plan with one spare swapped must not compare equal
eco-plan-bad:
	mkdir -p $(ECO_PLAN_DIR)
	sed '0,/spare_gate spare_/s/spare_gate spare_\([a-z]\)/spare_gate spare_X\1/' $(ECO_PLAN) > $(ECO_PLAN_DIR)/bad_edits.tcl
	! $(MAKE) --no-print-directory eco-plan-compare ECO_PLAN_BUILT=$(ECO_PLAN_DIR)/bad_edits.tcl \
	  > $(ECO_PLAN_DIR)/bad.log 2>&1 || { echo "eco plan: FAIL, a changed plan compared equal"; exit 1; }
	grep "eco plan: FAIL" $(ECO_PLAN_DIR)/bad.log
	echo "eco plan: the changed plan failed the comparison, as it must"
