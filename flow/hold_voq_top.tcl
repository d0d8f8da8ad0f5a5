source flow/backend.tcl

# The top's hold round, after the threshold-voltage round and before fill.
#
# HOLD_STEP judge times one mode (MODE) at one corner (CORNER) in a session
# of its own, as sign-off does, and lists the hold misses, the setup slack of
# every endpoint within reach and the pins over their slew limit. With both
# corners in one session the port budgets' reference register is the one
# nearest the mean at both corners together, while sign-off takes the one
# nearest the mean at the corner it times: run AI's flow read +3.7 ps of
# hold where sign-off read -30.2 ps at FF on 865 of u_slice4's rx inputs,
# whose reference register came 0.2958 ns into the tree there.
#
# HOLD_STEP fix reads the four lists, inserts hold buffers at each failing
# endpoint and a buffer halfway along each net that breaks the slew limit,
# legalises the new cells alone, and routes the changed nets on the routed
# database. It writes $build/$write.odb. The database is never extracted in
# this step, since extraction drops the detailed router's patches.
#
# HOLD_FROM names the stage read (eco), HOLD_SPEF its parasitics, and
# HOLD_OUT the folder for the lists. HOLD_WRITE names the stage written
# (hold), and its reports.
#
# The second round (HOLD_FROM hold, HOLD_WRITE hold2) repeats the round on
# the first round's routed database, for the few endpoints whose slack the
# first round's routing moved: in run AR, u_strip_config's
# g_depth[3].u_east_static/out_data[29] had +11.4 ps of hold at FF before
# the round and -2.0 ps after it, its capture clock 13.2 ps later on the
# new routes, and two scan steps missed setup by up to 5.5 ps at SS. It
# takes the setup margins HOLD_SETUP_MARGIN and HOLD_SLICE_PIN_MARGIN
# (below).
set step $::env(HOLD_STEP)
set from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "eco"}]
set from_db [expr {[string match *.odb $from] ? $from : "$build/$from.odb"}]
set spef $::env(HOLD_SPEF)
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$build/hold"}]
set write [expr {[info exists ::env(HOLD_WRITE)] ? $::env(HOLD_WRITE) : "hold"}]
file mkdir $out

# a hold endpoint is repaired to this slack, at both corners
set hold_target_ps 8.0
# An output port's budget counts from a reference register that sign-off
# picks at each corner, so the judge's port slack differs from sign-off's:
# run AP's judge read +14.4 ps at scan_out[15] in shift at FF, sign-off
# -2.3 ps. Ports are repaired to a larger slack.
set port_hold_target_ps 25.0
# and keeps this much setup slack at the slow corner, in every mode
set hold_setup_floor_ps 25.0
# setup slack listed by the judge; an endpoint not listed has more
set setup_listed_ps 300.0
# hold slack listed by the judge, so that a later capture clock can be
# counted in at endpoints that met the target
set hold_listed_ps 60.0
# register clock pin slew at the typical corner that a clock net is
# buffered above, short of sign-off's 60 ps for ASAP7
set clock_slew_ps 57.0
set clock_cell BUFx12f_ASAP7_75t_SL

# The specification's core_clk limits, over every sink of the block with
# the slices' own, and the room kept from them for flat timing, which read
# the top's registers up to 8.5 ps earlier than this flow in run AK
set insertion_limit_ps 595.0
set skew_limit_ps 100.0
set clock_window_margin_ps 10.0
set slice_sinks build/voq_slice/reports/final.sinks.slow.txt
set slice_sinks_fast build/voq_slice/reports/final.sinks.fast.txt
# a top register moves to another leaf of its clock within this distance,
# and a leaf takes at most leaf_move_limit of them. Without a limit, run
# AO's top moved 164 registers, some leaves took many, and their registers
# came at up to 628.6 ps at SS on the final routes, with 138 clock pins over
# the clock slew limit at TT and hold at -68.0 ps in func at SS.
set leaf_reach_um 60.0
set leaf_move_limit 2

# delay cells for hold, the kit's hold buffers, weakest first
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slew_cell BUFx4_ASAP7_75t_L
# the driver of a slice pin that gets hold buffers
set macro_driver_cell BUFx4_ASAP7_75t_R

proc load_one_corner {corner} {
  global slow_libs fast_libs typical_libs kit sram_masters
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners $corner
  set libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
  foreach lib $libs {
    read_liberty $lib
  }
  foreach master $sram_masters {
    read_liberty $kit/macros/$master.[expr {$corner eq "fast" ? "fast.lib" : "lib"}]
  }
  read_liberty build/voq_slice/abstract/voq_slice.$corner.lib
}

# The mode's constraints as sign-off reads them. In shift, scan_en is held
# at the flops' SE pins rather than at the port, since OpenSTA passes no
# clock edge through a clock gate whose SE is held high (sign-off times
# those registers).
proc read_mode {mode} {
  global kit
  set ::clock_tree_built 1
  read_sdc [constraints_of $mode]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  }
  set_propagated_clock [all_clocks]
  source $kit/layer_rc.tcl
  set_wire_rc -clock -layer M5
}

