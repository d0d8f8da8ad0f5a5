source flow/backend.tcl
load_stage place
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voq_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "cts: [llength $slices] slices found, 8 expected"
}

# Each clock gate drives its registers itself, as in the slice, and is
# SLVT as there. An RVT gate put its registers 50 ps after the gate's clock
# pin, against about 30 ps for the tree's own leaf buffers (run AD).
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ${clock_gate_cell}_ASAP7_75t_SL]
  }
}

# Clock gates cloned by location
# A gate whose registers spread wide had a small tree of its own below it.
# Its buffers put the 73 counters of one u_hub_regs event gate 40 ps after
# the rest of the hub's tap on the global routes, and those set insertion
# and skew over all sinks (run AC). Each gate is split instead into copies
# that sit among their registers and drive them directly, as in the slice,
# so that every gated register is one gate delay below its tap's tree. The
# copies share the gate's enable and test enable.
set gate_span_um 20
set gate_sinks 16

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {sinks span_limit size_limit} {
  lassign [sink_span $sinks] width height
  if {[llength $sinks] <= $size_limit && $width + $height <= $span_limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_limit $size_limit] \
    [split_sinks [lrange $sorted $half end] $span_limit $size_limit]]
}

set gates_split 0
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set clusters [split_sinks $sinks [expr {$gate_span_um * $dbu}] $gate_sinks]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
    incr index
  }
  if {$index > 1} {
    incr gates_split
  }
}
puts "cts: $gates_split clock gates split into $gate_copies more copies"

# core_clk trunk
#
# The top's registers lie along 1,530 um of strip. A tree from the tree
# builder over that length gave 600 to 790 ps at the registers, with 290 ps
# of delay buffers to balance the clock gates against the free registers.
# The trunk is instead an H-tree along the north strip, in which every slice
# pin is the same distance and the same number of repeaters from the port.
# A tap buffer at each slice pin feeds the registers nearest to it, and one
# more, on a leg of its own, feeds the hub.
#
# BUFx12f repeaters brought the slice pins about 10 ps earlier than BUFx16f
# on the global routes at the same pitch, since the trunk's delay is mostly
# in its cells and BUFx16f loads the stage before it more.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set repeater_pitch [expr {round(150 * $dbu)}]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {[[[lindex $slices 0] getBBox] yMax] + round(5.4 * $dbu)}]

proc place_buffer {master name x y input} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input

  # Yosys refuses a netlist in which a net and an instance share a name.
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set registers {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [$db findMaster voq_slice]} {
    lappend registers $iterm
  }
}
foreach slice $slices {
  [$slice findITerm core_clk] disconnect
}
foreach iterm $registers {
  $iterm disconnect
}

# Each leg of the tree has evenly spaced repeaters, the last at its end.
proc leg {from to net name} {
  global trunk_buffer repeater_pitch trunk_y trunk_nets
  set count [expr {max(1, int(ceil(abs($to - $from) / double($repeater_pitch))))}]
  for {set step 1} {$step <= $count} {incr step} {
    set net [place_buffer $trunk_buffer ${name}_$step [expr {$from + ($to - $from) * $step / $count}] $trunk_y $net]
    lappend trunk_nets $net
  }
  return $net
}

# Each node splits its slices in two and drives a leg to the middle of
# each half, down to a leg that ends at a slice pin.
proc branch {x net stops name} {
  global taps
  if {[llength $stops] == 1} {
    lassign [lindex $stops 0] pin_x slice
    [$slice findITerm core_clk] connect $net
    lappend taps [list [$slice getName] $pin_x $net]
    return
  }
  set half [expr {[llength $stops] / 2}]
  foreach side {0 1} part [list [lrange $stops 0 $half-1] [lrange $stops $half end]] {
    set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
    branch $middle [leg $x $middle $net ${name}$side] $part ${name}$side
  }
}

