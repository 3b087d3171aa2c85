# After the floorplan

# Swap the flops for scan flops
source $::env(PNT_FLOW_DIR)/scan_swap.tcl
