source flow/backend.tcl
load_stage cts
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment

# Overflow stops the stage here, ahead of detailed routing.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/global_route.congestion.rpt -verbose

# Repair again on the routes' own parasitics, because the placement estimate
# of the slice was about 200 ps too kind and missed slew on the scan_en tree.
# Each repair reroutes the nets it touches, and with M2 and M3 at half their
# tracks that rerouting took over 30 minutes without finishing one pass of
# repair_design (run V). GR_REPAIR=0 routes without it, so that the
# global routes' timing can be read.
set_propagated_clock [all_clocks]
if {[info exists ::env(GR_REPAIR)] && $::env(GR_REPAIR) == 0} {
  puts "global_route: no repair on the global routes (GR_REPAIR=0)"
} else {
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion.rpt
  check_placement -verbose
}

# The technology LEF of this kit states no antenna rules, so the check
# normally finds nothing and no repair runs.
set antenna_nets [check_antennas -report_file $build/reports/global_route.antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $build/reports/global_route.antenna.txt
}

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/global_route.odb
