# Functional ECO on the routed layout of a grade

ECO_PATCH := $(PROJECT_ROOT)/eco/$(ECO).patch
ECO_SCRIPT := $(PROJECT_ROOT)/eco/$(ECO).tcl
ECO_SOURCES := $(PROJECT_ROOT)/$(SOURCE_ROOT)
BASE_FLOW_BUILD := $(PROJECT_ROOT)/$(BASE_GRADE_DIR)/flow
BASE_RESULTS := $(BASE_FLOW_BUILD)/results/asap7/pnt/base

# Patched copy of the released RTL and testbench, made again when either or the patch
# changes. The copy's testbench includes its own parts by their path from the project,
# since one simulator looks in the working folder before the include folders.
ECO_SOURCE_INPUTS := $(ECO_PATCH) $(PROJECT_ROOT)/eco/eco.mk $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.sv))
ECO_SOURCE_STEPS = \
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && \
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SOURCES)/ && \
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
	$(FLOW_MK_DIR)/hooks/pre_final_report.tcl $(FLOW_MK_DIR)/hooks/post_final_report.tcl $(FLOW_MK_DIR)/picture.tcl
ECO_LAYOUT_STEPS = \
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects && \
	mkdir -p $(RESULTS) && \
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/eco_start.odb && \
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/eco_start.sdc && \
	cp $(BASE_RESULTS)/6_final.spef $(RESULTS)/eco_start.spef && \
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc && \
	cp $(BASE_FLOW_BUILD)/floorplan_gen.tcl $(BASE_FLOW_BUILD)/scan_chains.txt \
	  $(BASE_FLOW_BUILD)/power_sources.toml $(FLOW_BUILD)/ && \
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
	magick $(FLOW_BUILD)/layout_full.png -resize x600 -colors 64 $(FLOW_BUILD)/layout.png

final: base-final
	$(call stage,final,$(ECO_LAYOUT_INPUTS),ECO_LAYOUT_STEPS)

