# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Run from the project's root in openroad with DESIGN set.
source flow/settings.tcl

set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

set placed [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/place.odb"}]
if {![file exists $placed]} {
  puts "FAIL no placed design at $placed"
  exit 1
}
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set is_slice [expr {$design eq "voq_slice"}]

# settings
result [expr {abs($utilisation - 0.53) < 1e-9}] settings/utilisation "flow target $utilisation"
result [expr {$top_routing_layer eq ($is_slice ? "M6" : "M7")}] settings/top_layer "signals to $top_routing_layer"
result [expr {$power_pin_layer eq ($is_slice ? "M6" : "M9")}] settings/power_pins "supply pins on $power_pin_layer"
result [expr {$scan_chains == ($is_slice ? 8 : 16)}] settings/chains "$scan_chains chains"

# utilisation of a partition, with the clock tree and repair still to come
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$is_slice} {
  result [expr {$used >= 45.0 && $used <= 55.0}] placement/utilisation [format "%.1f%% placed, 45 to 55%% before the clock tree" $used]
} else {
  puts [format "%-4s %-28s %s" "--" placement/utilisation [format "%.1f%%, a top has no utilisation target" $used]]
}

# keep-outs: every macro flush with a core edge or 10 um from it, and from every other macro
proc gap {low_a high_a low_b high_b} {
  return [expr {max($low_b - $high_a, $low_a - $high_b)}]
}
set channel_faults {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach distance [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    set distance [um $distance]
    if {$distance < 0 || ($distance > 0.1 && $distance < ($is_slice ? 10.0 : 1.0))} {
      lappend channel_faults "[$macro getName] [format %.2f $distance] um from the core edge"
    }
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} {
      continue
    }
    set other_box [$other getBBox]
    set x_gap [um [gap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]]
    set y_gap [um [gap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]]
    set apart [expr {max($x_gap, $y_gap)}]
    if {$apart < -0.01 || ($apart > 0.01 && $apart < 10.0)} {
      lappend channel_faults "[$macro getName] and [$other getName] [format %.2f $apart] um apart"
    }
    if {!$is_slice && $x_gap > 12.01 && $y_gap < 0 && $x_gap < 20.0} {
      lappend channel_faults "[$macro getName] and [$other getName] leave a [format %.2f $x_gap] um channel"
    }
  }
}
result [expr {[llength $channel_faults] == 0}] keepout/channels [expr {[llength $channel_faults] ? [lindex $channel_faults 0] : "[llength $macros] macros"}]

# Rows must stop short of every macro halo. Cells are held to the halo only
# once they are legalized, because global placement lets a few spill across
# its edge and detailed placement puts them back on the rows.
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box keep} {
  global halo
  return [expr {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
    [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo}]
}
set row_faults 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_halo [$row getBBox] [$macro getBBox]]} {
      incr row_faults
    }
  }
}
result [expr {$row_faults == 0}] keepout/rows "$row_faults rows inside a ${macro_halo} um macro halo"

set legal [expr {![catch {check_placement} message]}]
if {$legal} {
  set halo_faults 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    foreach macro $macros {
      if {[in_halo [$inst getBBox] [$macro getBBox]]} {
        incr halo_faults
      }
    }
  }
  result [expr {$halo_faults == 0}] keepout/halos "$halo_faults cells inside a ${macro_halo} um macro halo"
} else {
  puts [format "%-4s %-28s %s" "--" keepout/halos "not judged, the placement is not legalized"]
}

if {!$is_slice} {
  set strip_faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    foreach distance [list [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$box yMax]}]]] {
      if {$distance > 13.2} {
        lappend strip_faults "[$macro getName] [format %.2f $distance] um from a die edge"
      }
    }
  }
  result [expr {[llength $strip_faults] == 0}] keepout/strips [expr {[llength $strip_faults] ? [lindex $strip_faults 0] : "strips at most 12 um plus the core margin"}]
}

# macro orientation, pins toward the logic
set orientation_faults {}
foreach macro $macros {
  if {[$macro getOrient] ne "R0"} {
    lappend orientation_faults "[$macro getName] [$macro getOrient]"
  } elseif {$is_slice && [$macro getBBox] ne "" && [um [expr {[[$macro getBBox] xMin] - [$core xMin]}]] < 10.0} {
    lappend orientation_faults "[$macro getName] faces the west edge"
  }
}
result [expr {[llength $orientation_faults] == 0}] macros/orientation [expr {[llength $orientation_faults] ? [lindex $orientation_faults 0] : "all R0, pins west toward their logic"}]

# pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}
proc centre_x {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set side_faults {}
set order_faults 0
set span [dict create]
if {$is_slice} {
  set payload {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
      lappend payload [um [[$macro getBBox] xMax]]
    }
  }
  set columns [lsort -unique -real $payload]
  set column_limits [list [um [$core xMin]]]
  foreach limit [lrange $columns 0 3] {
    lappend column_limits $limit
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [edge_of $bterm]
  set want north
  if {[regexp {^rx\d*_} $name]} {
    set want south
  }
  if {$is_slice && [regexp {^tx_credit$} $name]} {
    set want north
  }
  if {$edge ne $want} {
    lappend side_faults "$name on the $edge edge"
  }
  if {$is_slice && [regexp {^(rx|tx)_data\[(\d+)\]$} $name -> bus bit]} {
    set column [expr {$bit / 64}]
    set x [centre_x $bterm]
    if {$x < [lindex $column_limits $column] || $x > [lindex $column_limits [expr {$column + 1}]]} {
      lappend side_faults "$name at x [format %.2f $x] outside payload column $column"
    }
    dict set span $bus $bit $x
  }
  if {!$is_slice && [regexp {^(rx|tx)(\d)_data\[(\d+)\]$} $name -> bus slice bit]} {
    dict set span $bus$slice $bit [centre_x $bterm]
  }
}
dict for {bus bits} $span {
  set previous -1
  foreach bit [lsort -integer [dict keys $bits]] {
    if {[dict get $bits $bit] < $previous} {
      incr order_faults
    }
    set previous [dict get $bits $bit]
  }
}
if {!$is_slice} {
  set previous -1
  for {set slice 0} {$slice < 8} {incr slice} {
    if {![dict exists $span rx$slice]} {
      lappend side_faults "no rx${slice}_data pins"
      continue
    }
    set first [dict get $span rx$slice 0]
    if {$first < $previous} {
      lappend side_faults "rx$slice is west of the slice before it"
    }
    set previous $first
  }
}
set clock_x [centre_x [$block findBTerm core_clk]]
if {$is_slice} {
  set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
} else {
  set slice_boxes {}
  foreach macro $macros {
    lappend slice_boxes [list [um [[$macro getBBox] xMin]] [um [[$macro getBBox] xMax]]]
  }
  set slice_boxes [lsort -real -index 0 $slice_boxes]
  set centre [expr {([lindex $slice_boxes 3 1] + [lindex $slice_boxes 4 0]) / 2}]
}
result [expr {[llength $side_faults] == 0}] pins/sides [expr {[llength $side_faults] ? [lindex $side_faults 0] : "rx south, all else north"}]
result [expr {$order_faults == 0}] pins/bit_order "$order_faults data bits out of order"
result [expr {abs($clock_x - $centre) < 2.0}] pins/core_clk [format "%.2f um from the north centre" [expr {$clock_x - $centre}]]

# chains, traced through buffers from scan_in to scan_out
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
proc ports_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_in* $pin] || ([string match scan_out_gate* [[$iterm getInst] getName]] && $pin eq "A")} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      lappend chain_faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [$next getInst]
    if {[string match scan_out_gate* [$inst getName]]} {
      if {[lsearch -exact [ports_through_buffers [[$inst findITerm Y] getNet]] "scan_out\[$chain\]"] < 0} {
        lappend chain_faults "chain $chain ends away from scan_out\[$chain\]"
      }
      set ended 1
    } elseif {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$next getMTerm] getName] -> index
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      set last $inst
    } else {
      if {[dict exists $on_chain $inst]} {
        lappend chain_faults "[$inst getName] is on two chains"
        break
      }
      dict set on_chain $inst $chain
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend chain_faults "chain $chain ends on a synchroniser's first stage"
  }
  lappend lengths $length
}
set flops 0
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $on_chain $inst]} {
      incr missing
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend chain_faults "[$inst getName] ($master) is no scan flop"
  }
}
set enables 0
foreach iterm [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr enables
  }
}
result [expr {[llength $chain_faults] == 0 && $missing == 0}] scan/chains [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "[llength $lengths] chains, $flops flops, $missing off every chain"}]
result [expr {$enables == $flops}] scan/enable "$enables of $flops scan enables on scan_en"
if {[llength $lengths] > 0 && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1.1}] scan/balance [format "own flops a chain %d to %d" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

# layers of pins and supply straps
set layer_faults {}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $power_pin_layer} {
          lappend layer_faults "[$bterm getName] pin on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $power_pin_layer] getRoutingLevel]} {
        lappend layer_faults "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
if {!$is_slice} {
  foreach macro $macros {
    foreach name {M1 M2 M3 M4 M5 M6} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set keep [$macro getBBox]
        if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= [$keep xMin] && [$box xMax] >= [$keep xMax] \
            && [$box yMin] <= [$keep yMin] && [$box yMax] >= [$keep yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend layer_faults "[$macro getName] open to top signals on $name"
      }
    }
  }
}
result [expr {[llength $layer_faults] == 0}] layers [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "signal pins to $top_routing_layer, supply to $power_pin_layer"}]

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
