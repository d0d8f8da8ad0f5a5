source flow/backend.tcl
load_stage global_route

# Hold repair in shift on the global routes, after the func repairs of the
# global route stage. The tree stage repairs shift hold on placement
# estimates; the func repairs after it sped up the grant FIFO's read muxes,
# and run AH's final top missed shift hold by 19.8 ps from the FIFO words
# (fab_clk) into u_grant_steer (core_clk), where the tree stage had left
# 9.8 ps or more. The database's global routes give the parasitics.
if {![grt::have_routes]} {
  error "global route shift: the database holds no global routes"
}
set ::clock_tree_built 1
read_sdc [constraints_of shift]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Between the clocks the repair keeps a further 25 ps. The global routes
# read run AG's worst shift hold at +1.9 ps, and its detailed routes at
# -19.8 ps on the same path, because the two trees' insertion at the hub
# moved apart by 21.7 ps once routed; inside one clock the shift is common
# to both ends. The uncertainty is the flow's margin, not sign-off's SDC.
set crossing_margin_ps 25
foreach {from to} {fab_clk core_clk core_clk fab_clk} {
  set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] [expr {8 + $crossing_margin_ps}]
}
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2 -verbose} message]} {
  puts "global route shift: hold repair stopped: $message"
}
set_dont_use $dont_use
set clock_bottom_layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route.shift.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -digits 1 > $build/reports/global_route.shift_hold.$corner.txt
}
write_db $build/global_route.odb
