# routing layers of single nets, which OpenROAD's set_routing_layers gives
# only by class of net
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
