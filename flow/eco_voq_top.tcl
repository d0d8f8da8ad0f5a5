source flow/backend.tcl

# ECO_STEP swap reads the detailed route and chooses threshold-voltage
# swaps for setup; apply makes them on the routed database and chooses the
# swaps for skew, slew and hold; write makes every swap on the routed
# database in a session of its own and writes it. Extraction drops the
# router's patches, so no database that has been extracted is written: run
# AH's eco.odb, written after extraction, had no patch left, and sign-off's
# routing check counted 2,931 corner spacing misses on M2 to M6 in its GDS.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "swap"}]
load_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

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
    close [open $build/eco/swaps.txt w]
    exit
  }

  # Threshold-voltage pass
  # A swap keeps the cell's footprint and pins, so it needs no routing.
  # repair_timing stops the tool in the global router's callback unless
  # the incremental router has been started, and with it started the
  # swapped cells' nets lose their wires (40 nets for 17 swaps on run AE's
  # route). A swap by odb alone keeps them. The swaps are therefore chosen
  # here and made on the routed database in the apply step.
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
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
  puts "eco: [dict size $swapped] cells chosen for another threshold voltage, $reverted taken back for hold"
  set handle [open $build/eco/swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      puts $handle "$name [[$inst getMaster] getName]"
    }
  }
  close $handle
  exit
}

# Hold pass
# Each cell on a failing hold path that has setup slack to spare is swapped
# to the next slower threshold voltage, and the swap is kept only when the
# path's hold slack rises and the cell's setup slack stays above the
# margin. Hold buffers would need routing, and the detailed router could not
# route new nets beside the kept wires: on run AE's route its first pass
# counted 36,852 violations in the first tenth of the block and outgrew the
# memory, with or without the guides of the kept nets.
proc slower_master {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $master]} {
      return [[ord::get_db] findMaster "[string range $master 0 end-[string length $from]]$to"]
    }
  }
  return NULL
}

proc output_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# A path found by find_timing_paths is stale after the next timing update,
# so each round takes its endpoints and pins first and swaps after.
proc hold_pass {target setup_floor} {
  set kept 0
  for {set round 0} {$round < 20} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 300 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
      }
      lappend ends [list [$path_end pin] $pins]
    }
    set changed 0
    foreach end $ends {
      lassign $end endpoint pins
      set slack [get_property $endpoint slack_min]
      if {$slack >= $target} {
        continue
      }
      set candidates {}
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [slower_master [[$inst getMaster] getName]] eq "NULL"} {
          continue
        }
        set spare [output_setup_slack $cell]
        if {$spare > $setup_floor} {
          lappend candidates [list $spare $inst $cell]
        }
      }
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate spare inst cell
        set master [$inst getMaster]
        set slew_misses [sta::max_slew_violation_count]
        $inst swapMaster [slower_master [$master getName]]
        if {[get_property $endpoint slack_min] > $slack + 0.5 && [output_setup_slack $cell] > $setup_floor
            && [sta::max_slew_violation_count] <= $slew_misses} {
          incr kept
          incr changed
          break
        }
        $inst swapMaster $master
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $kept
}

# Slew pass
# The driver of each pin over its slew limit is swapped to the next faster
# threshold voltage, which keeps its footprint and pins, and the swap is
# kept when the pin's slew falls and no other pin goes over. Run AH's final
# top had 11 pins over 320 ps at SS, the worst 434.3 ps on the grant bytes
# from u_grant_steer into u_slice7, and the round repaired none of them.
proc faster_master {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $master]} {
      return [[ord::get_db] findMaster "[string range $master 0 end-[string length $from]]$to"]
    }
  }
  return NULL
}