set stops {}
foreach slice $slices {
  lassign [[$slice findITerm core_clk] getAvgXY] found pin_x pin_y
  lappend stops [list $pin_x $slice]
}
# Each half of the row, and the hub's leg, has a root buffer of its own on
# the port's net. With one root for all three, the root's net ran 302 um
# and its west leg took 35.9 ps to the first repeater against 28.9 ps east,
# and the west half's slice pins came 15 ps after the east half's on the
# extracted routes of run AO's ECO database (run BH's slice) before the
# skew trim.
set stops [lsort -real -index 0 $stops]
set half [expr {[llength $stops] / 2}]
set trunk_nets {}
set taps {}
foreach side {0 1} part [list [lrange $stops 0 $half-1] [lrange $stops $half end]] {
  set side_root [place_buffer $trunk_buffer core_clk_trunk_root$side $root_x $trunk_y $port_net]
  lappend trunk_nets $side_root
  set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
  branch $middle [leg $root_x $middle $side_root core_clk_trunk_$side] $part core_clk_trunk_$side
}
set root_net [place_buffer $trunk_buffer core_clk_trunk_root $root_x $trunk_y $port_net]
lappend trunk_nets $root_net

# The hub's tap has a leg of its own from the root, folded up and down the
# hub below it: five repeaters and about 610 um of wire, against six
# repeaters and about 690 um to a slice pin, so that the hub's feed falls
# from SS to FF as the trunk does. Fed from the root and padded up to the
# goal with about 300 ps of LVT delay buffers instead, the hub's registers
# came 12 ps before the slices' median at SS but 75 ps before it at FF,
# since those buffers lose 1.73 times their delay from SS to FF while the
# trunk, mostly wire, loses 1.36 times, and the slices' own latency 1.31 to
# 1.39 times (run AL, flat). The hub's tree grows more on the global routes
# than the slices' pins do, so its feed is one repeater short of a slice
# pin's: fed as deep as a slice pin, it came 30 ps after the slices' mean at
# SS there. Hung on the trunk, the leg loaded the trunk's nodes and made two
# slices late; folded along the strip beside the root, it crowded the
# trunk's M6 and the west slices came 20 ps late on the global routes.
# Folded across the hub, it runs on the vertical layers; its first repeater
# stands beside the root, since with the first fold on the root's own net
# every slice pin came about 15 ps later (trials on run AL's placement).
set hub_top [expr {$trunk_y - round(10 * $dbu)}]
set hub_bottom [expr {$trunk_y - round(160 * $dbu)}]
set hub_net $root_net
foreach step {1 2 3 4 5} y [list $trunk_y $hub_bottom $hub_top $hub_bottom $hub_top] {
  set hub_net [place_buffer $trunk_buffer core_clk_trunk_hub_$step $root_x $y $hub_net]
  lappend trunk_nets $hub_net
}
lappend taps [list hub $root_x $hub_net]

# registers to the tap nearest them along the row
set tap_nets {}
set tap_inputs {}
set tap_of_net [dict create]
foreach tap $taps {
  lassign $tap name x net
  set tap_net [place_buffer $trunk_buffer core_clk_tap_$name $x [expr {$trunk_y - round(1.08 * $dbu)}] $net]
  lappend tap_nets $tap_net
  dict set tap_of_net [$tap_net getName] $name
  dict set tap_inputs $name [[$tap_net get1stITerm] getInst]
}
foreach iterm $registers {
  lassign [$iterm getAvgXY] found x y

  # The tree builder moves a clock gate to its registers, so a gate is
  # placed by where its registers lie.
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set xs {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] ne $gate} {
        lappend xs [lindex [$load getAvgXY] 1]
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    }
  }
  set best 0
  for {set index 1} {$index < [llength $taps]} {incr index} {
    if {abs($x - [lindex $taps $index 1]) < abs($x - [lindex $taps $best 1])} {
      set best $index
    }
  }
  $iterm connect [lindex $tap_nets $best]
}

# a tap left with no register is taken out again
set kept_taps {}
set kept_nets {}
foreach tap $taps tap_net $tap_nets {
  if {[llength [$tap_net getITerms]] > 1} {
    lappend kept_taps $tap
    lappend kept_nets $tap_net
    continue
  }
  set name [lindex $tap 0]
  dict unset tap_of_net [$tap_net getName]
  odb::dbInst_destroy [dict get $tap_inputs $name]
  dict unset tap_inputs $name
  odb::dbNet_destroy $tap_net
  puts "cts: tap $name has no register"
}
set taps $kept_taps
set tap_nets $kept_nets

