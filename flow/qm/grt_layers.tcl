# LAYER ADJUSTMENTS
# Detailed routing at the platform's 0.25 on every layer left most of its
# first-pass violations on M2 and M3, where the cells' pins are reached, while
# M6 and M7 carried under 7% of their tracks. Global routing now holds back more
# of M2 to M4 for pin access and moves the long wires up. The placer keeps the
# floorplan's setting.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