if {$step eq "judge"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set_thread_count $threads
  load_one_corner $corner
  read_db $from_db
  # parasitics before the constraints, as sign-off reads them: the port
  # budgets take the register nearest the mean arrival when the constraints
  # are read, and run AI's eco.odb read without parasitics took one whose
  # arrival came 382.3 ps into the tree at FF once extracted, where sign-off
  # took one at 295.8 ps (hold +56.3 against -30.2 ps at u_slice4's rx_data[197])
  read_spef $spef
  read_mode $mode
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set file $out/judge.$mode.$corner.tsv
  set handle [open $file w]
  puts $handle "worst\t$mode\t$corner\t[format %.1f $setup]\t[format %.1f $hold]"
  set misses 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_listed_ps -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $handle "hold\t[get_full_name [$path_end pin]]\t[format %.2f $slack]"
    if {$slack < $hold_target_ps} {
      incr misses
    }
  }
  set listed 0
  set slew_misses 0
  set clock_misses 0
  if {$corner eq "slow"} {
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_listed_ps -group_path_count 1000000 -endpoint_path_count 1] {
      puts $handle "setup\t[get_full_name [$path_end pin]]\t[format %.2f [sta::time_sta_ui [$path_end slack]]]"
      incr listed
    }
    if {$mode eq "func"} {
      # the top registers' clocks against the slices'
      foreach slice [get_cells -filter "ref_name == voq_slice" *] {
        set pin [get_pins [get_full_name $slice]/core_clk]
        puts $handle "slice_clock\t[get_full_name $pin]\t[format %.2f [get_property $pin arrival_max_rise]]"
      }
      foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          continue
        }
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
          continue
        }
        puts $handle "clock_arrival\t[get_full_name $pin]\t[format %.2f [get_property $pin arrival_max_rise]]"
      }
    }
    report_check_types -max_slew -violators > $out/slew.$mode.$corner.txt
    foreach line [read_list $out/slew.$mode.$corner.txt] {
      if {[string match *VIOLATED* $line]} {
        puts $handle "slew\t[lindex $line 0]\t[lindex $line 2]"
        incr slew_misses
      }
    }
  }
  # the clocks at FF too, for the clock window there
  if {$corner eq "fast" && $mode eq "func"} {
    foreach slice [get_cells -filter "ref_name == voq_slice" *] {
      set pin [get_pins [get_full_name $slice]/core_clk]
      puts $handle "slice_clock_fast\t[get_full_name $pin]\t[format %.2f [get_property $pin arrival_max_rise]]"
    }
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
        continue
      }
      puts $handle "clock_arrival_fast\t[get_full_name $pin]\t[format %.2f [get_property $pin arrival_max_rise]]"
    }
  }
  # clock pins over the slew limit at the typical corner, where sign-off
  # judges clock slew
  if {$corner eq "typical"} {
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew_ps} {
        puts $handle "clock_slew\t[get_full_name $pin]\t[format %.1f $slew]"
        incr clock_misses
      }
    }
    # registers on port paths, whose clock sign-off holds near the mean
    set port_registers {}
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] {
      lappend pins [$path_end pin]
    }
    foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 10] {
      lappend pins [get_property $path_end startpoint]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend port_registers [get_full_name $cell]
      }
    }
    foreach name [lsort -unique $port_registers] {
      puts $handle "port_register\t$name\t-"
    }
  }
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.$mode.$corner.txt
  close $handle
  puts [format "hold: %s at %s, setup %.1f ps, hold %.1f ps, %d endpoints below %.1f ps of hold, %d setup endpoints listed, %d pins over the slew limit, %d register clock pins over %.1f ps" \
    $mode $corner $setup $hold $misses $hold_target_ps $listed $slew_misses $clock_misses $clock_slew_ps]
  exit
}

if {$step ne "fix"} {
  error "hold: HOLD_STEP is judge or fix, not $step"
}

