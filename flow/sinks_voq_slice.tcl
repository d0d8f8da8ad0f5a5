source flow/backend.tcl

# The earliest and latest core_clk arrival at the slice's registers and
# macros, from its clock pin, at one corner (SINKS_CORNER, slow or fast) of
# the routed slice, in a session of its own. The top's hold round keeps its
# own registers within the skew limit of these at both corners.
set_thread_count $threads
set corner [expr {[info exists ::env(SINKS_CORNER)] ? $::env(SINKS_CORNER) : "slow"}]
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $kit/macros/$master.[expr {$corner eq "fast" ? "fast.lib" : "lib"}]
}
read_db $build/final.odb
read_spef $build/final/$top.$corner.spef

# without set_driving_cell, as for the views, since the top drives core_clk
# from its own tree
set sdc $build/reports/sinks.$corner.sdc
set source [open constraints/$design.sdc]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set earliest ""
set latest ""
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "sinks: no arrival at [get_full_name $pin]"
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  incr count
}
set handle [open $build/reports/final.sinks.$corner.txt w]
puts $handle "sinks\t$count"
puts $handle [format "earliest\t%.1f\t%s" {*}$earliest]
puts $handle [format "latest\t%.1f\t%s" {*}$latest]
close $handle
puts [format "sinks at $corner: %d, earliest %.1f ps at %s, latest %.1f ps at %s" $count {*}$earliest {*}$latest]
