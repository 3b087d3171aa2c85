# After global placement

# Stitch the scan chains by location
source $::env(PNT_FLOW_DIR)/scan_stitch.tcl

# Restore the input port buffers
source $::env(PNT_FLOW_DIR)/port_buffers.tcl

# Take the repeaters off the transmit crossing
source $::env(PNT_FLOW_DIR)/tx_path.tcl

# Add the spare cells and place the version ties, after the chains are stitched
source $::env(PNT_FLOW_DIR)/spares.tcl

# Write the placed layout for the floorplan check
write_def $::env(WORK_HOME)/pnt_global_place.def
