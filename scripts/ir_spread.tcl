# The top's static drop with each slice's current spread over its supply
# straps, an own check that stands in for the sign-off drop check while
# that check feeds each slice's current in at one column of nodes
# (signoff/pending, voq_top:ir). Run by scripts/ir_spread.py, in two steps.
#
# IR_STEP slice: reads the slice's final database and prints each instance's
# box, in the slice's own coordinates, as "BOX name xlo ylo xhi yhi" (um).
#
# IR_STEP top: reads the top's final database and IR_LOADS, the list that
# ir_spread.py made of each slice's strap segments and the slice's power
# drawn through each. Each slice's supply pins are taken off its nets and
# stand again as one load instance a segment, whose pin is that piece of
# the strap, so that the solver feeds the slice's current in along the
# whole of each strap, near where the slice's cells draw it. The top's own
# cells draw the power given in IR_TOP_POWER. The nets are fed over the
# top's supply pins, on M9. Layer resistances are the kit's: the per-um
# values of build/kit/layer_rc.tcl times each layer's width in the
# technology LEF, M8 and M9 (which have none there) at M7's value a square,
# and V8's for V9. It writes IR_OUT/NET.voltage.csv and prints
# "DROP NET where volts node" for the worst top cell and the worst load.
set step $::env(IR_STEP)

if {$step eq "slice"} {
  read_db $::env(IR_SLICE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts [format "BOX %s %.4f %.4f %.4f %.4f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  exit
}

read_db $::env(IR_TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts $::env(IR_VOLTS)

# layer resistances in ohms a square, and a cut
set per_um [dict create]
set per_cut [dict create]
set rc [open build/kit/layer_rc.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set per_um $layer $value
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set per_cut $layer $value
  }
}
close $rc
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $per_um $layer]} { error "ir_spread: no resistance for $layer in build/kit/layer_rc.tcl" }
  set tech_layer [$tech findLayer $layer]
  set ohms [expr {[dict get $per_um $layer] * 1000.0 * [$tech_layer getWidth] / double($dbu)}]
  $tech_layer setResistance $ohms
  puts [format "ir_spread: %s %.4f ohm a square" $layer $ohms]
}
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $m7 }
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $per_cut $via]} { error "ir_spread: no resistance for $via in build/kit/layer_rc.tcl" }
  [$tech findLayer $via] setResistance [expr {[dict get $per_cut $via] * 1000.0}]
}
[$tech findLayer V9] setResistance [expr {[dict get $per_cut V8] * 1000.0}]

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# the top's own cells
set scene [sta::cmd_scene]
set top_power 0.0
set powered 0
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set listed [open $::env(IR_TOP_POWER)]
gets $listed header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "ir_spread: $::env(IR_TOP_POWER) does not start with instance ... total_w"
}
while {[gets $listed line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {![dict exists $by_name $name]} { error "ir_spread: $name of the power list is not in the top" }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] eq "voq_slice"} { continue }
  psm::set_inst_power $inst $scene $watts
  set top_power [expr {$top_power + $watts}]
  incr powered
}
close $listed
puts [format "ir_spread: %d top cells draw %.3f mW" $powered [expr {$top_power * 1e3}]]

# the slices' loads, one instance a strap segment, on masters of a LEF of
# their own, read in so that the timer knows them
set listed [open $::env(IR_LOADS)]
set load_lines [split [string trim [read $listed]] "\n"]
close $listed
set masters [dict create]
set lef [open $::env(IR_OUT)/loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach line $load_lines {
  lassign $line net_name xlo ylo xhi yhi watts
  set width [expr {round(($xhi - $xlo) * $dbu)}]
  set height [expr {round(($yhi - $ylo) * $dbu)}]
  set key "$net_name.$width.$height"
  if {[dict exists $masters $key]} { continue }
  set name "ir_load_[dict size $masters]"
  dict set masters $key $name
  set w [expr {$width / double($dbu)}]
  set h [expr {$height / double($dbu)}]
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}] ;"
  puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 $w $h ;\n    END\n  END $net_name\nEND $name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $::env(IR_OUT)/loads.lef

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voq_slice"} {
    lappend slices $inst
    psm::set_inst_power $inst $scene 0.0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { $iterm disconnect }
    }
  }
}
if {[llength $slices] != 8} { error "ir_spread: [llength $slices] slices in the top, not 8" }
set loads 0
set load_power 0.0
foreach line $load_lines {
  lassign $line net_name xlo ylo xhi yhi watts
  set net [$block findNet $net_name]
  set width [expr {round(($xhi - $xlo) * $dbu)}]
  set height [expr {round(($yhi - $ylo) * $dbu)}]
  set master [[ord::get_db] findMaster [dict get $masters "$net_name.$width.$height"]]
  foreach slice $slices {
    if {[$slice getOrient] ne "R0"} { error "ir_spread: [$slice getName] is not placed R0" }
    lassign [$slice getLocation] sx sy
    set load [odb::dbInst_create $block $master "ir_load_[$slice getName]_$loads"]
    $load setLocation [expr {$sx + round($xlo * $dbu)}] [expr {$sy + round($ylo * $dbu)}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    psm::set_inst_power $load $scene $watts
    set load_power [expr {$load_power + $watts}]
    incr loads
  }
}
puts [format "ir_spread: %d loads on the slices' straps draw %.3f mW" $loads [expr {$load_power * 1e3}]]

file mkdir $::env(IR_OUT)
foreach net_name {VDD VSS} {
  set csv $::env(IR_OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $csv
  set worst [dict create cell {0 -} load {0 -}]
  set handle [open $csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    set kind [expr {[string match ir_load_* $instance] ? "load" : "cell"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$instance ($x, $y)"]
    }
  }
  close $handle
  foreach kind {cell load} {
    lassign [dict get $worst $kind] drop where
    puts [format "DROP %s %s %.6f %s" $net_name $kind $drop $where]
  }
}
