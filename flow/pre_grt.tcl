# Global routing capacity of the horizontal layers M4 and M6
#
# The platform derates every routing layer by 25% in the floorplan stage, and
# the database keeps that for every later global route. With the age compare
# units in the tracker, global routing ended four gcells one track over
# capacity (two on M4, two on M6) after its 30 extra iterations, all in the
# gcell column at x 72.4 to 73.0 um. That column holds a whole M5 strap pair
# (x 72.66 to 72.97 um) with its M2 to M5 via stacks at every row, and it lies
# on the tracker's west edge, where the wires between the tracker and the CW
# side cross. Earlier iterations showed the same column from y 43 to 94 um and
# the strap pair's column at x 115.7 um on the east edge. These two layers
# keep 78% of their tracks instead of 75%, the value the router named in
# GRT-0704; the other layers keep the platform's derating.
foreach layer {M4 M6} {
    set_global_routing_layer_adjustment $layer 0.22
}
