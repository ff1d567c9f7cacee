# Global-route capacity before routing
#
# Run r05's detailed router left most of its markers on M2 (eolKeepOut, end-of-line spacing and
# shorts next to pins), with M5 and M7 under 3% used. Reserve more of M2 for pin access and less
# of the upper layers, so that global routing moves long wires up before the detailed router
# starts. The placer does not read these; they are set after the tree.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
