source flow/backend.tcl
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]

# base database and the threshold-voltage swaps of the ECO stage
set handle [open $build/$to/swaps.tcl]
set lines [split [read $handle] \n]
close $handle
set base [lindex [lindex $lines 0] 2]
set_thread_count $threads
load_libraries
read_db $base
set block [ord::get_db_block]

proc unrouted_count {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set before [unrouted_count]
set swaps 0
foreach line $lines {
  if {[lindex $line 0] eq "replace_cell"} {
    replace_cell [lindex $line 1] [lindex $line 2]
    incr swaps
  }
}
set after [unrouted_count]
puts "eco_apply: $swaps swaps on $base, nets without wires $before before and $after after"
if {$after > $before} {
  error "eco_apply: the swaps left [expr {$after - $before}] nets without wires"
}
write_db $build/$to.odb
