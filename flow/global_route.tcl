source $::env(MSU_FLOW_DIR)/rules.tcl

# ROUTING LAYERS
# Timing repair here sees every net on M2 to M7. The clock nets are given their
# own layers when the detailed-route stage starts (detail_route.tcl): held to
# M6 and M7 from the start of this stage, with the tree's double-spacing rule,
# the trunk nets at the update queue's clock gates did not converge in 12
# passes (usage 204 against capacity 23).
set_routing_layers -signal M2-M7 -clock M2-M7
# M2 and M3 carried most of the wire in grt-1 (39% and 48% used) and left
# 21,382 violations after the first detailed-route pass, nearly all on them,
# so the global router is given less of them and more of M4 and above.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
