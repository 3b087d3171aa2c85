# Route a change's nets with every other net held

foreach lef $::env(HELD_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set_thread_count $::env(NUM_CORES)

# Route only the regular nets; the held nets are special wiring, which the router
# keeps and routes around
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(HELD_DRC) -or_seed $::env(OR_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_def $::env(ROUTED_DEF)
