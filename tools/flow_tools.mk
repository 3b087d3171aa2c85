# Tools behind the layout flow

# Place and route, in OpenROAD's commands
export OPENROAD_EXE := $(shell command -v laypnr)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)

# Pictures and other open steps
OPENROAD_GUI := $(shell command -v openroad)

# Clock tree: the router's tree builder trades skew for slack unless a bound is
# given, so the bound goes in with the stock options, which these replace
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

# Routing layers of single nets, in the router's own command
export PNT_NET_LAYERS_TCL := $(PROJECT_ROOT)/tools/net_layers.tcl

# Hold repair that pads only the ends under the margin, with nothing kept in hand
export PNT_HOLD_MISSED_ONLY := -hold_missed_only
