# Tools behind the power and drop runs

# Layout sessions, on four threads
POWER_LAYOUT ?= laypnr -threads 4 -exit

# Netlist of a layout database: $(call power_netlist,DATABASE,NETLIST)
power_netlist = NETLIST_ODB=$(1) NETLIST_OUT=$(2) laypnr -exit tools/write_netlist.tcl

# Testbench on the RTL, which gives the windows of the runs
POWER_RTL_BUILD ?= poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

# Testbench on the netlist, with the harness that writes the activity of a window.
# The real Verilator stops on this netlist with an internal fault in V3Localize.
POWER_SIM_BUILD ?= poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore -j 4 \
	-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-assign unique --x-initial unique

# Hierarchy of the testbench's design in the activity file that the harness writes
POWER_SCOPE ?= TOP/pnt_tb/dut

# Hierarchy of the partial-load stimulus's design in its activity files
POWER_PARTIAL_SCOPE ?= TOP/pnt_partial_tb/dut

# The partial-load stimulus is built under the testbench's class name, which the harness includes
POWER_PARTIAL_PREFIX ?= --prefix Vpnt_tb