# The lists of the five judge sessions: the worst hold slack of each
# endpoint at each corner over both modes
set slack_fast [dict create]
set slack_slow [dict create]
set setup_room [dict create]
set slew_pins [dict create]
set clock_pins [dict create]
set port_registers [dict create]
set slice_clocks [dict create]
set clock_arrivals [dict create]
set slice_clocks_fast [dict create]
set clock_arrivals_fast [dict create]
foreach {mode corner} {func slow func fast shift slow shift fast func typical} {
  if {1} {
    set file $out/judge.$mode.$corner.tsv
    set lines [read_list $file]
    if {[lindex [split [lindex $lines 0] \t] 0] ne "worst"} {
      error "hold: $file has no worst line"
    }
    foreach line [lrange $lines 1 end] {
      lassign [split $line \t] kind pin value
      switch $kind {
        hold {
          # a typical-corner need is met with the fast corner's delays,
          # which are shorter
          set table [expr {$corner eq "slow" ? "slack_slow" : "slack_fast"}]
          if {![dict exists [set $table] $pin] || [dict get [set $table] $pin] > $value} {
            dict set $table $pin $value
          }
        }
        setup {
          if {![dict exists $setup_room $pin] || [dict get $setup_room $pin] > $value} {
            dict set setup_room $pin $value
          }
        }
        slew {
          dict set slew_pins $pin $value
        }
        clock_slew {
          dict set clock_pins $pin $value
        }
        port_register {
          dict set port_registers $pin 1
        }
        slice_clock {
          dict set slice_clocks $pin $value
        }
        clock_arrival {
          dict set clock_arrivals $pin $value
        }
        slice_clock_fast {
          dict set slice_clocks_fast $pin $value
        }
        clock_arrival_fast {
          dict set clock_arrivals_fast $pin $value
        }
        default {
          error "hold: unread line in $file: $line"
        }
      }
    }
  }
}
# The window for the top's registers at each corner: within the skew limit
# of the slices' earliest and latest sinks, and short of the insertion limit
proc clock_window {corner sinks_file slice_pins} {
  global skew_limit_ps insertion_limit_ps clock_window_margin_ps
  set earliest ""
  set latest ""
  foreach line [read_list $sinks_file] {
    lassign [split $line \t] kind value
    switch $kind {
      earliest {
        set earliest $value
      }
      latest {
        set latest $value
      }
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    error "hold: $sinks_file gives no earliest or latest sink"
  }
  if {[dict size $slice_pins] == 0} {
    error "hold: the judge lists give no slice clock pin at the $corner corner"
  }
  set pin_early [tcl::mathfunc::min {*}[dict values $slice_pins]]
  set pin_late [tcl::mathfunc::max {*}[dict values $slice_pins]]
  set low [expr {$pin_late + $latest - $skew_limit_ps + $clock_window_margin_ps}]
  set high [expr {min($pin_early + $earliest + $skew_limit_ps, $insertion_limit_ps) - $clock_window_margin_ps}]
  puts [format "hold: at the %s corner, slice clock pins at %.1f to %.1f ps, the slices' sinks %.1f to %.1f ps behind them, so the top's registers are kept within %.1f to %.1f ps" \
    $corner $pin_early $pin_late $earliest $latest $low $high]
  if {$pin_late + $latest > $insertion_limit_ps - $clock_window_margin_ps} {
    puts [format "hold: the slices' latest sink comes at %.1f ps at the %s corner, within %.1f ps of the insertion limit or over it" \
      [expr {$pin_late + $latest}] $corner $clock_window_margin_ps]
  }
  return [list $low $high]
}
if {[dict size $clock_arrivals] == 0 || [dict size $clock_arrivals_fast] == 0} {
  error "hold: the judge lists give no clock arrivals"
}
lassign [clock_window slow $slice_sinks $slice_clocks] window_low window_high
lassign [clock_window fast $slice_sinks_fast $slice_clocks_fast] window_low_fast window_high_fast
puts "hold: [dict size $slack_fast] and [dict size $slack_slow] endpoints listed at the fast and slow corners, [dict size $slew_pins] pins over the slew limit, [dict size $clock_pins] clock pins over $clock_slew_ps ps at the typical corner"

set_thread_count $threads
load_libraries
read_db $from_db
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_mode func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "hold: $from_db holds no global routes"
}
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
global_route -start_incremental
# new nets get placement estimates, the others keep their extraction
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# by name, since a destroyed cell's handle can come back as a new cell's
set old_insts {}
foreach inst [$block getInsts] {
  lappend old_insts [$inst getName]
}
set touched_nets {}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc to_um {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc arrivals {pin} {
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  return [list $early $late]
}

proc register_clocks {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set found [get_full_name [get_cells -of_objects $pin]] [arrivals $pin]
  }
  return $found
}

# Clock slew: a clock buffer halfway between the net's driver and its pins
# over the limit. Run AI's final top had 18 clock pins over 60 ps at TT, the
# worst 172 ps on u_strip_config's registers at the far end of a leaf that
# spans 110 um of the strip. The registers whose clock moves carry the
# change into the hold needs of their data pins.
set clock_buffers 0
set clocks_before [register_clocks]

# the rising edge, which clocks every register of the top
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the first cell above a clock net that is not a buffer, or the port
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root $name
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set root [$inst getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
        }
      }
    }
  }
  set clock_roots($name) $root
  return $root
}

# A buffer left with no load goes, and so on up the tree.
proc remove_unloaded {net} {
  global touched_nets block
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set above ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set above [$iterm getNet]
    }
  }
  puts "hold: [$inst getName] drives no load and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$above ne ""} {
    lappend touched_nets [$above getName]
    remove_unloaded $above
  }
}

