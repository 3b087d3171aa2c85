# After global placement

# Stitch the scan chains by location
source $::env(PNT_FLOW_DIR)/scan_stitch.tcl

# Write the placed layout for the floorplan check
write_def $::env(WORK_HOME)/pnt_global_place.def
