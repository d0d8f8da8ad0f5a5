source flow/settings.tcl
set_thread_count $threads
set view $::env(VIEW)
set out $build/abstract

if {$view eq "lef"} {
  read_db $build/place.odb
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

# one corner a session, or the fast view takes the slow clock-to-output
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $view]
set suffix [expr {$view eq "fast" ? "fast.lib" : "lib"}]
foreach lib $libs {
  if {[regexp {_(LVT|RVT)_} $lib]} {
    read_liberty $lib
  }
}
foreach master $sram_masters {
  read_liberty $kit/macros/$master.$suffix
}
read_db $build/place.odb
read_sdc constraints/$design.sdc
source $kit/layer_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The model is written without the input driver, because a driving cell on
# core_clk would be counted into every arc of the view.
set_drive 0 [all_inputs]

# A trial clock tree, kept out of the database, gives the view a latency
# near the built one's. The unbuffered net would put nanoseconds into every arc.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en stays free, so the chains through the slice keep their arcs at the top
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${top}_$view -cell_name $top $out/$top.$view.lib