# The trunk keeps the minimum width, because the kit allows no wire of twice
# that width (the LEF's width table, and the M4.W.3 to M7.W.3 rules of the
# deck), and takes double spacing on M6 and M7 against coupling. At double
# width the router left 303 violations on its M4 and M5 wires in run AA.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# A gate whose registers spread wider than the span gets a small tree of its
# own, since the gate alone would leave too much slew at their clock pins.
set clock_gate_span_um 30
set clock_nets [lmap net $tap_nets {$net getName}]
lappend clock_nets [[[$block findBTerm fab_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $clock_gate_span_um} {
    lappend clock_nets [$net getName]
  }
}

# Local trees under the taps, and the fab_clk tree. Clock wires are
# estimated on M6 here, since most of the clock wire is the trunk, which
# runs east to west on M6.
set_wire_rc -clock -layer M6
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Wide leaves split by location
# Along the narrow strip the tree builder gave some leaf buffers registers
# far apart: in run AN clkbuf_leaf_8_core_clk_tap_u_slice1_output_regs drove
# 13 registers across 198 um (234 um of wire), and its far registers came
# at 625.7 ps at SS, 70 ps after the strip's median and over the insertion
# limit of 595 ps; clkbuf_leaf_4_core_clk_tap_u_slice3_output_regs drove 27
# across 157 um (607.2 ps). Each leaf whose loads span more than
# leaf_span_um is split, as the clock gates are, into copies on its own
# input net, each among a cluster of its loads. The copies are moved with
# the tree's other buffers below.
set leaf_span_um 40
set leaves_split 0
set leaf_copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set clusters [split_sinks $sinks [expr {$leaf_span_um * $dbu}] [llength $sinks]]
  if {[llength $clusters] < 2} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
    [$copy findITerm A] connect $input
    set net [odb::dbNet_create $block "[$output getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  incr leaves_split
}
puts "cts: $leaves_split wide leaves split into $leaf_copies more copies"

# Tree buffers re-embedded
# In the narrow strip the tree builder placed some leaf buffers far from
# their registers, one 110 um away, which put 73 ps on its leaf wire and set
# the latest sinks. Each buffer it added is moved to the middle of its
# loads, from the leaves up, so that a parent follows its moved children.
set tree_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    dict set tree_buffers [$inst getName] $inst
  }
}
proc tree_height {inst} {
  global tree_buffers tree_heights
  set name [$inst getName]
  if {[info exists tree_heights($name)]} {
    return $tree_heights($name)
  }
  set height 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [dict exists $tree_buffers [$load getName]]} {
      set height [expr {max($height, [tree_height $load] + 1)}]
    }
  }
  set tree_heights($name) $height
  return $height
}
set order {}
dict for {name inst} $tree_buffers {
  lappend order [list [tree_height $inst] $inst]
}
set moved 0
foreach entry [lsort -integer -index 0 $order] {
  set inst [lindex $entry 1]
  set output [$inst findITerm Y]
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved tree buffers moved to the middle of their loads"
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance to the slices' internal arrival. The slow view gives the
# shortest and longest path from the slice pin to its sinks, and their
# middle stands for the slice's mean.
proc view_latency {path kind} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value]} {
    error "cts: no ${kind}_clock_tree_path in $path"
  }
  return $value
}
set view build/voq_slice/abstract/voq_slice.slow.lib
set internal_min [view_latency $view min]
set internal_max [view_latency $view max]
set internal [expr {($internal_min + $internal_max) / 2.0}]

# each register's tap, found up its clock net
proc tap_of {iterm} {
  global tap_cache tap_of_net
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists tap_cache($name)]} {
      break
    }
    if {[dict exists $tap_of_net $name]} {
      set tap_cache($name) [dict get $tap_of_net $name]
      break
    }
    lappend seen $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set tap_cache($name) ""
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  set tap [expr {$net eq "NULL" ? "" : $tap_cache([$net getName])}]
  foreach name $seen {
    set tap_cache($name) $tap
  }
  return $tap
}
set tap_pins [dict create]
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master] || $master eq "voq_slice"} {
    continue
  }
  set tap [tap_of $iterm]
  if {$tap eq ""} {
    error "cts: [get_full_name $pin] is on no tap"
  }
  dict lappend tap_pins $tap $pin
}

# arrivals at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc pin_arrival {slice} {
  return [get_property [get_pins [$slice getName]/core_clk] arrival_max_rise]
}

