# Tools behind the layout flow

# Place and route, in OpenROAD's commands
export OPENROAD_EXE := $(shell command -v laypnr)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)

# Pictures and other open steps
OPENROAD_GUI := $(shell command -v openroad)
