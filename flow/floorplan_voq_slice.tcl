source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/macros/$master.lef
}
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# core size from the synthesised area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}
set core_area [expr {(($cell_area + $scan_area) * $growth + $macro_area) / $utilisation}]

# the macros, found from the data flow
proc trace_ports {net depth} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        lappend found [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] ne "CLOCK" && [[$input getMTerm] getName] ne "CLK"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set payload [dict create]
set north_band {}
set descriptor ""
set header_queue ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram7_64x256 { set header_queue $inst }
    fakeram7_256x34 { set descriptor $inst }
    fakeregfile_64x64 { lappend north_band $inst }
    fakeregfile_128x64 {
      set columns {}
      foreach bit {0 21 42 63} {
        foreach port [trace_ports [[$inst findITerm "wdata_in\[$bit\]"] getNet] 8] {
          if {[regexp {^rx_data\[(\d+)\]$} $port -> index]} {
            lappend columns [expr {$index / 64}]
          }
        }
      }
      if {[llength $columns] == 0} {
        lappend north_band $inst
      } else {
        set column [lindex [lsort -integer $columns] [expr {[llength $columns] / 2}]]
        dict lappend payload $column $inst
      }
    }
  }
}
foreach column {0 1 2 3} {
  if {![dict exists $payload $column] || [llength [dict get $payload $column]] != 2} {
    error "payload column $column: expected two fakeregfile_128x64 fed from rx_data, found [dict get [dict merge [dict create $column {}] $payload] $column]"
  }
}
if {[llength $north_band] != 4 || $descriptor eq "" || $header_queue eq ""} {
  error "expected four state banks, a descriptor and a header side queue"
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex [dict get $payload 0] 0]] payload_width payload_height
lassign [size_of $header_queue] queue_width queue_height
lassign [size_of $descriptor] descriptor_width descriptor_height
set north_height $descriptor_height
foreach inst $north_band {
  set north_height [expr {max($north_height, [lindex [size_of $inst] 1])}]
}

# The rows are 0.27 um and the sites 0.054 um. Heights are kept to whole
# multiples of 2.16 um so that macros on the row grid also sit on M4 tracks.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set row_step 2.16
set site_step 0.054
# The header side queue takes its 256 write-data bits from all four payload
# columns, and at 12 um its channel held 184 of the 205 overflowing gcells
# of the first global route of the frozen RTL (run W).
set queue_channel 20.0
set core_height [expr {max(sqrt($core_area), $macro_channel * 2 + 2 * $payload_height + $north_height)}]
set core_height [snap $core_height $row_step]
set core_width [snap [expr {$core_area / $core_height}] [expr {$site_step * 40}]]
set margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $kit/tracks.tcl

# macro bands: payload columns in the middle, state banks along the north
# edge above them, descriptor in the north-east corner, header side queue
# against the east edge with its own pin channel
#
# SRAM pins sit on a 0.048 um pitch from the macro's origin, so a macro's y
# is rounded down to that pitch to keep its pins on the M4 tracks.
proc put {inst x y} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
set spare [expr {$core_height - 2 * $payload_height - $north_height}]
set south_band [expr {floor($spare / 2 / $row_step) * $row_step}]
set column_pitch [snap [expr {($core_width - $queue_width - $queue_channel) / 4.0 - $site_step * 5}] $site_step]
set columns_end [expr {4 * $column_pitch}]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
foreach column {0 1 2 3} {
  set x [expr {$margin + ($column + 1) * $column_pitch - $payload_width}]
  set y [expr {$margin + $south_band}]
  foreach inst [dict get $payload $column] {
    put $inst $x $y
    set y [expr {$y + $payload_height}]
  }
  set bank [lindex $north_band $column]
  put $bank $x [expr {$core_top - [lindex [size_of $bank] 1]}]
}
put $descriptor [expr {$core_right - $descriptor_width}] [expr {$core_top - $descriptor_height}]
put $header_queue [expr {$core_right - $queue_width}] [expr {$margin + $south_band}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins: rx under the payload column that stores the bits, tx above it, the
# control ports over the header queue's channel, core_clk at the north centre
proc bus_bits {pattern first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names [format $pattern $bit]
  }
  return $names
}
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

set centre [expr {$margin + $core_width / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -pin_size {0.024 0.5} \
  -location [list [expr {round(($centre - 0.012) / 0.048) * 0.048 + 0.012}] [expr {$core_height + 2 * $margin - 0.25}]]

foreach column {0 1 2 3} {
  set from [expr {$margin + $column * $column_pitch + 1.0}]
  set to [expr {$margin + ($column + 1) * $column_pitch - $payload_width - 1.0}]
  set first [expr {64 * $column}]
  set last [expr {$first + 63}]
  set_io_pin_constraint -pin_names [bus_bits "rx_data\[%d\]" $first $last] -region bottom:[span $from $to] -group -order
  set_io_pin_constraint -pin_names [bus_bits "tx_data\[%d\]" $first $last] -region top:[span $from $to] -group -order
}
set channel_from [expr {$margin + $columns_end + 1.0}]
set_io_pin_constraint -pin_names [concat [port_names rx_valid] [port_names rx_ready] [port_names rx_sop] \
  [port_names rx_eop] [port_names rx_empty*] [port_names rx_tag*]] \
  -region bottom:[span $channel_from [expr {$margin + $core_width - 1.0}]] -group -order
set north_control {}
foreach pattern {tx_valid tx_sop tx_eop tx_empty* tx_trim tx_tag* tx_credit gnt_* req_* cfg_* lapse_tick evt_* sts_* core_rst_n scan_*} {
  set north_control [concat $north_control [port_names $pattern]]
}
# The control pins are spread along the whole north edge between the tx_data
# groups. Each of them meets a strip stage or a port buffer in the top's
# 10.8 um north strip, and packed over the header queue's channel they
# overflowed the top's horizontal layers there.
set_io_pin_constraint -pin_names $north_control \
  -region top:[span [expr {$margin + 1.0}] [expr {$margin + $core_width - 1.0}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -exclude top:[span [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

set handle [open $build/reports/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f\nscan_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\nsouth_band_um %.3f\ncolumn_pitch_um %.3f" \
  $cell_area $scan_area $macro_area [expr {$core_width * $core_height}] $core_width $core_height $south_band $column_pitch]
close $handle
write_db $build/floorplan.odb