# Clock window: a register of the top that comes earlier than the window
# gets a clock buffer in front, with the others of its net that are early;
# one that comes later moves to the nearest leaf of the same clock branch
# whose driver leaves it inside. In run AK, flat timing read 135.9 ps of
# skew between u_grant_steer's side 1 stages, 26 registers behind two clock
# gates at 470 ps, and u_strip_status/g_lane[1].u_lane/link_data[60] at
# 605.9 ps, 160 um from its leaf buffer behind a repair buffer.
#
# The window holds at both corners: the judge's arrivals at each, and in
# this session the fast corner's from the earliest arrivals, which with both
# corners loaded are the fast corner's, scaled from the early derate to the
# late one that flat timing reads.
# a buffer taken out again, its loads back on its input net
proc undo_buffer {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold: no cell $name to take out"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc fast_arrival {pin} {
  return [expr {[get_property $pin arrival_min_rise] * 1.05 / 0.95}]
}
set window_pins [dict create]
set early_by_net [dict create]
set late_pins {}
dict for {name arrival} $clock_arrivals {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold: clock pin $name is no instance pin"
  }
  if {![dict exists $clock_arrivals_fast $name]} {
    error "hold: clock pin $name has no arrival at the fast corner"
  }
  set arrival_fast [dict get $clock_arrivals_fast $name]
  if {$arrival < $window_low || $arrival_fast < $window_low_fast} {
    dict lappend early_by_net [get_full_name [get_nets -of_objects $pin]] $name
  } elseif {$arrival > $window_high || $arrival_fast > $window_high_fast} {
    lappend late_pins $name
  }
}
# The second round leaves every clock net as routed (HOLD_CLOCK_EDITS 0).
# A leaf buffer that a move empties is removed, and the router then routes
# the net above it again, which shifted the registers of that tap: in run
# AR the first round's moves took 13.2 ps more clock at FF to
# u_strip_config/g_depth[3].u_east_static/out_data[29], and in run AS the
# second round's took 12 ps more to 66 registers, u_strip_config's
# g_depth[6] and [7] west registers among them, where its judges had left
# them 10 to 20 ps of hold.
set clock_edits [expr {[info exists ::env(HOLD_CLOCK_EDITS)] ? $::env(HOLD_CLOCK_EDITS) : 1}]
if {!$clock_edits} {
  puts "hold: clock nets left as routed: [dict size $early_by_net] early clock nets, [llength $late_pins] late registers and [dict size $clock_pins] clock pins over $clock_slew_ps ps not mended"
  set early_by_net [dict create]
  set late_pins {}
  set clock_pins [dict create]
}
set window_buffers 0
dict for {net_name names} $early_by_net {
  set pins [lmap name $names {get_pins $name}]
  set first [tcl::mathfunc::min {*}[lmap name $names {dict get $clock_arrivals $name}]]
  set first_fast [tcl::mathfunc::min {*}[lmap name $names {dict get $clock_arrivals_fast $name}]]
  set last [tcl::mathfunc::max {*}[lmap name $names {dict get $clock_arrivals $name}]]
  set last_fast [tcl::mathfunc::max {*}[lmap name $names {dict get $clock_arrivals_fast $name}]]
  set before [late_arrival [lindex $pins 0]]
  set before_fast [fast_arrival [lindex $pins 0]]
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    incr sx $x
    incr sy $y
  }
  foreach name $names {
    dict set window_pins $name 1
  }
  set x [expr {$sx / [llength $pins]}]
  set y [expr {$sy / [llength $pins]}]
  lappend touched_nets $net_name
  set added 0.0
  set added_fast 0.0
  set count 0
  # a buffer is kept only while the group's latest stays inside the window
  while {($first + $added < $window_low || $first_fast + $added_fast < $window_low_fast) && $count < 3} {
    set buffer [insert_buffer -buffer_cell $clock_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [to_um $x] [to_um $y]] -buffer_name hold_clkwin_ -net_name hold_clkwinnet_]
    set step [expr {[late_arrival [lindex $pins 0]] - $before - $added}]
    set step_fast [expr {[fast_arrival [lindex $pins 0]] - $before_fast - $added_fast}]
    if {$last + $added + $step > $window_high || $last_fast + $added_fast + $step_fast > $window_high_fast} {
      undo_buffer [get_full_name $buffer]
      puts [format "hold: a clock buffer on %s would take its latest register past the window (%.1f ps, %.1f ps at FF), taken out" \
        $net_name [expr {$last + $added + $step}] [expr {$last_fast + $added_fast + $step_fast}]]
      break
    }
    [[sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction == output"]] getNet] setSigType CLOCK
    incr window_buffers
    incr count
    set added [expr {$added + $step}]
    set added_fast [expr {$added_fast + $step_fast}]
  }
  puts [format "hold: %d clock buffers on %s for %d registers from %.1f ps (%.1f ps at FF), %.1f ps later (%.1f ps at FF)" \
    $count $net_name [llength $pins] $first $first_fast $added $added_fast]
  if {$first + $added < $window_low || $first_fast + $added_fast < $window_low_fast} {
    puts [format "hold: the registers on %s stay outside the window at %.1f ps (%.1f ps at FF)" $net_name [expr {$first + $added}] [expr {$first_fast + $added_fast}]]
  }
}

