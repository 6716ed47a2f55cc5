# routing layers: signals up to TopMetal1, and the clock trunk, the nets of the
# tree that reach no register or lane, on Metal5 and TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

# Estimates follow the extraction rules from the tree on. On the plain wire
# values the tree was balanced to branches that the global routes then made
# up to 0.9 ns faster, and the top's registers came 0.6 ns ahead of the lanes.
source $::env(ROUTER_ESTIMATES_TCL)
