# Routing layers of single nets

# The router keeps given nets to a range of layers with a command of its own;
# OpenROAD has no per-net range, so the flow reaches it through this proc
proc set_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