# the nets of the registers' clock pins that a buffer drives
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [$net getName] $net
  }
}
set leaves [dict values $leaves]
set window_moves 0
set moves_to [dict create]
foreach name $late_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set root [clock_root $old_net]
  lassign [pin_xy $pin] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {$net eq $old_net || [clock_root $net] ne $root} {
      continue
    }
    if {[dict exists $moves_to [$net getName]] && [dict get $moves_to [$net getName]] >= $leaf_move_limit} {
      continue
    }
    set driver [net_driver $net]
    lassign [$driver getAvgXY] ok dx dy
    set distance [to_um [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$distance > $leaf_reach_um || ($best ne "" && $distance >= $best_distance)} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [late_arrival $driver_pin]
    set arrival_fast [fast_arrival $driver_pin]
    if {$arrival < $window_low || $arrival > $window_high - 15.0 || $arrival_fast < $window_low_fast || $arrival_fast > $window_high_fast - 10.0} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    puts [format "hold: no leaf of %s within %.0f um for %s at %.1f ps" $root $leaf_reach_um $name [dict get $clock_arrivals $name]]
    continue
  }
  set before [late_arrival $pin]
  $iterm disconnect
  $iterm connect $best
  # An earlier capture clock costs the register's own inputs setup: the
  # move is kept only while each of them keeps the floor. In run AP's hold
  # round u_hub_regs/latency_max[14] moved 59.7 ps earlier with no such
  # test, and its setup read -65.3 ps on the final routes.
  set earlier [expr {$before - [late_arrival $pin]}]
  set room 1e9
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set input_name [get_full_name $input]
    if {[dict exists $setup_room $input_name]} {
      set room [expr {min($room, [dict get $setup_room $input_name])}]
    }
  }
  if {$room - $earlier < $hold_setup_floor_ps} {
    $iterm disconnect
    $iterm connect $old_net
    puts [format "hold: %s stays on %s, since %.1f ps earlier would leave its inputs %.1f ps of setup" \
      $name [$old_net getName] $earlier [expr {$room - $earlier}]]
    continue
  }
  lappend touched_nets [$old_net getName] [$best getName]
  dict incr moves_to [$best getName]
  dict set window_pins $name 1
  incr window_moves
  puts [format "hold: %s moves from %s to %s, %.1f um away, %.1f ps earlier" $name [$old_net getName] [$best getName] \
    $best_distance [expr {$before - [late_arrival $pin]}]]
  remove_unloaded $old_net
}
puts "hold: clock window: $window_buffers clock buffers, $window_moves registers moved to another leaf"
# The moves and the removed leaf buffers edit the database outside the
# resizer, which leaves their nets' parasitics invalid, and the next
# insert_buffer stops on it (EST-0104 in run AP). Estimate again, and read
# the extraction back over every net that it holds.
if {$window_moves} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set by_clock_net [dict create]
# the pins of a net on either side of its driver get a buffer each
dict for {name slew} $clock_pins {
  if {[dict exists $window_pins $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold: clock pin $name is no instance pin"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "hold: clock net [$net getName] has no driving cell, left"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [pin_xy $pin] x y
  dict lappend by_clock_net [list [get_full_name [get_nets -of_objects $pin]] [expr {$x < $dx ? "west" : "east"}]] $pin
}
# A register on a port path stays on its net, and the others of its group
# move, which takes their load off the net: run AJ's clock buffer made
# u_strip_status/g_lane[6].u_lane/link_data[41] 48.7 ps later than the mean
# at FF, where sign-off allows 45.45 ps to a port register.
dict for {key pins} $by_clock_net {
  lassign $key net_name side
  set moved {}
  set kept {}
  foreach pin $pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend kept [get_full_name $pin]
    } else {
      lappend moved $pin
    }
  }
  if {$kept ne {}} {
    puts "hold: port registers left on $net_name: [join $kept {, }]"
  }
  if {$moved eq {}} {
    continue
  }
  set pins $moved
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] ok dx dy
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    incr sx $x
    incr sy $y
  }
  set x [expr {($dx + $sx / [llength $pins]) / 2}]
  set y [expr {($dy + $sy / [llength $pins]) / 2}]
  lappend touched_nets [$net getName]
  set buffer [insert_buffer -buffer_cell $clock_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [to_um $x] [to_um $y]] -buffer_name hold_clk_ -net_name hold_clknet_]
  # the new net is a clock net, so that the router and the tree reports treat it so
  [[sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction == output"]] getNet] setSigType CLOCK
  incr clock_buffers
  puts [format "hold: clock buffer on %s for %d pins to its %s, at (%.1f, %.1f) um" $net_name [llength $pins] $side [to_um $x] [to_um $y]]
}
set clock_shift [dict create]
# the clock window's moves and the clock buffers both move registers' clocks
if {$clock_buffers || $window_moves} {
  dict for {name times} [register_clocks] {
    if {[dict exists $clocks_before $name]} {
      lassign [dict get $clocks_before $name] early0 late0
      lassign $times early late
      if {abs($early - $early0) > 0.05 || abs($late - $late0) > 0.05} {
        dict set clock_shift $name [list [expr {$early - $early0}] [expr {($late - $late0) * 0.95 / 1.05}]]
      }
    }
  }
  puts "hold: the clock window and the clock buffers moved the clock of [dict size $clock_shift] registers"
  dict for {name shift} $clock_shift {
    puts [format "hold: clock of %s moved %.1f ps at the fast corner, %.1f ps at the slow corner" $name {*}$shift]
  }
}

# hold needs, with the capture clock's move counted in
set need_fast [dict create]
set need_slow [dict create]
foreach {table slacks index} {need_fast slack_fast 0 need_slow slack_slow 1} {
  dict for {name slack} [set $slacks] {
    set move 0.0
    set target $port_hold_target_ps
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set target $hold_target_ps
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_shift $owner]} {
        set move [lindex [dict get $clock_shift $owner] $index]
      }
    }
    set need [expr {$target - $slack + $move}]
    if {$need > 0} {
      dict set $table $name $need
    }
  }
}
# A register whose clock came earlier launches earlier: its paths are timed
# again here, in func, where the reference of the port budgets does not
# enter a path between registers.
set relaunched 0
dict for {name shift} $clock_shift {
  if {min([lindex $shift 0], [lindex $shift 1]) > -0.5} {
    continue
  }
  foreach path_end [find_timing_paths -from [get_cells $name] -path_delay min -slack_max $hold_target_ps -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set need [expr {$hold_target_ps - [sta::time_sta_ui [$path_end slack]]}]
    if {![dict exists $need_fast $endpoint] || [dict get $need_fast $endpoint] < $need} {
      dict set need_fast $endpoint $need
      incr relaunched
    }
  }
}
puts "hold: $relaunched endpoints after registers whose clock came earlier"
puts "hold: [dict size $need_fast] endpoints to repair at the fast corner, [dict size $need_slow] at the slow corner"

