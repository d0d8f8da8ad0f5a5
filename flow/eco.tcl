source flow/backend.tcl
load_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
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

proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Only the nets whose pins change lose their wires. Every other net keeps
# its detailed route, so the router works on the repair alone.
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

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

set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt

detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations left by the detailed router"
global_connect
check_antennas -report_file $build/reports/eco.antenna.txt

write_db $build/eco.odb
