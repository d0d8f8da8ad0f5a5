source flow/backend.tcl
load_stage place
load_constraints
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the flops around them. Their clock pins are taken off
# the net before the tree and hung on the nearest leaf of the register tree
# after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $clock_sram_pins && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Each clock gate drives its registers itself, so the tree stops at the
# gates and balances them with the free registers. The tree builder would
# otherwise put the gates on a tree of their own and two buffers under
# every gate, and delay the register tree to match (416 ps at worst).
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ${clock_gate_cell}_ASAP7_75t_SL]
  }
}

# Clock gates cloned by location
# A gate whose registers spread wide needed a tree of its own below it, which
# put its registers about 110 ps behind the free ones and 60 ps over the
# insertion budget, with 112 ps of clock slew on the long leaf wires (run Y).
# Each gate is split instead into copies that sit among their registers and
# drive them directly, so that every gated register is one gate delay from
# the tree. The copies share the enable and test enable of the gate.
set gate_span_um 20
set gate_sinks 16
set dbu [$block getDbUnitsPerMicron]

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
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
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
      set name "[$inst getName]_copy$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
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

# Test-enable tree
# The copies' test enables stayed on the placement repair's scan_en nets,
# some 70 pins across the slice behind one buffer, and routed at up to
# 433 ps of slew (run BA), although repair on the estimated wires passed
# them. They get a tree by location instead, and the old buffers that fed
# them alone are removed.
set enable_leaf_span_um 30
set enable_leaf_pins 12
set enable_span_um 60
set enable_fanout 8
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "cts: scan_en has [llength $port_loads] loads, not its port buffer alone"
}
set enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set enable_pins {}
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne $enable_root && $net ni $old_nets} {
    lappend old_nets $net
  }
  lassign [$iterm getAvgXY] found x y
  lappend enable_pins [list $iterm $x $y]
  $iterm disconnect
}

proc remove_unloaded_buffers {block nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]] || $driver eq {}} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

set enable_buffers 0
set level 0
set loads $enable_pins
while {[llength $loads] > $enable_fanout || $level == 0} {
  if {$level == 0} {
    set clusters [split_sinks $loads [expr {$enable_leaf_span_um * $dbu}] $enable_leaf_pins]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  } else {
    set clusters [split_sinks $loads [expr {$enable_span_um * $dbu * $level}] $enable_fanout]
    set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
  }
  set next {}
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach load $cluster {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $buffer_master "test_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "test_enable_${level}_$index"]
    $net setSigType SIGNAL
    [$buffer findITerm Y] connect $net
    foreach load $cluster {
      [lindex $load 0] connect $net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr enable_buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $enable_root
}
puts "cts: [llength $enable_pins] clock-gate test enables on $enable_buffers buffers in $level levels, [remove_unloaded_buffers $block $old_nets] old buffers removed"
detailed_placement

# A gate whose registers spread wider than the span gets a small tree of its
# own, because the gate alone left up to 234 ps of slew at their clock pins.
set clock_gate_span_um 30
set clock_nets core_clk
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
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > $clock_gate_span_um} {
    lappend clock_nets [$net getName]
  }
}
puts "cts: [expr {[llength $clock_nets] - 1}] gated nets get a tree of their own"

# register tree
set_wire_rc -clock -layer M5
# The gates form a tree of their own. Its default leaves take four gates
# across up to 94 um, which left 62 ps on one leaf wire.
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 30 -repair_clock_nets

# The non-default rule stays on the register tree alone. On the 256 row
# trees of the next-cell table the global router could not clear its
# overflow and dropped the rule one net at a time, 97 nets in 20 minutes
# (run W). Without it the first global route left 345 overflowing gcells.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match *core_clk* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "cts: non-default rule taken off $rule_nets gated tree nets"