# Slew: one buffer halfway between the driver and the pins over the limit
set slew_buffers 0
set by_net [dict create]
dict for {name slew} $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      error "hold: slew pin $name is neither a pin nor a port"
    }
    puts "hold: slew pin $name is a port, left"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    puts "hold: slew pin $name is on a clock or no net, left"
    continue
  }
  dict lappend by_net [$net getName] $pin
}
dict for {net_name pins} $by_net {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] ok dx dy
  } else {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] ok dx dy
  }
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    incr sx $x
    incr sy $y
  }
  set x [expr {($dx + $sx / [llength $pins]) / 2}]
  set y [expr {($dy + $sy / [llength $pins]) / 2}]
  lappend touched_nets $net_name
  insert_buffer -buffer_cell $slew_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [to_um $x] [to_um $y]] -buffer_name hold_slew_ -net_name hold_slew_net_
  incr slew_buffers
  puts [format "hold: buffer on %s for %d pins over the slew limit, at (%.1f, %.1f) um" $net_name [llength $pins] [to_um $x] [to_um $y]]
}

# Long slice inputs: repeaters evenly along the way. The slice's views are
# scalar in input slew, so a long wire into a slice pin is timed at the top
# without the slew that it gives the slice's first cells. In run AL the
# hub's scan chain reached u_slice7/scan_in[1] 189 um from its last
# repeater, with 221.7 ps of slew at the pin, and flat timing read -24.7 ps
# on that step where the views read +44.2 ps; 194 slice inputs lay more than
# 100 um from their drivers, the farthest 426 um.
set slice_input_reach_um 100.0
set reach_buffers 0
set reach_pins 0
# the pins' arrivals before their repeaters, which the hold repair below
# counts from, so that the repeaters' delay counts toward a hold need
set reach_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voq_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL SCAN RESET TIEOFF}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok px py
    set distance [to_um [expr {abs($dx - $px) + abs($dy - $py)}]]
    if {$distance <= $slice_input_reach_um} {
      continue
    }
    set count [expr {int(ceil($distance / $slice_input_reach_um)) - 1}]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    dict set reach_before $pin_name [arrivals $pin]
    lappend touched_nets [$net getName]
    for {set index 1} {$index <= $count} {incr index} {
      set x [expr {$dx + ($px - $dx) * $index / double($count + 1)}]
      set y [expr {$dy + ($py - $dy) * $index / double($count + 1)}]
      insert_buffer -buffer_cell $slew_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [to_um $x] [to_um $y]] -buffer_name hold_reach_ -net_name hold_reach_net_
      incr reach_buffers
    }
    incr reach_pins
    puts [format "hold: %d repeaters to %s, %.1f um from its driver" $count $pin_name $distance]
  }
}
puts "hold: $reach_buffers repeaters to $reach_pins slice inputs more than $slice_input_reach_um um from their drivers"

