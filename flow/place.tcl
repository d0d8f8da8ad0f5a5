source flow/settings.tcl
load_stage scan
load_constraints
set_dont_use $dont_use

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# a buffer at every port
buffer_ports -inputs -outputs

# timing-driven global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# slew, capacitance and fanout; setup is repaired once the clock tree is built
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place.odb
