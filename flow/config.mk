# Layout settings for pnt

export PNT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PNT_FLOW_DIR)/..)

export DESIGN_NAME = pnt
export DESIGN_NICKNAME = pnt
export PLATFORM = asap7

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/pnt.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/pnt_func.sdc

# Libraries, slow corner for timing
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Macros: buffers and basis tables, and the coefficient log
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan, sized from the netlist by floorplan.py
-include $(WORK_HOME)/floorplan.mk
export FLOORPLAN_FIGURES = $(WORK_HOME)/floorplan_gen.tcl
export MACRO_PLACEMENT_TCL = $(PNT_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(PNT_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(PNT_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROW_WIDTH = 14

# The flow passes the halos to the floorplan alone; the spare cells keep out of them too
export PNT_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SCAN_CHAINS = 8
export SCAN_PCLK_CHAINS = 1

# Clock tree, with the ports timed again from its mean arrival before repair
export LAYER_PARASITICS_FILE = $(PNT_FLOW_DIR)/wire_rc.tcl
export PNT_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# Repair aims a fifth inside the slew and load limits, which extracted wires can use up
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global and detailed routing
export SKIP_INCREMENTAL_REPAIR = 0

# Hooks: scan swap after the floorplan, stitch after global placement
export POST_FLOORPLAN_TCL = $(PNT_FLOW_DIR)/hooks/post_floorplan.tcl
export POST_PDN_TCL = $(PNT_FLOW_DIR)/hooks/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(PNT_FLOW_DIR)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PNT_FLOW_DIR)/hooks/post_detail_place.tcl
export POST_CTS_TCL = $(PNT_FLOW_DIR)/hooks/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PNT_FLOW_DIR)/hooks/pre_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(PNT_FLOW_DIR)/hooks/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(PNT_FLOW_DIR)/hooks/post_final_report.tcl

# Run settings
export SKIP_REPORT_METRICS = 1
export NUM_CORES ?= 4
export OR_SEED = 7
