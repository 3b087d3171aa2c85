# Layout of pnt

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_MK_DIR)/..)
include $(PROJECT_ROOT)/tools/flow_tools.mk
include $(FLOW_MK_DIR)/grade.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/$(GRADE_DIR)/flow
NETLIST ?= $(PROJECT_ROOT)/$(GRADE_DIR)/synth/pnt.v
SDC ?= $(PROJECT_ROOT)/constraints/pnt_func.sdc
FLOW_THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(FLOW_BUILD)/results/asap7/pnt/base
REPORTS := $(FLOW_BUILD)/reports/asap7/pnt/base
SLOW_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_*.lib*))
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The platform sets its own list, so the flop without a scan twin is added here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# A grade with an SLVT margin reads the SLVT views at every stage and bars them from new
# cells. Global placement and the repair after the tree still swap thresholds on failing
# paths and reach SLVT that way (1,050 SLVT cells on the final netlist of pnt_1200), so
# SLVT is counted on the final netlist and the equivalence check gets the SLVT views.
SLVT_MARGIN := $(call grade_field,slvt_margin)
ifeq ($(SLVT_MARGIN),)
$(error no slvt_margin for grade $(GRADE) in $(GRADE_TABLE))
endif
ifneq ($(SLVT_MARGIN),0)
DONT_USE += *_ASAP7_75t_SL
CELL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_VT := ASAP7_USE_VT="LVT RVT SLVT"
SLVT_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*))
endif

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" $(GRADE_VT)

# Inputs of each stage; a stage runs again only when their content changes
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(GRADE_TABLE) $(FLOW_MK_DIR)/config.mk $(FLOW_MK_DIR)/floorplan.py \
	$(FLOW_MK_DIR)/floorplan.tcl $(FLOW_MK_DIR)/tapcell.tcl $(FLOW_MK_DIR)/pdn.tcl $(FLOW_MK_DIR)/edge_straps.tcl \
	$(FLOW_MK_DIR)/scan_swap.tcl $(FLOW_MK_DIR)/hooks/post_floorplan.tcl $(FLOW_MK_DIR)/wire_rc.tcl \
	$(FLOW_MK_DIR)/hooks/post_pdn.tcl $(FLOW_MK_DIR)/flow.mk $(PROJECT_ROOT)/tools/flow_tools.mk
GLOBAL_PLACE_INPUTS := $(FLOW_BUILD)/floorplan.stamp $(FLOW_MK_DIR)/scan_stitch.tcl $(FLOW_MK_DIR)/port_buffers.tcl \
	$(FLOW_MK_DIR)/tx_path.tcl $(FLOW_MK_DIR)/spares.tcl $(FLOW_MK_DIR)/hooks/post_global_place.tcl
PLACE_INPUTS := $(FLOW_BUILD)/global_place.stamp $(FLOW_MK_DIR)/hooks/post_detail_place.tcl \
	$(FLOW_MK_DIR)/vt_swap.tcl $(FLOW_MK_DIR)/picture.tcl
CTS_INPUTS := $(FLOW_BUILD)/place.stamp $(FLOW_MK_DIR)/hooks/post_cts.tcl $(FLOW_MK_DIR)/clock_report.tcl \
	$(PROJECT_ROOT)/constraints/pnt_shift.sdc \
	$(FLOW_MK_DIR)/macro_clocks.tcl $(FLOW_MK_DIR)/tx_clock.tcl $(GRADE_TABLE)
ROUTE_INPUTS := $(FLOW_BUILD)/cts.stamp $(FLOW_MK_DIR)/hooks/pre_global_route.tcl $(FLOW_MK_DIR)/tx_ports.tcl
ECO_INPUTS := $(FLOW_BUILD)/route.stamp $(FLOW_MK_DIR)/eco.tcl $(FLOW_MK_DIR)/tx_ports.tcl
FINAL_INPUTS := $(FLOW_BUILD)/eco.stamp $(FLOW_MK_DIR)/hooks/pre_final_report.tcl \
	$(FLOW_MK_DIR)/hooks/post_final_report.tcl $(FLOW_MK_DIR)/picture.tcl \
	$(PROJECT_ROOT)/scripts/spare_check.py $(PROJECT_ROOT)/scripts/spare_picture.py

# Run stage $(1) with inputs $(2) and the commands in variable $(3), unless its stamp matches
define stage
	@mkdir -p $(FLOW_BUILD)
	@hash=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, stage kept"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(FLOW_BUILD)/$(1).stamp; \
	  ( $($(3)) ) && echo $$hash > $(FLOW_BUILD)/$(1).stamp; \
	fi; \
	test -f $(FLOW_BUILD)/$(1).stamp
endef

