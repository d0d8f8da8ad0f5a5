source flow/backend.tcl
load_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# parasitics of the detailed routes, read for each corner
file mkdir $build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/route.spef
}
puts "eco: routed timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The repair is made against the routes it then loses, so it keeps 20 ps in
# hand for the new routes on both sides.
set eco_margin_ps 20
repair_design
repair_timing -setup -setup_margin $eco_margin_ps -verbose
repair_timing -hold -hold_margin $eco_margin_ps -verbose

# Cells that the repair left alone are locked, so that legalisation moves
# only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net is routed again. Rerouting only the nets that the repair touched
# (global_route -start_incremental, their wires destroyed) left the detailed
# router with 3.3 million violations and broken row clocks in its first
# pass (run Y), while the whole route converges in about half an hour.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build/reports/eco.congestion.rpt

detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations left by the detailed router"
global_connect
check_antennas -report_file $build/reports/eco.antenna.txt

write_db $build/eco.odb
