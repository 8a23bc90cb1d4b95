# Routing layers of the nets that the ECO stage rewires (eco_net_names),
# with the router's own per-net layer command.
set_net_routing -layers $::env(ECO_LAYERS) [get_nets $eco_net_names]
