source flow/backend.tcl

# ECO_STEP swap reads the detailed route and tries threshold-voltage swaps,
# ECO_STEP repair adds cells on the swapped database and routes them.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "swap"}]
load_stage [expr {$step eq "swap" ? "route" : "eco_swap"}]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# parasitics of the detailed routes, read for each corner
file mkdir $build/eco
define_process_corner -ext_model_index 0 X

proc read_routes {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc unrouted_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Every step that must keep the routes is followed by a count of the nets
# left without wires, and one such net stops the stage.
proc keep_routes {step} {
  set lost [unrouted_nets]
  puts "eco: [llength $lost] nets without wires after $step"
  if {$lost ne {}} {
    write_db $::build/eco.lost_routes.odb
    error "eco: $step left nets without wires: [lrange $lost 0 9]"
  }
}

proc slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

if {$step eq "swap"} {
  keep_routes "the detailed route"
  puts "eco: routed timing"
  read_routes $build/eco/route.spef
  report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/eco.routed_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco.routed_hold.txt
  lassign [slacks] setup hold
  puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    write_db $build/eco.odb
    exit
  }

  # Threshold-voltage pass
  # A swap keeps the cell's footprint and pins, so it needs no routing. A
  # swap stops the tool in the global router's callback unless the
  # incremental router has been started, and the end of the incremental
  # router destroys the wires of every net of a swapped cell. The router
  # is therefore started and never ended in this session, which writes
  # the swapped database for the repair step to start from afresh.
  global_route -start_incremental

  # The resizer works with placement estimates under the SPEF, so that a
  # net it touches gets an estimate and the others keep their extraction.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco/route.spef
  }

  # Swaps that bring a hold path below the hold margin, or below its slack
  # before the pass, are taken back.
  set vt_setup_margin_ps 10
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set hold_floor [expr {min($hold, $hold_margin_ps)}]
  if {$setup < 0} {
    repair_timing -setup -sequence vt_swap -setup_margin $vt_setup_margin_ps -skip_last_gasp \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
  }
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set swapped $name [dict get $before $name]
    }
  }
  set reverted 0
  for {set round 0} {$round < 5} {incr round} {
    set back {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 -endpoint_path_count 10] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $swapped $name] && $name ni $back} {
          lappend back $name
        }
      }
    }
    if {$back eq {}} {
      break
    }
    foreach name $back {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
  puts "eco: [dict size $swapped] cells swapped to another threshold voltage, $reverted taken back for hold"
  keep_routes "the threshold-voltage pass"

  puts "eco: timing after the threshold-voltage pass"
  read_routes $build/eco/swap.spef
  lassign [slacks] setup hold
  puts [format "eco: setup %.1f ps, hold %.1f ps after the threshold-voltage pass" $setup $hold]
  write_db [expr {$setup >= 0 && $hold >= 0 ? "$build/eco.odb" : "$build/eco_swap.odb"}]
  exit
}

# Repair with new cells
# Only the nets that the repair changes lose their wires: the incremental
# global router gives them new guides and destroys their wires at its end,
# and the detailed router routes just those nets in its first three passes,
# with every other wire kept in place.
keep_routes "loading the swapped database"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/swap.spef
}
lassign [slacks] setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps before the repair" $setup $hold]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
if {$setup < 0} {
  repair_timing -setup -setup_margin 10 -skip_vt_swap -verbose
}
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use $dont_use

# Cells that the repair left alone are locked, so that legalisation moves
# only new and resized cells and no kept wire loses its pin.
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
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco.congestion.rpt

# every net without wires must belong to a new or changed cell
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set unrouted [unrouted_nets]
set untouched [lmap name $unrouted {expr {[dict exists $changed_nets $name] ? [continue] : $name}}]
puts "eco: [llength $unrouted] nets to route after the repair, [llength $untouched] of them on no changed cell"
if {$untouched ne {}} {
  puts "eco: untouched nets without wires: [lrange $untouched 0 9]"
}

# ROUTE_PASSES bounds the router's passes.
set pass_limit {}
if {[info exists ::env(ROUTE_PASSES)]} {
  set pass_limit [list -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]]
}
detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1 {*}$pass_limit
puts "eco: [detailed_route_num_drvs] violations left by the detailed router"
global_connect
keep_routes "the detailed route of the changed nets"
check_antennas -report_file $build/reports/eco.antenna.txt

puts "eco: timing on the new routes"
read_routes $build/eco/eco.spef
lassign [slacks] setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps after the repair" $setup $hold]
write_db $build/eco.odb