# Delay buffers are added by odb, since insert_buffer crashed while naming
# its buffer. The chain goes between the net and the loads given. Names are
# never reused after a buffer is taken out again.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_count 0
set delay_serial 0
proc delay_in_front {loads count x y} {
  global delay_buffer delay_count delay_serial dbu
  for {set index 0} {$index < $count} {incr index} {
    set net [[lindex $loads 0] getNet]
    foreach load $loads {
      $load disconnect
    }
    incr delay_count
    set output [place_buffer $delay_buffer core_clk_delay_[incr delay_serial] [expr {$x + $index * $dbu}] $y $net]
    foreach load $loads {
      $load connect $output
    }
  }
}

proc is_delay_driven {loads} {
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match core_clk_delay_* [[$iterm getInst] getName]]
    }
  }
  return 0
}

proc remove_delay {loads} {
  global delay_count
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr delay_count -1
}

# Each branch is padded in two rounds: one buffer first to see what a
# buffer adds there, then the rest.
# A chain that overshoots by more than 10 ps loses buffers again while that
# brings it nearer the goal: in a trial on run AN's placement fab_clk's root
# took 21 buffers in the second round and came at 680.5 ps for a goal of
# 570.7 ps, since its first buffer, which drives the tree's root, added less
# than the chain's later ones.
proc pad {loads x y measure goal} {
  for {set round 0} {$round < 2} {incr round} {
    set before [{*}$measure]
    set short [expr {$goal - $before}]
    if {$short < -10.0} {
      set removed 0
      while {[is_delay_driven $loads]} {
        remove_delay $loads
        estimate_parasitics -placement
        set after [{*}$measure]
        if {abs($goal - $after) >= abs($goal - $before)} {
          delay_in_front $loads 1 $x $y
          estimate_parasitics -placement
          break
        }
        incr removed
        set before $after
      }
      puts [format "cts: trimmed %s to %.1f ps (goal %.1f) by %d delay buffers" \
        [[[lindex $loads 0] getInst] getName] [{*}$measure] $goal $removed]
      return
    }
    if {$short < 10.0} {
      return
    }
    delay_in_front $loads 1 $x $y
    estimate_parasitics -placement
    set step [expr {[{*}$measure] - $before}]
    if {$step <= 0.5} {
      error "cts: a delay buffer added $step ps"
    }

    # a buffer that overshoots by more than it closes is taken out again
    if {$step - $short > $short} {
      remove_delay $loads
      estimate_parasitics -placement
      return
    }
    set count [expr {int(round(($short - $step) / $step))}]
    if {$count > 0} {
      delay_in_front $loads $count $x $y
      estimate_parasitics -placement
    }
    puts [format "cts: padded %s from %.1f to %.1f ps (goal %.1f) with %d delay buffers" \
      [[[lindex $loads 0] getInst] getName] $before [{*}$measure] $goal [expr {$count + 1}]]
  }
}

# Within a tap, the registers behind a clock gate came 35 to 90 ps after the
# ungated ones, because the tree builder leaves the gate's own delay in.
# Every gate and every ungated branch of a tap is therefore padded to the
# latest branch of its tap. A branch starts at the first clock gate above
# its registers, or else at the tap net's load that leads to them.
set tap_net_names [lmap net $tap_nets {$net getName}]
proc branch_of {iterm} {
  global tap_net_names
  set load $iterm
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL" || [$net getName] in $tap_net_names} {
      return $load
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $load
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} {
      return $driver
    }
    set net [$load getNet]
  }
  return $load
}

set branches {}
dict for {tap pins} $tap_pins {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [branch_of [sta::sta_to_db_pin $pin]] $pin
  }
  set late 0.0
  dict for {load members} $groups {
    set late [expr {max($late, [mean_arrival $members])}]
  }
  dict for {load members} $groups {
    lappend branches [list $load $members $late]
  }
}

# All branches are padded together, in the same two rounds as a tap.
set padded {}
foreach branch $branches {
  lassign $branch load members late
  set before [mean_arrival $members]
  if {$late - $before >= 10.0} {
    lassign [$load getAvgXY] found x y
    delay_in_front [list $load] 1 $x $y
    lappend padded [list $load $members $late $before $x $y]
  }
}
estimate_parasitics -placement
foreach branch $padded {
  lassign $branch load members late before x y
  set step [expr {[mean_arrival $members] - $before}]
  if {$step <= 0.5} {
    error "cts: a delay buffer added $step ps"
  }
  set count [expr {int(round(($late - $before - $step) / $step))}]
  if {$count > 0} {
    delay_in_front [list $load] $count $x $y
  }
}
estimate_parasitics -placement
puts "cts: [llength $padded] of [llength $branches] tap branches padded"

