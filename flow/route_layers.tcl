# Global routing capacity
# Metal2 is kept well below its tracks, as crowding it with pin escapes makes detailed routing slow. These values
# are set here rather than at the floorplan, so that the placer keeps the flat adjustment. With 0.65 on Metal2 and
# 0.5 on Metal3 the dense delay lines overflowed by a few tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