FLOORPLAN_STEPS = \
	python3 $(FLOW_MK_DIR)/floorplan.py --netlist $(NETLIST) --liberty $(SLOW_LIBERTY) \
	  --macro-lef $(MACRO_LEFS) --tcl $(FLOW_BUILD)/floorplan_gen.tcl --make $(FLOW_BUILD)/floorplan.mk && \
	mkdir -p $(RESULTS) && \
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && \
	$(ORFS) do-1_synth do-floorplan

GLOBAL_PLACE_STEPS = \
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The picture is drawn large, since cells of about a pixel are left out, and then reduced
PLACE_STEPS = \
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	DEF_FILE=$(FLOW_BUILD)/pnt_placed.def IMAGE_FILE=$(FLOW_BUILD)/placement_full.png IMAGE_WIDTH=800 \
	QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_GUI) -no_init -exit $(FLOW_MK_DIR)/picture.tcl && \
	magick $(FLOW_BUILD)/placement_full.png -resize x800 -colors 64 $(FLOW_BUILD)/placement.png

CTS_STEPS = $(ORFS) do-4_1_cts do-4_cts

ROUTE_STEPS = $(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

ECO_STEPS = $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The final layout goes to sign-off as DEF, since sign-off can't read the router's database
FINAL_STEPS = \
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	cp $(RESULTS)/6_final.def $(FLOW_BUILD)/pnt_final.def && \
	cp $(RESULTS)/6_final.gds $(FLOW_BUILD)/pnt_final.gds && \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	DEF_FILE=$(FLOW_BUILD)/pnt_final.def IMAGE_FILE=$(FLOW_BUILD)/layout_full.png IMAGE_WIDTH=800 IMAGE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_GUI) -no_init -exit $(FLOW_MK_DIR)/picture.tcl && \
	$(SPARE_CHECK) --stage final --def $(FLOW_BUILD)/pnt_final.def --write-list $(FLOW_BUILD)/pnt_spares.csv && \
	python3 $(PROJECT_ROOT)/scripts/spare_picture.py --picture $(FLOW_BUILD)/layout_full.png \
	  --def $(FLOW_BUILD)/pnt_final.def --spares $(FLOW_BUILD)/pnt_spares.csv --lef $(SPARE_LEFS) \
	  --out $(FLOW_BUILD)/layout_spares.png && \
	magick $(FLOW_BUILD)/layout_spares.png -resize x600 -colors 64 $(FLOW_BUILD)/layout.png

.PHONY: floorplan global-place place cts route eco final ci-place check-floorplan placed-timing final-timing vt-trial ir-estimate clean-flow

floorplan:
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),FLOORPLAN_STEPS)

global-place: floorplan
	$(call stage,global_place,$(GLOBAL_PLACE_INPUTS),GLOBAL_PLACE_STEPS)

place: global-place
	$(call stage,place,$(PLACE_INPUTS),PLACE_STEPS)

cts: place
	$(call stage,cts,$(CTS_INPUTS),CTS_STEPS)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),ROUTE_STEPS)

eco: route
	$(call stage,eco,$(ECO_INPUTS),ECO_STEPS)

ifeq ($(ECO),)
final: eco
	$(call stage,final,$(FINAL_INPUTS),FINAL_STEPS)
else
include $(PROJECT_ROOT)/eco/eco.mk
endif

# Continuous integration stops after global placement and checks the floorplan there
ci-place: global-place
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/pnt_global_place.def \
	  --config $(FLOW_MK_DIR)/config.mk --figures $(FLOW_BUILD)/floorplan_gen.tcl --lef $(MACRO_LEFS)

check-floorplan:
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/pnt_placed.def \
	  --config $(FLOW_MK_DIR)/config.mk --figures $(FLOW_BUILD)/floorplan_gen.tcl --lef $(MACRO_LEFS)

# Setup by unit, with the slack histogram, on the placed and on the final design
placed-timing: place
	TIMING_STAGE=place $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/unit_timing.tcl RUN_LOG_NAME_STEM=place_timing

final-timing: final
	TIMING_STAGE=final $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/unit_timing.tcl RUN_LOG_NAME_STEM=final_timing

# SLVT on the combinational cells of the placed paths under VT_MARGIN ps, and the leakage that it adds
VT_MARGIN ?= 10
VT_ROUNDS ?= 4
vt-trial: place
	VT_MARGIN=$(VT_MARGIN) VT_ROUNDS=$(VT_ROUNDS) $(ORFS) ASAP7_USE_VT="LVT RVT SLVT" \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/vt_trial.tcl RUN_LOG_NAME_STEM=vt_trial
	for corner in TT SS; do \
	  python3 $(PROJECT_ROOT)/scripts/vt_leakage.py --swaps $(REPORTS)/vt_trial_swaps.txt \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --corner $$corner || exit 1; \
	done

# Drop estimate on the placed design with estimated power
ir-estimate: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate

clean-flow:
	rm -rf $(FLOW_BUILD)

# Hand-off views for the top level
include $(FLOW_MK_DIR)/handoff.mk

# Spare cells
include $(FLOW_MK_DIR)/spares.mk
