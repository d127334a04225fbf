# LAYER ADJUSTMENTS
# M6 carries the horizontal wires over the memory row, where the macros
# close M1 to M4 and the SRAM grid's M6 straps stand twice as dense. With
# the platform's 25% reserve on every layer, some 1,100 gcell edges, most of
# them on M6, exceeded the adjusted capacity, all with free tracks left. The
# horizontal layers keep a smaller reserve, and detailed routing still
# closes with no violation.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.0

# The register channels carry the vertical wires between the logic band and
# the SRAM pins. With a 25% reserve on M3 and M5, eight gcell edges in one
# channel stood one track over, each with free tracks left, so those two
# layers keep 20%.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.20