# Every tap is padded to the latest slice's mean and a little more, and each
# slice then to that goal less its own. A tap that comes later stays: the
# goal taken as the latest tap, the hub's at 552.7 ps on its first leg, put
# delay buffers on the slice pins and the slices' latest sinks 45 ps later,
# over the insertion limit at SS. The top's branches lose more of their
# delay from SS to FF than the slices do: balanced at SS, every tap came
# about 40 ps before the slices' mean at FF on the global routes (trials on
# run AL's placement). The goal therefore lies goal_offset_ps after the
# slices' mean at SS, which puts the top's registers nearer the middle of
# the skew window at both corners. On run AO's extracted routes (run BH's
# slice) the top's registers came 33.8 ps after the slices' mean at SS
# (571.4 against 537.6 ps) and 1.2 ps before it at FF (397.8 against
# 399.0 ps), and 383 of them after the window's end at SS (585.0 ps, held
# below the insertion limit). An offset of 0 ps was tried on run AO's
# placement (with the split roots above): the stage's hold repair then took
# 2,865 buffers against 1,926,
# since the top's registers launch into the slices' inputs earlier, so the
# offset stays, and the late registers are met by the hold round.
set goal_offset_ps 10.0

# A tap whose routed arrival comes away from its placement estimate is
# padded to the goal less that shift. On run AP's extracted routes (flat
# timing at SS, run BJ's slice) the hub's tap came at 598.0 ps mean over its
# 2,472 registers against 540.5 ps estimated here, the latest of them at
# 611.7 ps, past the insertion limit of 595 ps and 122.8 ps after the
# slices' earliest sink, while the slices' own sinks spread over 488.9 to
# 582.8 ps. The other taps came 37 ps early to 3 ps late, inside that
# spread, and keep the goal. The hub's leg and its own tree below the tap
# are the longest clock wire of the top, estimated here on M6.
set tap_route_shift_ps [dict create hub 57.5]
set goal 0.0
foreach slice $slices {
  set goal [expr {max($goal, [pin_arrival $slice] + $internal + $goal_offset_ps)}]
}
foreach tap $taps {
  lassign $tap name x net
  set buffer [dict get $tap_inputs $name]
  set shift [expr {[dict exists $tap_route_shift_ps $name] ? [dict get $tap_route_shift_ps $name] : 0.0}]
  pad [list [$buffer findITerm A]] $x [expr {$trunk_y + round(1.08 * $dbu)}] [list mean_arrival [dict get $tap_pins $name]] [expr {$goal - $shift}]
}
foreach slice $slices {
  set pin [$slice findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  pad [list $pin] $pin_x [expr {$trunk_y + round(2.16 * $dbu)}] [list pin_arrival $slice] [expr {$goal - $goal_offset_ps - $internal}]
}

# fab_clk to the core_clk registers
#
# Scan shift runs both clocks in phase, and fab_clk's own tree is about 350 ps
# shorter than core_clk's, so every path from a fab_clk register to a
# core_clk register (crossing FIFOs, register handshake, reset synchronisers)
# missed hold in shift by up to 315 ps. fab_clk's root is delayed to the mean
# arrival of the top's core_clk registers. fab_clk's port budgets count from
# its own mean arrival, and its crossings are bounded without clock latency,
# so nothing in func moves.
set fab_port [$block findBTerm fab_clk]
set fab_loads {}
foreach iterm [[$fab_port getNet] getITerms] {
  lappend fab_loads $iterm
}
set fab_box [[lindex [$fab_port getBPins] 0] getBBox]
set fab_x [expr {([$fab_box xMin] + [$fab_box xMax]) / 2}]
set fab_pins [get_pins [all_registers -clock fab_clk -clock_pins]]
set core_pins [concat {*}[dict values $tap_pins]]
pad $fab_loads $fab_x [expr {$trunk_y + round(3.24 * $dbu)}] [list mean_arrival $fab_pins] [mean_arrival $core_pins]
detailed_placement

# The fast view's shortest and longest path from the slice pin to its sinks,
# for the balance report at FF
set fast_view build/voq_slice/abstract/voq_slice.fast.lib
set fast_internal_min [view_latency $fast_view min]
set fast_internal_max [view_latency $fast_view max]

# The balance at FF, from the earliest arrivals, which with both corners
# loaded are the fast corner's
proc fast_balance {handle prefix} {
  global tap_pins slices fast_internal_min fast_internal_max
  set low 1e9
  set high 0.0
  dict for {tap pins} $tap_pins {
    set arrivals [lmap pin $pins {get_property $pin arrival_min_rise}]
    set low [expr {min($low, [tcl::mathfunc::min {*}$arrivals])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals])}]
    puts $handle [format "%sfast_tap_%s_ps %.1f %.1f mean %.1f" $prefix $tap [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  foreach slice $slices {
    set arrival [get_property [get_pins [$slice getName]/core_clk] arrival_min_rise]
    set low [expr {min($low, $arrival + $fast_internal_min)}]
    set high [expr {max($high, $arrival + $fast_internal_max)}]
    puts $handle [format "%sfast_%s_pin_ps %.1f" $prefix [$slice getName] $arrival]
  }
  puts $handle [format "%sfast_insertion_ps %.1f\n%sfast_skew_ps %.1f" $prefix $high $prefix [expr {$high - $low}]]
}

# balance at the slow corner
proc write_balance {handle prefix} {
  global tap_pins slices fab_pins internal_min internal_max delay_count
  set low 1e9
  set high 0.0
  dict for {tap pins} $tap_pins {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set low [expr {min($low, [tcl::mathfunc::min {*}$arrivals])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals])}]
    puts $handle [format "%stap_%s_ps %.1f %.1f mean %.1f registers %d" $prefix $tap [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [mean_arrival $pins] [llength $pins]]
  }
  foreach slice $slices {
    set arrival [pin_arrival $slice]
    set low [expr {min($low, $arrival + $internal_min)}]
    set high [expr {max($high, $arrival + $internal_max)}]
    puts $handle [format "%s%s_pin_ps %.1f" $prefix [$slice getName] $arrival]
  }
  set fab_arrivals [lmap pin $fab_pins {get_property $pin arrival_max_rise}]
  puts $handle [format "%sfab_clk_ps %.1f %.1f mean %.1f registers %d" $prefix \
    [tcl::mathfunc::min {*}$fab_arrivals] [tcl::mathfunc::max {*}$fab_arrivals] [mean_arrival $fab_pins] [llength $fab_pins]]
  puts $handle [format "%sinsertion_ps %.1f\n%sskew_ps %.1f\n%sdelay_buffers %d" $prefix $high $prefix [expr {$high - $low}] $prefix $delay_count]
  fast_balance $handle $prefix
}
estimate_parasitics -placement
set handle [open $build/reports/cts.balance.txt w]
puts $handle [format "goal_ps %.1f\nslice_internal_ps %.1f %.1f" $goal $internal_min $internal_max]
write_balance $handle ""

# No balance on the global routes
# Until run AN the stage routed the block globally here and trimmed whole
# delay buffers off each tap until it sat at the goal on those routes. On
# run AN's detailed routes the placement estimate above (clock wire on M6)
# came out the nearer: the slice pins read 324.9 to 327.5 ps on placement,
# 353.1 to 356.3 ps on the global routes and 314.0 to 337.0 ps (mean 326.3)
# after extraction, and the hub's tap, trimmed by two buffers (58 ps) from
# 644.9 ps on the global routes, came at 509.7 ps mean for u_hub_regs, 40 ps
# before the slices' mean, against 575.7 - 58.4 = 517.3 ps on placement.
# Its shift paths into u_hub_ahb then missed hold by up to 78 ps. The
# padding on the placement estimate therefore stands as built.
close $handle

# Port budgets follow the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair after the tree
set_dont_use $dont_use
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# The kit's delay cells (HB*xp67) are barred with the other xp cells. They
# are freed for hold repair alone, since the rx inputs took about 6,760
# BUFx2 at the fast corner, three to a bit.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $dont_use

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# The trunk, taps and their delay buffers are fixed where they now stand,
# so that no later legalisation moves them off the balance above or makes
# the incremental global router reroute a trunk net.
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_(trunk|tap|delay)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -clocks core_clk -scenes $corner -include_internal_latency -digits 1 > $build/reports/cts.latency.$corner.txt
}
write_db $build/cts.odb