proc slew_violators {} {
  set file $::build/eco/slew.txt
  report_check_types -max_slew -violators > $file
  set pins {}
  foreach line [read_list $file] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

proc pin_driver {name} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    return ""
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {[$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
    return ""
  }
  if {[$db_pin isOutputSignal]} {
    return [$db_pin getInst]
  }
  foreach iterm [[$db_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc slew_pass {} {
  set kept 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach name [slew_violators] {
      set inst [pin_driver $name]
      if {$inst eq "" || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [$inst getMaster]
      set faster [faster_master [$master getName]]
      if {$faster eq "NULL"} {
        continue
      }
      set pin [get_pins $name]
      set slew [get_property $pin slew_max]
      set misses [sta::max_slew_violation_count]
      $inst swapMaster $faster
      if {[get_property $pin slew_max] < $slew && [sta::max_slew_violation_count] <= $misses} {
        incr kept
        incr changed
      } else {
        $inst swapMaster $master
      }
    }
    if {$changed == 0} {
      break
    }
  }
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the slew pass"
  return $kept
}

# Skew trim
# The slices' sinks are their core_clk pin plus the internal arrival of the
# slow view, the top's sinks its registers. While the sinks spread wider
# than the limit, the trunk buffer that drives a slice whose earliest sink
# lies below the window is swapped to a slower threshold voltage, and the
# swap is kept only when no sink comes later than the window's end.
# On run AG's route three registers of one u_slice1 leaf came at 571.0 ps
# and u_slice7's earliest sink at 469.4 ps, 1.6 ps over the limit.
proc view_latency {kind} {
  set handle [open build/voq_slice/abstract/voq_slice.slow.lib]
  set text [read $handle]
  close $handle
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value]} {
    error "eco: no ${kind}_clock_tree_path in the slice's slow view"
  }
  return $value
}

proc sink_window {} {
  global internal_min internal_max
  set early 1e9
  set late -1e9
  foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "voq_slice"} {
      set early [expr {min($early, $arrival + $internal_min)}]
      set late [expr {max($late, $arrival + $internal_max)}]
    } else {
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
  }
  return [list $early $late]
}

set internal_min [view_latency min]
set internal_max [view_latency max]

# The slice's latest sink behind its pin, from the routed slice's own
# sinks at SS: the slow view's longest clock tree path leaves the SRAMs'
# clock pins out (256.3 ps in run BH's view, 269.1 ps at its u_hdrq SRAM).
# A trim that would put a slice's latest sink over the insertion limit is
# taken back: in run AO's top the trim made 6 slice pins 7 to 18 ps later
# and the latest sink came at 611.3 ps, against at most 595 ps.
set insertion_limit_ps 595.0
set slice_latest ""
foreach line [read_list build/voq_slice/reports/final.sinks.slow.txt] {
  if {[lindex $line 0] eq "latest"} {
    set slice_latest [lindex $line 1]
  }
}
if {$slice_latest eq ""} {
  error "eco: no latest sink in build/voq_slice/reports/final.sinks.slow.txt"
}

proc clock_trim {limit} {
  global block internal_min internal_max
  set kept 0
  for {set round 0} {$round < 8} {incr round} {
    lassign [sink_window] early late
    puts [format "eco: core_clk sinks from %.1f to %.1f ps, skew %.1f ps" $early $late [expr {$late - $early}]]
    if {$late - $early <= $limit} {
      break
    }
    set changed 0
    foreach slice [get_cells -filter "ref_name == voq_slice"] {
      set pin [get_pins -of_objects $slice -filter "name == core_clk"]
      if {[get_property $pin arrival_max_rise] + $internal_min >= $late - $limit} {
        continue
      }
      set inst ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} {
        continue
      }
      set master [$inst getMaster]
      set slower [slower_master [$master getName]]
      if {![string match core_clk_trunk_* [$inst getName]] || $slower eq "NULL"} {
        continue
      }
      $inst swapMaster $slower
      if {[get_property $pin arrival_max_rise] + $internal_max > $late || [lindex [sink_window] 1] > $late
          || [get_property $pin arrival_max_rise] + $::slice_latest > $::insertion_limit_ps} {
        $inst swapMaster $master
        continue
      }
      lappend ::trimmed [list $inst $master]
      incr kept
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $kept
}

if {$step eq "write"} {
  set count 0
  foreach line [read_list $build/eco/eco_swaps.txt] {
    if {$line ne ""} {
      set split [string last " " $line]
      set inst [$block findInst [string range $line 0 $split-1]]
      $inst swapMaster [[ord::get_db] findMaster [string range $line $split+1 end]]
      incr count
    }
  }
  puts "eco: $count cells swapped to another threshold voltage on the routed database"
  keep_routes "the swaps"
  write_db $build/eco.odb
  exit
}

if {$step eq "apply"} {
  set routed_masters [dict create]
  foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  }
  set count 0
  foreach line [read_list $build/eco/swaps.txt] {
    if {$line ne ""} {
      set split [string last " " $line]
      set inst [$block findInst [string range $line 0 $split-1]]
      $inst swapMaster [[ord::get_db] findMaster [string range $line $split+1 end]]
      incr count
    }
  }
  puts "eco: $count cells swapped to another threshold voltage for setup"
  keep_routes "the setup swaps"
  read_routes $build/eco/swap.spef
  lassign [slacks] setup hold
  puts [format "eco: setup %.1f ps, hold %.1f ps after the setup swaps" $setup $hold]

  # A trim is kept only when it brings the skew within the limit. In run AI
  # 14 trims took the skew from 136.2 to 133.0 ps only, and made the slice
  # pins later, which cost hold at the slices' rx inputs.
  set ::trimmed {}
  puts "eco: [clock_trim 100.0] trunk buffers swapped to a slower threshold voltage for skew"
  lassign [sink_window] early late
  if {$late - $early > 100.0 && $::trimmed ne {}} {
    # latest first, so that a buffer swapped twice returns to its first master
    foreach pair [lreverse $::trimmed] {
      lassign $pair inst master
      $inst swapMaster $master
    }
    puts "eco: [llength $::trimmed] trunk swaps taken back, since the skew stays over the limit"
  }

  # The port budgets follow the registers' mean arrival as the constraints
  # found it when the session read them, so a kept trim leaves them stale
  # for the passes below: run AI's round read +0.3 ps of hold with its 14
  # trims, and its final report -12.2 ps at u_slice4's rx_data pins. Reading
  # the constraints again in the session did not end within 15 minutes.
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit before the slew pass"
  puts "eco: [slew_pass] drivers swapped to a faster threshold voltage for slew"
  lassign [slacks] setup hold
  if {$hold < 0} {
    puts "eco: [hold_pass 0.0 10.0] cells swapped to a slower threshold voltage for hold"
  }
  keep_routes "the clock and hold swaps"
  read_routes $build/eco/eco.spef
  lassign [slacks] setup hold
  report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/eco.setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco.hold.txt
  lassign [sink_window] early late
  puts [format "eco: core_clk sinks from %.1f to %.1f ps, skew %.1f ps" $early $late [expr {$late - $early}]]
  puts [format "eco: setup %.1f ps, hold %.1f ps at the end of the round" $setup $hold]
  set handle [open $build/eco/eco_swaps.txt w]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
      puts $handle "$name [[$inst getMaster] getName]"
      incr changed
    }
  }
  close $handle
  puts "eco: $changed cells listed for the write step"
}
