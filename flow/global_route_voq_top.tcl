source flow/backend.tcl
load_stage cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# The floorplan blocks M1 to M6 over every slice, so a top net crosses a
# slice only on M7, which runs north to south. Clock nets above the leaves
# stay on M5 to M7, as in the tree stage, so that the trunk runs on M6.
set clock_bottom_layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
# M2 and M3 keep more of their tracks back than the stock 0.25, so that
# the global routes leave them to pin access in the strips, where the
# detailed router left most of its violations (run AC). M6 and M7 keep
# less, since the strip's east-west nets then need M6 where the strip meets
# the hub (460 of 476 overflow on M6 with 0.15 there, run AD).
set top_layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.1 M7 0.1}
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Near the hub the router takes the double spacing off a few clock nets
# (GRT-0273, eight in run AC, the trunk's root net among them) while it
# clears overflow. Overflow that it cannot clear is let through to the
# detailed router and stands in the stage's report.
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/global_route.congestion.rpt -verbose

# repair on the routes' own parasitics
# Slew is repaired with a margin: pins at 306 to 319 ps on run AG's global
# routes came to 402 to 434 ps on its detailed routes (the grant bytes into
# u_slice7 from u_grant_steer), against the limit of 320 ps.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -verbose

# Hold is repaired to zero margin here, with the kit's delay cells as after
# the tree. In run Z the strip's configuration registers read -18.5 ps on the
# routes. A repair with a margin stalled at -10.1 ps on one scan input of the
# hub's counters, adding a buffer an iteration, until its buffer cap stopped
# the script (RSZ-0060), so a repair stopped that way is reported and left.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -verbose} message]} {
  puts "global route: hold repair stopped: $message"
}
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route.congestion.rpt
check_placement -verbose
global_connect

# The kit's technology LEF states no antenna rules, so the check normally
# finds nothing and no repair runs.
set antenna_nets [check_antennas -report_file $build/reports/global_route.antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $build/reports/global_route.antenna.txt
}

# Trunk on M6
# With the clock nets held to M5 to M7, the global router still put one
# west trunk leg (core_clk_trunk_0_1, 135 um) on M4 in the strip above
# u_slice2 and u_slice3, and the detailed router followed it there: that
# leg took 56.7 ps of wire where its east twin on M6 took 20.0 ps, and
# the west slices got the clock 42 ps late (run AE). A fresh global route
# of the same database gives the same M4 route, and so does an incremental
# reroute of the leg. Every long horizontal guide of a trunk net off M6 is
# therefore moved to M6, with the layers between kept at both ends so that
# the pins still connect, and the detailed router routes the leg on M6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk_layer [$tech findLayer M6]
set handle [open $build/reports/global_route.trunk.txt w]
foreach net [$block getNets] {
  if {![string match core_clk_trunk_* [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if {$layer eq $trunk_layer || [$layer getDirection] ne "HORIZONTAL" || [$box dx] < 4 * [$box dy]} {
      continue
    }
    set height [$box dy]
    set ends [list [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $height}] [$box yMax]] \
      [odb::new_Rect [expr {[$box xMax] - $height}] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbGuide_create $net $trunk_layer $trunk_layer $box 0
    for {set level [$layer getRoutingLevel]} {$level < [$trunk_layer getRoutingLevel]} {incr level} {
      set between [$tech findRoutingLayer $level]
      foreach end $ends {
        odb::dbGuide_create $net $between $between $end 0
      }
    }
    puts $handle [format "%s %.1f um moved from %s to M6" [$net getName] [expr {[$box dx] / 1000.0}] [$layer getName]]
    odb::dbGuide_destroy $guide
  }
}
close $handle

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/global_route.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/global_route.hold.txt

write_db $build/global_route.odb
