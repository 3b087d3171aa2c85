# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)

# Time the block as its neighbours see it, from constraints without the port drivers,
# which the timing model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $out/pnt_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# Write the timing model and parasitics of this corner
write_timing_model -corner $corner $out/pnt_$corner.lib
file copy -force $::env(RESULTS_DIR)/6_final.spef $out/pnt_$corner.spef
puts "handoff: pnt_$corner.lib and pnt_$corner.spef written"

# Write the abstract, the netlist with its scan chains and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pnt.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/pnt.v
  write_sdc -no_timestamp $out/pnt.sdc
  puts "handoff: pnt.lef, pnt.v and pnt.sdc written"
}
