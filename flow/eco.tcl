source flow/backend.tcl
# ECO_FROM names the stage that the round starts from, ECO_TO the one it writes
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
load_stage $from
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# parasitics of the detailed routes, read for each corner
file mkdir $build/$to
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
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  puts [format "eco: worst slew and capacitance slack %.1f%% and %.1f%% of the limit" \
    [expr {100.0 * [sta::max_slew_check_slack_limit]}] [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]]
}

# Slew and capacitance count as missed within this share of their limits.
# Sign-off extracts on its own: run BG's final slice read 0 capacitance
# misses here, while sign-off read u_bufmgr/u_link/_26111_/Y at 23.7 fF
# against 23.04 fF. The violation count read 0 on that database even with
# the worst capacitance slack at -2.9% of the limit, so the slacks are read.
set electrical_margin 0.05

# A swap between threshold voltages keeps the footprint and pins of a cell,
# so the extracted timing of the routes stays exact. The swaps are made with
# replace_cell outside the incremental global router: repair_timing on a
# routed database hands every net it touches to that router, which drops
# their wires when it ends (147 nets for 63 swaps in run BE) or stops the
# tool when no incremental route is open. Swaps that bring a hold path below
# its slack before the pass, or below the flow's hold margin, are taken
# back. A net that loses its wires in the pass counts as a miss.
set vt_setup_margin_ps 10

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

proc faster_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_vt {} {
  global block vt_setup_margin_ps hold_margin_ps slvt_share_limit
  set db [ord::get_db]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set hold_floor [expr {min([sta::worst_slack -min], $hold_margin_ps)}]
  set unrouted [unrouted_nets]

  # each step speeds up to three cells on every path below the margin, the
  # cells shared by the most such paths first
  set swapped [dict create]
  for {set step 0} {$step < 12} {incr step} {
    set path_ends [find_timing_paths -path_delay max -slack_max $vt_setup_margin_ps -group_path_count 5000 -endpoint_path_count 1]
    if {$path_ends eq {}} {
      break
    }
    set uses [dict create]
    set paths {}
    foreach path_end $path_ends {
      set names {}
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {$name ni $names} {
          lappend names $name
          dict incr uses $name
        }
      }
      lappend paths $names
    }
    set picks {}
    foreach names $paths {
      set ranked {}
      foreach name $names {
        lappend ranked [list [dict get $uses $name] $name]
      }
      set taken 0
      foreach entry [lsort -integer -decreasing -index 0 $ranked] {
        if {$taken >= 3} {
          break
        }
        set name [lindex $entry 1]
        if {$name in $picks} {
          incr taken
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [drives_clock $inst]} {
          continue
        }
        set faster [faster_master [[$inst getMaster] getName]]
        if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
          continue
        }
        if {[string match *_SL $faster] && $slvt + 1 > $slvt_share_limit * $cells} {
          continue
        }
        lappend picks $name
        incr taken
      }
    }
    if {$picks eq {}} {
      break
    }
    foreach name $picks {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set faster [faster_master $master]
      if {![dict exists $swapped $name]} {
        dict set swapped $name $master
      }
      replace_cell $name $faster
      if {[string match *_SL $faster]} {
        incr slvt
      }
    }
    puts [format "eco: step %d, %d paths below %d ps, %d swaps, setup %.1f ps" $step [llength $path_ends] $vt_setup_margin_ps [llength $picks] [sta::worst_slack -max]]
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
  set lost {}
  foreach name [unrouted_nets] {
    if {$name ni $unrouted} {
      lappend lost $name
    }
  }
  if {$lost ne {}} {
    puts "eco: the threshold-voltage pass left [llength $lost] nets without routes: [lrange $lost 0 9]"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  return $lost
}

proc misses {} {
  set found {}
  if {[sta::worst_slack -max] < 0} {
    lappend found setup
  }
  if {[sta::worst_slack -min] < 0} {
    lappend found hold
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_slew_check_slack_limit] < $::electrical_margin} {
    lappend found slew
  }
  if {[sta::max_capacitance_violation_count] > 0 || [sta::max_capacitance_check_slack_limit] < $::electrical_margin} {
    lappend found capacitance
  }
  if {[unrouted_nets] ne {}} {
    lappend found routes
  }
  return $found
}

# Extraction drops the detailed router's patches from the database (the
# min-area and end-of-line patches, about 20,000 M2 min-area misses in run
# BE's sign-off run), so no database is written after it. The stage ends
# with the swaps as a list, which flow/eco_apply.tcl makes on the database
# from before the extraction.
proc masters_of {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc write_swaps {base masters} {
  global block build to
  set handle [open $build/$to/swaps.tcl w]
  puts $handle "set base $base"
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      error "eco: $name is not in $base"
    }
    if {[dict get $masters $name] ne $master} {
      puts $handle [list replace_cell $name $master]
      incr count
    }
  }
  close $handle
  puts "eco: $count swaps for $base in $build/$to/swaps.tcl"
}

set base_masters [masters_of]

puts "eco: routed timing before repair"
read_routes $build/$to/$from.spef
swap_vt

set found [misses]
if {$found eq {}} {
  puts "eco: nothing left for a routing round after the threshold-voltage pass"
  write_swaps $build/$from.odb $base_masters
  exit
}
puts "eco: a routing round for [join $found {, }]"

# the global router follows every change of the round
if {![grt::have_routes]} {
  error "eco: $build/$from.odb holds no global routes"
}
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}


# Nets that the repair touches are estimated from their placement. With
# only the SPEF read, the resizer took every net it buffered or rerouted for
# a wire of no length (EST-0027): run BC's first round met setup by 10 ps on
# that estimate and read -21.8 ps once routed. Estimates from the global
# routes stopped the second round (RSZ-0074, a net whose guide reached one
# of its two pins). The SPEF is read again over the estimates, so that
# untouched nets keep their extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/$to/$from.spef
}
puts "eco: timing with the placement estimates under the SPEF"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The repair keeps some margin for the detailed routes of the nets it
# touches. A round repaired to 10 ps read -15.0 ps once routed (run BC).
set eco_setup_margin_ps 25
set eco_hold_margin_ps 12
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ps -verbose
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose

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
global_route -end_incremental -congestion_report_file $build/reports/$to.congestion.rpt

# Every round destroys every wire and keeps the guides: the detailed router
# then retraces the untouched nets, clock leaves included, on the guides
# that it routed before. A new global route of every net (8b80ecf) moved the
# leaf clocks of the input registers by tens of ps and lost 59 ps of hold.
# Keeping the wires of untouched nets broke the router in both tries: 3.3
# million violations in run Y, and broken connectivity on nets next to the
# new cells and a crash in the second round of run BA.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTE_PASSES bounds the router's passes, as in the route stage. The top's
# round is bounded, since an unbounded route of every net there takes over
# an hour.
set pass_limit {}
if {[info exists ::env(ROUTE_PASSES)]} {
  set pass_limit [list -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]]
}
detailed_route -output_drc $build/reports/$to.drc.rpt -verbose 1 {*}$pass_limit
puts "eco: [detailed_route_num_drvs] violations left by the detailed router"
global_connect
check_antennas -report_file $build/reports/$to.antenna.txt
write_db $build/$to.routed.odb
set base_masters [masters_of]

puts "eco: timing on the new routes"
read_routes $build/$to/$to.spef
if {[swap_vt] ne {}} {
  error "eco: routes lost in the last threshold-voltage pass"
}
write_swaps $build/$to.routed.odb $base_masters
