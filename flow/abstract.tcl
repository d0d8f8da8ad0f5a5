source flow/backend.tcl
set_thread_count $threads
set view $::env(VIEW)
set out $build/abstract

# VIEW_FROM names an earlier stage of the slice, so that the top can start
# before the slice is finished. VIEW_SPEF gives that stage's extracted
# parasitics; without it the nets are estimated from the global routes, or
# from placement before global routing.
set from [expr {[info exists ::env(VIEW_FROM)] ? $::env(VIEW_FROM) : "final"}]
file mkdir $out

if {$view eq "lef"} {
  read_db $build/$from.odb
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

# one corner a session, or the fast view takes the slow clock-to-output
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $view]
set suffix [expr {$view eq "fast" ? "fast.lib" : "lib"}]
foreach lib $libs {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $kit/macros/$master.$suffix
}
# the top models its slices by their own views at the same corner
if {$design eq "voq_top"} {
  read_liberty build/voq_slice/abstract/voq_slice.$view.lib
}
read_db $build/$from.odb

# The views are written from the constraints without set_driving_cell,
# because a driver on core_clk would be counted into every arc (25 ps).
set sdc $out/$top.views.sdc
set source [open constraints/$design.sdc]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
if {$from eq "final"} {
  read_spef $build/final/$top.$view.spef
} elseif {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc

# Estimates need the clocks and the port budgets need the estimates, so the
# constraints are read a second time.
if {$from ne "final" && ![info exists ::env(VIEW_SPEF)]} {
  source $kit/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
  read_sdc $sdc
}

# scan_en stays free, so the chains through the block keep their arcs in
# the level above
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${top}_$view -cell_name $top $out/$top.$view.lib
