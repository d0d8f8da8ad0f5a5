package require json

set design $::env(DESIGN)
set build build/$design
set kit build/kit
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc read_list {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

set design_json [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design_json top]

# kit
set tech_lef $kit/lef/tech.lef
set cell_lefs [list $kit/lef/cells_L.lef $kit/lef/cells_R.lef $kit/lef/cells_SL.lef]
set slow_libs [read_list $kit/lib_SS.txt]
set fast_libs [read_list $kit/lib_FF.txt]
set typical_libs [read_list $kit/lib_TT.txt]
set sram_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_64x256}
set site asap7sc7p5t

# synthesis
set clock_period_ps 909
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set utilisation 0.53
# The cells' growth from the synthesised netlist with its scan flops to the
# routed block: the clock tree, timing and hold repair, taps and ties. The
# slice grew 1.215 times in run BE and reached 54.88% in a core sized at
# 1.15; 1.25 keeps a little in hand. The hub's width keeps 1.15.
set growth [expr {$design eq "voq_slice" ? 1.25 : 1.15}]
set macro_channel 10.0
set macro_halo 2.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# routing and power
if {$design eq "voq_slice"} {
  set top_routing_layer M6
  set power_pin_layer M6
} else {
  set top_routing_layer M7
  set power_pin_layer M9
}
set bottom_routing_layer M2
set clock_bottom_layer M4

# scan
set scan_chains [expr {$design eq "voq_slice" ? 8 : 16}]

# placement
# At 0.62 the slice's global routes crowded M2 and M3 to half their tracks
# around the next-cell table and the payload stream registers, and detoured
# a clock leaf to 615 ps of slew (run V). At 0.62 the top left the south
# half of the hub empty and packed the crossing FIFOs and the strip stages
# into its north end and the strip beside it, at about 10 pins a square
# micron, where most of the detailed router's violations lay (run AC). At
# 0.45 the hub fills from y = 86 um up and that peak falls to 7.6.
set place_density [expr {$design eq "voq_slice" ? 0.55 : 0.45}]

proc load_libraries {} {
  global slow_libs fast_libs kit sram_masters design
  # the kit's timing groups from output pins, and arcs the FF view lacks
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast
  foreach corner {slow fast} libs [list $slow_libs $fast_libs] suffix {lib fast.lib} {
    foreach lib $libs {
      if {[regexp {_(LVT|RVT)_} $lib]} {
        read_liberty -corner $corner $lib
      }
    }
    # the kit ships one typical view of each SRAM
    foreach master $sram_masters {
      read_liberty -corner $corner $kit/macros/$master.$suffix
    }
    if {$design eq "voq_top"} {
      read_liberty -corner $corner build/voq_slice/abstract/voq_slice.$corner.lib
    }
  }
}

proc load_stage {stage} {
  global build threads
  set_thread_count $threads
  load_libraries
  read_db $build/$stage.odb
}

proc constraints_of {mode} {
  global design
  return [expr {$mode eq "func" ? "constraints/$design.sdc" : "constraints/$design.$mode.sdc"}]
}

# A scan chain may step between core_clk and fab_clk. The flow's timer times
# those steps at SI pins and slice scan inputs even with scan_en held low, at
# the clocks' closest edges, while sign-off finds no such path. They carry
# data only in shift, where both clocks run in phase, so the flow bounds them
# like the other crossings instead of repairing them.
proc bound_scan_steps {} {
  global design
  if {$design ne "voq_top"} {
    return
  }
  set scan_inputs [concat [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] [get_pins u_slice*/scan_in*]]
  foreach {from to} {core_clk fab_clk fab_clk core_clk} {
    set_max_delay 909 -ignore_clock_latency -from [get_clocks $from] -through $scan_inputs -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -through $scan_inputs -to [get_clocks $to]
  }
}

proc load_constraints {} {
  global design kit
  read_sdc constraints/$design.sdc
  # scan_en stays free in the flow, so shift paths get hold repair too
  unset_case_analysis [get_ports scan_en]
  bound_scan_steps
  source $kit/layer_rc.tcl
  # clock nets are estimated on M5 rather than the platform's average
  set_wire_rc -clock -layer M5
}
