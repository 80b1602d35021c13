# The ring's 48 wires to partition 0 run up the 20 um west margin, where the
# shared derating left too few vertical tracks, so one ring net crossed the
# partition (51 of the 52 edges over capacity in run top-r3). The top is
# sparse, so Metal2 and every layer from Metal4 up keep more of their tracks
# than the partition's, in global route and in the ECO stage. A region adjustment
# over the margin alone made FastRoute route over partition 0 instead
# (2,396 edges over).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