# Hold: a chain of hold buffers at the endpoint, each sized up before the
# next is added, measured after each change: the fast corner's earliest
# arrival for the fast-corner need, the slow corner's latest (less its
# derate) for the slow-corner need, and the setup slack left at the slow
# corner. A change that takes the setup slack below the floor is undone.
set endpoints [lsort -unique [concat [dict keys $need_fast] [dict keys $need_slow]]]
set hold_buffers 0
set hold_drivers 0
set repaired 0
set short {}
foreach name $endpoints {
  set fast [expr {[dict exists $need_fast $name] ? [dict get $need_fast $name] : 0.0}]
  set slow [expr {[dict exists $need_slow $name] ? [dict get $need_slow $name] : 0.0}]
  set room [expr {([dict exists $setup_room $name] ? [dict get $setup_room $name] : $setup_listed_ps) - $hold_setup_floor_ps}]
  set pin [get_pins -quiet $name]
  set port ""
  if {$pin eq ""} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "hold: endpoint $name is neither a pin nor a port"
    }
    # a scan output passes the scan_en gate only in shift, so the port's
    # chain is timed with scan_en free
    set pin [sta::find_pin $name]
    unset_case_analysis [get_ports scan_en]
    set net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
    lassign [pin_xy $pin] x y
  }
  lappend touched_nets [$net getName]
  lassign [arrivals $pin] early0 late0
  if {[dict exists $reach_before $name]} {
    lassign [dict get $reach_before $name] early0 late0
  }
  if {![string is double -strict $early0] || abs($early0) > 1e6 || abs($late0) > 1e6} {
    error "hold: endpoint $name has no arrival ($early0, $late0)"
  }
  set chain {}
  set added_fast 0.0
  set added_slow 0.0
  set added_late 0.0
  # A slice's pin gets a buffer of its own in front, so that no weak hold
  # buffer drives the slice's wire behind the pin, which its views do not
  # show: in run AJ an HB3xp67 at u_slice5/rx_data[213] took 227.4 ps at
  # SS in flat timing, and the slice's input buffer behind it 117.9 ps.
  set chain_pin $pin
  if {$port eq "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set driver [insert_buffer -buffer_cell $macro_driver_cell -load_pins $pin \
      -location [list [to_um $x] [to_um $y]] -buffer_name hold_drv_ -net_name hold_drvnet_]
    incr hold_drivers
    set chain_pin [get_pins -of_objects $driver -filter "direction == input"]
    lassign [arrivals $pin] early late
    set added_fast [expr {($early - $early0)}]
    set added_late [expr {($late - $late0)}]
    set added_slow [expr {$added_late * 0.95 / 1.05}]
  }
  while {$added_fast < $fast || $added_slow < $slow} {
    set last [lindex $chain end]
    set index [expr {$last eq "" ? 4 : [lsearch $hold_cells [[[sta::sta_to_db_inst $last] getMaster] getName]]}]
    if {$index < [llength $hold_cells] - 1} {
      set before [[sta::sta_to_db_inst $last] getMaster]
      replace_cell $last [lindex $hold_cells $index+1]
      set undo [list replace_cell $last [$before getName]]
    } else {
      # the first cell is chosen from the fast-corner need, the next one weakest
      set size 0
      if {$chain eq {}} {
        foreach limit {13 20 28} {
          if {$fast - $added_fast > $limit} {
            incr size
          }
        }
      }
      # insert_buffer appends a number to the names that it is given; the
      # chain keeps the cells themselves, since a name under a bracketed
      # instance (u_hub_regs/g_slice[3]...) is not found again by name
      # an output port's buffer goes on the port's own net, which keeps the
      # port's name, so that the next one goes nearer the port
      set on_net [expr {$port eq "" ? {} : [list -net [get_nets [[$port getNet] getName]]]}]
      set buffer [insert_buffer -buffer_cell [lindex $hold_cells $size] {*}$on_net -load_pins $chain_pin \
        -location [list [to_um $x] [to_um $y]] -buffer_name hold_buf_ -net_name hold_net_]
      if {$buffer eq "" || [sta::sta_to_db_inst $buffer] eq "NULL"} {
        error "hold: no new cell after insert_buffer at [get_full_name $chain_pin]"
      }
      incr hold_buffers
      lappend chain $buffer
      if {$port ne ""} {
        foreach side {input output} {
          lappend touched_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == $side"]]]
        }
      }
      # remove_buffers with no argument would strip every buffer
      set undo [list remove_buffers $buffer]
    }
    lassign [arrivals $pin] early late
    set added_fast [expr {($early - $early0)}]
    set added_late [expr {($late - $late0)}]
    set added_slow [expr {$added_late * 0.95 / 1.05}]
    if {$added_late > $room} {
      {*}$undo
      if {[lindex $undo 0] eq "remove_buffers"} {
        set chain [lrange $chain 0 end-1]
      }
      lassign [arrivals $pin] early late
      set added_fast [expr {($early - $early0)}]
      set added_slow [expr {($late - $late0) * 0.95 / 1.05}]
      break
    }
  }
  if {$added_fast < $fast || $added_slow < $slow} {
    lappend short [format "%s (fast %.1f of %.1f ps, slow %.1f of %.1f ps, setup room %.1f ps)" $name $added_fast $fast $added_slow $slow $room]
  } else {
    incr repaired
  }
  if {$port ne ""} {
    set_case_analysis 0 [get_ports scan_en]
    puts [format "hold: %d hold cells before port %s, %.1f ps at the fast corner" [llength $chain] $name $added_fast]
  }
}
puts "hold: $window_buffers clock window buffers, $window_moves registers on another leaf, $clock_buffers clock buffers, $hold_buffers hold buffers, $hold_drivers drivers of slice pins and $slew_buffers slew buffers; $repaired of [llength $endpoints] endpoints repaired in estimate"
foreach line $short {
  puts "hold: short of its need: $line"
}

