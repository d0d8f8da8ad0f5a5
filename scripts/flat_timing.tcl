source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
suppress_msg 1212 1111

# every threshold flavour, since the final netlists may hold SLVT cells
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $kit/macros/$master.[expr {$corner eq "slow" ? "lib" : "fast.lib"}]
}

if {$::env(SLICE_NETLIST) ne ""} {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)

set slices [get_cells -filter "ref_name == voq_slice" *]
puts "slices: [llength $slices]"
# parasitics of each slice copy under its own instance
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc [constraints_of $mode]
# OpenSTA passes no clock edge through an ICG whose SE is held high, so
# shift is held at the flops' SE pins and the clock gates stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

# The slices' SRAMs have only a typical view, and the top's constraints,
# written for slice views, carry no derate for them.
set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
  source $::env(EXTRA)
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
puts [format "FIGURE setup %.1f" [worst_slack -max]]
puts [format "FIGURE hold %.1f" [worst_slack -min]]
puts [format "FIGURE setup_tns %.1f" [total_negative_slack -max]]

# Every scan step is timed in shift. A flop whose clock stops at a gate
# leaves its own SI pin and the next one in the chain without a path, and
# check_setup lists only the second.
if {$mode eq "shift"} {
  set untimed 0
  set handle [open $out.untimed.txt w]
  set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
  foreach pin [concat $scan_inputs [get_ports -quiet scan_out*]] {
    set sides {}
    foreach side {max min} {
      if {[get_property $pin slack_$side] eq "INF"} {
        lappend sides $side
      }
    }
    if {[llength $sides]} {
      puts $handle "[join $sides /] [get_full_name $pin]"
      incr untimed
    }
  }
  close $handle
  puts "FIGURE untimed $untimed"
}

# core_clk arrival at every register and macro clock pin, slices included
if {$mode eq "func"} {
  set count 0
  set unreached 0
  set latest ""
  set earliest ""
  set handle [open $out.sinks.txt w]
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      incr unreached
      continue
    }
    puts $handle [format "%.1f %s" $arrival [get_full_name $pin]]
    incr count
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  close $handle
  puts "FIGURE sinks $count"
  puts "FIGURE unreached $unreached"
  puts [format "FIGURE insertion %.1f %s" {*}$latest]
  puts [format "FIGURE earliest %.1f %s" {*}$earliest]
}
