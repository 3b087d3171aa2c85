# Hand-off views of the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_DIR)
set work $out/work
set spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# Time the block as its neighbours see it
# The constraints leave out the port drivers, which the timing model would
# otherwise count into every arc. The parasitics are read again after the
# constraints, since a load set after them is timed wrongly until then.
set corner $::env(CORNERS)
read_spef $spef
read_sdc $work/pnt_views.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Record the mean clock arrival at the registers of this corner
set figures [open $work/clocks_$corner.txt w]
foreach clock {clk pclk} {
  puts $figures [format "clock %s corner %s mean_arrival_ps %.1f" $clock $corner [mean_clock_arrival $clock]]
}
close $figures

# Write the timing model of this corner
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name pnt_$corner $out/pnt_$corner.lib
puts "handoff: pnt_$corner.lib written"
if {$corner ne "slow"} {
  exit
}

# Write the netlist without fill, tap and decap cells
write_verilog -remove_cells [find_physical_only_masters] $out/pnt.v
puts "handoff: pnt.v written"

# Abstract: signal pins from the router's writer, supply pins and obstructions by script
write_abstract_lef -bloat_occupied_layers $work/pnt_abstract.lef
source $::env(HANDOFF_ABSTRACT_SCRIPT)
