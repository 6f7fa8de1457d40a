# Layer adjustments
#
# The center channel carries the gain and update buses between the two slice
# rows. At the platform's 0.25 on every layer, the buffers of the global
# route's repair overflowed it by one or two tracks (GRT-0116, run top-route b)
# while the die as a whole used 8%. M2 and M3 keep 0.25 for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