# Leaves re-parented by distance. The tree builder's level above the leaves
# is balanced, but it can give one buffer leaves across the slice: in run BG
# clkbuf_5_26__f_core_clk drove 14 leaves up to 114 um away, and the 610
# registers behind the gates on its far leaves came 60 ps after the rest
# (282.4 ps behind the slice pin at SS against 192.3 to 240 ps), a 76 ps
# wire from 139.2 to 215.1 ps. A leaf farther than leaf_reach_um from its
# driver moves to the input net of the nearest driver of the same level and
# tree, if that one stands at least leaf_gain_um nearer.
set leaf_reach_um 40
set leaf_gain_um 15
set parents [dict create]
set leaf_list {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  # the tree is named after its root net: core_clk or core_clk_regs
  regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree
  lassign [$driver getLocation] dx dy
  dict set parents $tree [$input getName] [list $dx $dy $input]
  lappend leaf_list [list $inst $tree $input $dx $dy]
}
set leaves_moved 0
foreach entry $leaf_list {
  lassign $entry inst tree input dx dy
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
  if {$distance <= $leaf_reach_um} {
    continue
  }
  set best ""
  set best_distance $distance
  dict for {name parent} [dict get $parents $tree] {
    lassign $parent px py net
    set candidate [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$candidate < $best_distance} {
      set best $net
      set best_distance $candidate
    }
  }
  if {$best eq "" || $distance - $best_distance < $leaf_gain_um} {
    continue
  }
  set iterm [$inst findITerm A]
  $iterm disconnect
  $iterm connect $best
  incr leaves_moved
  puts [format "cts: %s moves from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$input getName] $distance [$best getName] $best_distance]
}
# Leaves still farther than leaf_reach_um get a copy of their driver among
# them: the far end of the wire then drives no leaves. In the trial on run
# BG's placement the moves alone left the gated leaves on the west edge
# 66 um and more from any driver of their level, and the stage's skew at
# 122.1 ps. The copy is fed by a copy of the driver's parent that stands
# beside the parent, on the parent's input net, so that the long wire to
# the far leaves loads no other branch. Hung on the driver's own input net
# (run BH), the copy of clkbuf_5_10__f_core_clk_regs stood 83 um from
# clkbuf_4_5_0_core_clk_regs, whose net grew to 159 um, and the 419
# registers below that parent came at 245 to 266 ps at SS, against 198.0 to
# 230.8 ps for 90% of the sinks; the port registers among them failed the
# port skew limit (49.7 ps from the mean, at most 45.45 ps).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set copies 0
set far_by_driver [dict create]
foreach entry $leaf_list {
  set inst [lindex $entry 0]
  set input [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $leaf_reach_um} {
    dict lappend far_by_driver [$driver getName] $inst
  }
}
dict for {driver_name far} $far_by_driver {
  set driver [$block findInst $driver_name]
  set sx 0
  set sy 0
  foreach inst $far {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set copy [odb::dbInst_create $block [$driver getMaster] ${driver_name}_far]
  set feed [[$driver findITerm A] getNet]
  set parent [net_driver $feed]
  if {$parent ne "" && [string match clkbuf_* [$parent getName]]} {
    set parent_copy [odb::dbInst_create $block [$parent getMaster] "[$parent getName]_far_$copies"]
    [$parent_copy findITerm A] connect [[$parent findITerm A] getNet]
    set feed [odb::dbNet_create $block "[$feed getName]_far_$copies"]
    $feed setSigType CLOCK
    [$parent_copy findITerm Y] connect $feed
    lassign [$parent getLocation] px py
    $parent_copy setLocation $px $py
    $parent_copy setPlacementStatus PLACED
  }
  [$copy findITerm A] connect $feed
  set net [odb::dbNet_create $block [[[$driver findITerm Y] getNet] getName]_far]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  foreach inst $far {
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  incr copies
  puts [format "cts: %s copied for %d far leaves, at (%.1f, %.1f) um" $driver_name [llength $far] \
    [expr {$sx / [llength $far] / double($dbu)}] [expr {$sy / [llength $far] / double($dbu)}]]
}
puts "cts: $copies leaf drivers copied among their far leaves"

# a driver left with no leaf is taken out
set drivers_removed 0
dict for {tree nets} $parents {
  dict for {name parent} $nets {
    set net [lindex $parent 2]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne ""} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr drivers_removed
    }
  }
}
puts "cts: $leaves_moved leaves moved to a nearer driver, $drivers_removed drivers left without a leaf removed"

# SRAM clock pins on a leaf level of their own, since the leaves that feed
# clock gates arrive a gate delay earlier. Each SRAM gets a leaf buffer of
# its own beside its clock pins: its pins load 25 fF each, and hung on a
# leaf itself they left 85 ps of clock slew at the leaf's far flops. The
# buffer takes the input net of a leaf that clocks flops, the one whose
# driver stands nearest to it. Chosen by the leaf nearest to the pins
# instead, one payload SRAM's buffer hung 49 um from that net's driver and
# its clock came 42 ps late on the wire alone, 266.9 ps behind the slice's
# clock pin against 200.6 to 250.1 for 98% of the sinks (run BE, SS).
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "cts: leaf [$inst getName] has no driver on its input net [$input getName]"
      }
      lassign [$driver getLocation] x y
      lappend leaves [list $x $y $input]
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts: the tree has no leaf buffers to hang the SRAMs on"
}
set sram_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set sram_buffers {}
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![dict exists $sram_buffers [$sram getName]]} {
    set edge [[$sram getBBox] xMin]
    if {$pin_x > [[$sram getBBox] xMax] - $dbu} {
      set edge [expr {[[$sram getBBox] xMax] + $dbu}]
    } else {
      set edge [expr {$edge - $dbu - [$sram_buffer_master getWidth]}]
    }
    set buffer_y [expr {$pin_y - [$sram_buffer_master getHeight] / 2}]
    set best {}
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $edge) + abs($y - $buffer_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
    [$buffer findITerm A] connect [lindex $best 1]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $edge $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: [$sram getName] on [[lindex $best 1] getName], %.1f um from its driver" [expr {[lindex $best 0] / double($dbu)}]]
    dict set sram_buffers [$sram getName] $net
  }
  $iterm connect [dict get $sram_buffers [$sram getName]]
}
puts "cts: [llength $sram_clocks] SRAM clock pins on [dict size $sram_buffers] leaf buffers of their own"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair after the tree
set_dont_use $dont_use
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# SLVT within the specification's share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cts: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_share_limit * $cells} {
  error "cts: SLVT share over [expr {100 * $slvt_share_limit}]%"
}

write_db $build/cts.odb
