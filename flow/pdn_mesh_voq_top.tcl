# The top's M8 and M9 supply straps at half their pitch, on the routed
# database, with V7 and V8 cuts at each new crossing.
#
# With M8 and M9 at 21.6 um a net, a slice's current climbs its M7 straps up
# to 10.8 um to an M8 strap and runs up to 10.8 um along M8 to an M9 strap,
# and the top's drop at the slices' M6 straps read 2.67% (VDD) and 3.35%
# (VSS) with each slice's current spread over its straps
# (scripts/ir_spread.py on run AT), against the top's 2%. The new straps sit
# halfway between the old ones, of the same width, and the M9 ones are
# supply pins as the old ones are. Only supply shapes above M7 and V7 cuts
# on the M7 supply straps are added: no cell moves and no signal wire
# changes, so the routed database needs no new routing.
#
# MESH_FROM names the stage read (hold3), MESH_WRITE the stage written
# (mesh).
source flow/settings.tcl
set from $::env(MESH_FROM)
set write $::env(MESH_WRITE)
read_db $build/$from.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {round(10.8 * $dbu)}]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc boxes_of {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}
proc vias_of {net bottom} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom} {
          lappend found [list $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}
proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# existing straps of both nets, for the spacing test
set nets [list [$block findNet VDD] [$block findNet VSS]]
set all_m8 {}
set all_m9 {}
foreach net $nets {
  lappend all_m8 {*}[boxes_of $net $m8]
  lappend all_m9 {*}[boxes_of $net $m9]
}
set gap [expr {round(1.6 * $dbu)}]

set added [dict create m8 0 m9 0 v7 0 v8 0]
set new_boxes [dict create m8 {} m9 {}]
foreach net $nets {
  set name [$net getName]
  set wire [odb::dbSWire_create $net ROUTED]
  # M8 straps run across the row, M9 straps up the row: a new one halfway
  # above each old one that is not at the die's edge strips' full length
  set new_m8 {}
  foreach box [boxes_of $net $m8] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < [$die dx] / 2} { continue }
    set new [list $x0 [expr {$y0 + $half}] $x1 [expr {$y1 + $half}]]
    if {[lindex $new 3] > [$die yMax] - $gap} { continue }
    foreach other [concat $all_m8 [dict get $new_boxes m8]] {
      if {[overlaps $new $other [expr {$gap - 1}]]} { error "pdn_mesh: new M8 $name strap $new is within 1.6 um of $other" }
    }
    lappend new_m8 $new
  }
  set new_m9 {}
  foreach box [boxes_of $net $m9] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < [$die dy] / 2} { continue }
    set new [list [expr {$x0 + $half}] $y0 [expr {$x1 + $half}] $y1]
    if {[lindex $new 2] > [$die xMax] - $gap} { continue }
    foreach other [concat $all_m9 [dict get $new_boxes m9]] {
      if {[overlaps $new $other [expr {$gap - 1}]]} { error "pdn_mesh: new M9 $name strap $new is within 1.6 um of $other" }
    }
    lappend new_m9 $new
  }
  dict lappend new_boxes m8 {*}$new_m8
  dict lappend new_boxes m9 {*}$new_m9
  foreach box $new_m8 {
    odb::dbSBox_create $wire $m8 {*}$box STRIPE
    dict incr added m8
  }
  # the M9 straps are supply pins, as the old ones are
  set port [lindex [$net getBTerms] 0]
  foreach box $new_m9 {
    odb::dbSBox_create $wire $m9 {*}$box STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 {*}$box
    $pin setPlacementStatus FIRM
    dict incr added m9
  }

  # V7 cuts: each new M8 strap on each M7 supply strap of the net that it
  # crosses in full, with the block via that the strap's width already uses
  set v7_by_width [dict create]
  foreach entry [vias_of $net M7] {
    lassign $entry via x0 y0 x1 y1
    dict set v7_by_width [expr {$x1 - $x0}] $via
  }
  set missing 0
  foreach strap [boxes_of $net $m7] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 - $sy0 < $sx1 - $sx0} { continue }
    foreach box $new_m8 {
      lassign $box bx0 by0 bx1 by1
      if {$sx0 < $bx0 || $sx1 > $bx1 || $sy0 > $by0 || $sy1 < $by1} { continue }
      set width [expr {$sx1 - $sx0}]
      if {![dict exists $v7_by_width $width]} { incr missing; continue }
      set via [dict get $v7_by_width $width]
      odb::dbSBox_create $wire $via [expr {($sx0 + $sx1) / 2}] [expr {($by0 + $by1) / 2}] STRIPE
      dict incr added v7
    }
  }
  if {$missing} { error "pdn_mesh: $missing crossings of $name on M7 straps of a width with no V7 via" }

  # V8 cuts at each crossing of M8 and M9 straps of the net where one is new
  set v8 [lindex [lindex [vias_of $net M8] 0] 0]
  if {$v8 eq ""} { error "pdn_mesh: no V8 via on $name" }
  set old_m8 [boxes_of $net $m8]
  set old_m8 [lmap box $old_m8 { if {$box in $new_m8} continue; set box }]
  set old_m9 [lmap box [boxes_of $net $m9] { if {$box in $new_m9} continue; set box }]
  foreach pair [list [list $new_m8 [concat $old_m9 $new_m9]] [list $old_m8 $new_m9]] {
    lassign $pair rows columns
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      foreach column $columns {
        lassign $column cx0 cy0 cx1 cy1
        if {$cx0 < $rx0 || $cx1 > $rx1 || $ry0 < $cy0 || $ry1 > $cy1} { continue }
        odb::dbSBox_create $wire $v8 [expr {($cx0 + $cx1) / 2}] [expr {($ry0 + $ry1) / 2}] STRIPE
        dict incr added v8
      }
    }
  }
}
puts "pdn_mesh: added [dict get $added m8] M8 straps, [dict get $added m9] M9 straps and pins, [dict get $added v7] V7 and [dict get $added v8] V8 arrays"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/$write.odb
