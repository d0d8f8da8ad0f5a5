source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef build/voq_slice/abstract/voq_slice.lef
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# slices in port order, found from the rx ports that feed them
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "rx${index}_valid"] getNet]
  set found ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster voq_slice]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq ""} {
    error "no voq_slice takes rx${index}_valid"
  }
  lappend slices $found
}

# hub width from the synthesised top logic, all of which the hub must be able to hold
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set strip 10.8
set channel 10.8
set margin 0.864
set core_height [expr {$slice_height + 2 * $strip}]
set hub_width [expr {max(30.0, $cell_area * $growth / $utilisation / $core_height)}]
set hub_width [expr {ceil($hub_width / 2.16) * 2.16}]

# Slices sit on a 0.432 um grid in x, a whole number of sites and of M5
# tracks, so their pins stay on the top's tracks.
set pitch [expr {$slice_width + $channel}]
set positions {}
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$margin + $index * $pitch + ($index >= 4 ? $hub_width + $channel : 0)}]
  lappend positions [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
}
set core_width [expr {ceil(([lindex $positions end] + $slice_width - $margin) / 0.216 - 1e-6) * 0.216}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $kit/tracks.tcl

# a long row: four slices, the hub, four slices
set y [expr {round(($margin + $strip) / 0.048) * 0.048}]
foreach slice $slices x $positions {
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}
set hub_from [expr {[um [[[lindex $slices 3] getBBox] xMax]]}]
set hub_to [expr {[um [[[lindex $slices 4] getBBox] xMin]]}]

# Top signals cross a slice only on M7, which runs north to south, so every
# layer below it is blocked over each slice.
foreach slice $slices {
  set box [$slice getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# port pins straight across the strip from the slice pins that they feed
set die_top [expr {$core_height + 2 * $margin}]
set free {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $slice_master} {
      set target $iterm
    }
  }
  if {$target eq "" || ![regexp {^(rx|tx)\d} $name]} {
    lappend free $name
    continue
  }
  set box [$target getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set slice_box [[$target getInst] getBBox]
  set pin_y [expr {[$box yMin] - [$slice_box yMin] < [$slice_box yMax] - [$box yMax] ? 0.25 : $die_top - 0.25}]
  place_pin -pin_name $name -layer $pin_layer_vertical -pin_size {0.024 0.5} -location [list $pin_x $pin_y]
}

# core_clk at the north centre, the fabric, register and scan ports beside it
set centre [expr {($hub_from + $hub_to) / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -pin_size {0.024 0.5} \
  -location [list [expr {round(($centre - 0.012) / 0.048) * 0.048 + 0.012}] [expr {$die_top - 0.25}]]
set free [lsearch -all -inline -not $free core_clk]
set_io_pin_constraint -pin_names $free -region top:[format "%.3f-%.3f" [expr {$hub_from + 1.0}] [expr {$hub_to - 1.0}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -exclude top:[format "%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

set handle [open $build/reports/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\nhub_width_um %.3f\nstrip_um %.3f\nchannel_um %.3f" \
  $cell_area $core_width $core_height $hub_width $strip $channel]
close $handle
write_db $build/floorplan.odb
