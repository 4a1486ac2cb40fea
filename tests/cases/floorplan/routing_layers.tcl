# Expect: routing_layers. The flow's settings allow signals on M8.
set ::env(MAX_ROUTING_LAYER) M8
