# ==============================================================================
# hooks.tcl
# Layout tool commands that the flow calls by name
# ==============================================================================

# Layer range of given nets, which the routers keep to
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers {*}$nets
}
