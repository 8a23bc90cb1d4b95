# ECO ROUTING
# Per-net routing layers for the ECO stage, which the router keeps in a
# command of its own.
ECO_ROUTING_HOOK := tools/eco_routing.tcl
export ECO_ROUTING_HOOK