# Setup: each setup miss of the judges at SS is mended by threshold-voltage
# swaps on its worst path, which keep every footprint and wire. The ECO
# round's swaps leave the hold cells alone, and in run AP the hold repair
# on the global routes had put an HB4xp67 (111 ps at SS) on each slice's
# tx_credit input, whose setup then missed by up to 10.6 ps at the slice pin.
# The cell of the path with the longest delay goes first, to the next faster
# flavour, and a swap is kept only while hold through the cell keeps the
# target at the fast corner: in func as timed here, and in shift at every
# endpoint that the cell reaches, from the shift judge's lists less the
# change that the swap made in func.
set setup_margin_ps [expr {[info exists ::env(HOLD_SETUP_MARGIN)] ? $::env(HOLD_SETUP_MARGIN) : 3.0}]
# A slice's input pin is held to a margin of its own. The slice's views are
# scalar, written at an ideal input slew, so they leave out the slew that
# the top's wire gives the slice's first cells: in run AR the scan step
# into u_slice0/scan_in[5] read -2.9 ps through the views and -45.1 ps in
# flat timing, and the steps into u_slice7/scan_in[0] and [2] and
# u_slice2/tx_credit read 24.9 to 32.1 ps worse flat than through the views.
set slice_pin_setup_margin_ps [expr {[info exists ::env(HOLD_SLICE_PIN_MARGIN)] ? $::env(HOLD_SLICE_PIN_MARGIN) : $setup_margin_ps}]
proc setup_margin_of {name} {
  global setup_margin_ps slice_pin_setup_margin_ps
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    return [expr {max($setup_margin_ps, $slice_pin_setup_margin_ps)}]
  }
  return $setup_margin_ps
}
proc faster_flavour {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $master]} {
      return [[ord::get_db] findMaster "[string range $master 0 end-[string length $from]]$to"]
    }
  }
  return NULL
}
proc min_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}
proc late_either {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc is_stop {cell} {
  return [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_pins -quiet -of_objects $cell -filter "name == CLK"] ne ""}]
}
# The cells of the latest path into a pin, walked back from it through the
# latest input of each cell up to a register, a slice or a port. (The path
# objects of find_timing_paths crash this OpenROAD when expanded.)
proc path_cells {endpoint} {
  set found {}
  set pin $endpoint
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[is_stop $cell]} {
      break
    }
    set worst ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[catch {late_either $input} arrival] || $arrival eq "" || $arrival < -1e9} {
        continue
      }
      if {$worst eq "" || $arrival > $worst_arrival} {
        set worst $input
        set worst_arrival $arrival
      }
    }
    if {$worst eq ""} {
      break
    }
    lappend found [list [expr {[late_either $driver] - $worst_arrival}] [sta::sta_to_db_inst $cell] $driver]
    set pin $worst
  }
  return $found
}
# The timing endpoints that a cell's outputs reach, or "" past the limit
proc reached_endpoints {outputs limit} {
  set ends {}
  set queue $outputs
  set seen [dict create]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend ends [get_full_name $port]
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[is_stop $cell]} {
        lappend ends [get_full_name $load]
        continue
      }
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} {
        continue
      }
      dict set seen $cell_name 1
      if {[dict size $seen] > $limit} {
        return ""
      }
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  return $ends
}
set setup_swaps 0
set setup_left {}
dict for {name room} $setup_room {
  set margin [setup_margin_of $name]
  if {$room >= $margin} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq ""} {
    error "hold: setup endpoint $name is neither a pin nor a port"
  }
  # the judge's figure is reached from this session's, which reads the new
  # cells on placement estimates
  set goal [expr {[get_property $endpoint slack_max] + $margin - $room}]
  set candidates {}
  foreach found [path_cells $endpoint] {
    lassign $found delay inst pin
    if {[faster_flavour [[$inst getMaster] getName]] ne "NULL"} {
      lappend candidates $found
    }
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {[get_property $endpoint slack_max] >= $goal} {
      break
    }
    lassign $candidate delay inst pin
    set master [$inst getMaster]
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set hold_before [min_hold $outputs]
    set setup_before [get_property $endpoint slack_max]
    set slew_misses [sta::max_slew_violation_count]
    $inst swapMaster [faster_flavour [$master getName]]
    set hold_after [min_hold $outputs]
    set change [expr {max(0.0, $hold_before - $hold_after)}]
    set kept [expr {[get_property $endpoint slack_max] > $setup_before + 0.2 && $hold_after >= $hold_target_ps
      && [sta::max_slew_violation_count] <= $slew_misses}]
    if {$kept} {
      set reached [reached_endpoints $outputs 2000]
      if {$reached eq ""} {
        set kept 0
      }
      foreach reached_name $reached {
        if {[dict exists $slack_fast $reached_name] && [dict get $slack_fast $reached_name] - $change < $hold_target_ps} {
          set kept 0
          break
        }
      }
    }
    if {$kept} {
      incr setup_swaps
      puts [format "hold: %s to %s for setup at %s, hold %.1f ps through it" [$inst getName] \
        [[$inst getMaster] getName] $name $hold_after]
    } else {
      $inst swapMaster $master
    }
  }
  if {[get_property $endpoint slack_max] < $goal} {
    lappend setup_left [format "%s (%.1f ps in the judge's list, %.1f ps short of the margin here)" $name $room \
      [expr {$goal - [get_property $endpoint slack_max]}]]
  }
}
puts "hold: $setup_swaps cells swapped to a faster threshold voltage for setup"
foreach line $setup_left {
  puts "hold: setup short: $line"
}

# only the new cells move
set locked {}
foreach name $old_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $build/reports/$write.congestion.rpt
# HOLD_STOP=place ends a trial here, with nothing written
if {[info exists ::env(HOLD_STOP)] && $::env(HOLD_STOP) eq "place"} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

# Nets that lost or gained a pin are routed again; the others keep their
# wires and the router's patches.
set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "hold: wires of $destroyed changed nets destroyed"
detailed_route -output_drc $build/reports/$write.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "hold: $violations violations left by the detailed router"
check_antennas -report_file $build/reports/$write.antenna.txt

set lost 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "hold: no wires on [$net getName]"
    incr lost
  }
}
if {$lost} {
  error "hold: $lost nets without wires after the detailed route"
}
write_db $build/$write.odb
