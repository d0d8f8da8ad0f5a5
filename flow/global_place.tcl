source flow/settings.tcl
load_stage scan
load_constraints
set_dont_use $dont_use

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# a buffer at every port
buffer_ports -inputs -outputs

global_placement -density $place_density -pad_left 1 -pad_right 1
global_connect

write_db $build/global_place.odb
