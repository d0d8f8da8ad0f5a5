set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set tree_built [expr {$stage ni {global_place place}}]
source [expr {$tree_built ? "flow/backend.tcl" : "flow/settings.tcl"}]
set mode $::env(MODE)
load_stage $stage
set ::clock_tree_built $tree_built
# At the final stage the parasitics come before the constraints, as
# sign-off reads them: the port budgets take the register nearest the mean
# clock arrival when the constraints are read (run AI's final top, read
# the other way round, took one whose arrival came 86 ps later at FF).
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final/$top.$corner.spef
  }
}
utl::teeStringBegin
read_sdc [constraints_of $mode]
set sdc_log [utl::teeStringEnd]
if {$mode eq "func"} {
  bound_scan_steps
}
if {$mode eq "shift"} {
  # OpenSTA passes no clock edge through an ICG whose SE is held high, so
  # shift is held at the flops' SE pins and the clock gates stay free.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}
source $kit/layer_rc.tcl
set_wire_rc -clock -layer M5
if {$stage ne "final"} {
  estimate_parasitics -placement
}

set reports $build/reports
set prefix $reports/$stage.$mode

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints > $prefix.check_setup.txt
set handle [open $prefix.check_setup.txt]
set unconstrained [string trim [read $handle]]
close $handle

# paths
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# worst slack of each unit, by the endpoint's first name
set units [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set instance [join [lrange [split $endpoint /] 0 end-1] /]
  set unit [expr {[string first / $instance] < 0 ? $top : [lindex [split $instance /] 0]}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 $endpoint [get_full_name [get_property $path startpoint]]]
  }
  dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
}
set handle [open $prefix.units.txt w]
puts $handle [format "%-28s %10s %8s  %s" unit worst_ps failing "worst path"]
dict for {unit entry} $units {
  lassign $entry slack count endpoint startpoint
  puts $handle [format "%-28s %10.1f %8d  %s -> %s" $unit $slack $count $startpoint $endpoint]
}
close $handle

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set unconnected_supply 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_supply
    }
  }
}
# macros placed inside the core, on the manufacturing grid, and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {![$macro isPlaced]} {
    lappend macro_faults "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# insertion delay and skew over every sink, macros included, at each corner
set clock_figures {}
if {$tree_built && $mode eq "func"} {
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 > $prefix.clock.$corner.txt
    set handle [open $prefix.clock.$corner.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> early late] || ![regexp -line {^\s*([-\d.]+) skew$} $text -> skew]} {
      error "report: no latency or skew in $prefix.clock.$corner.txt"
    }
    lappend clock_figures [format "insertion_%s_ps %s %s" $corner $early $late] [format "skew_%s_ps %s" $corner $skew]
  }
}

# SLVT share of the standard cells
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

set overflow NA
if {$mode eq "func" && $stage in {place cts}} {
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
  set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25
  utl::teeStringBegin
  global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/$stage.congestion.rpt
  set routing_log [utl::teeStringEnd]
  set handle [open $reports/$stage.global_route.log w]
  puts $handle $routing_log
  close $handle
  regexp -line {^Total\s.*/\s*(\d+)\s*$} $routing_log -> overflow
}

set handle [open $prefix.metrics w]
puts $handle "stage $stage"
puts $handle "mode $mode"
puts $handle [format "wns_ps %.1f" $wns]
puts $handle [format "tns_ps %.1f" $tns]
puts $handle [format "hold_ps %.1f" $hold]
puts $handle "overflow $overflow"
puts $handle "cells $cells"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
foreach line $clock_figures {
  puts $handle $line
}
puts $handle "unconstrained_endpoints [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S}]]"
puts $handle "unconnected_supply_pins $unconnected_supply"
puts $handle "illegal_macros [llength $macro_faults]"
close $handle

set failed 0
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log unmatched]} {
  puts "report: a constraint matches nothing: $unmatched"
  incr failed
}
if {$unconstrained ne ""} {
  puts "report: unconstrained endpoints in $mode, see $prefix.check_setup.txt"
  incr failed
}
if {$unconnected_supply > 0} {
  puts "report: $unconnected_supply supply pins are not connected"
  incr failed
}
if {[llength $macro_faults] > 0} {
  puts "report: [llength $macro_faults] macro faults, the first: [lindex $macro_faults 0]"
  incr failed
}
exit [expr {$failed ? 1 : 0}]
